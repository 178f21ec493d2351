#!/usr/bin/env tclsh
# Utilization and clock tree report

# Run again inside OpenROAD on the database named on the command line
if {![namespace exists ::ord]} {
    set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    lassign $argv database sdc
    if {$sdc eq ""} {
        set sdc $root/flow/blustery_tcn_func.sdc
    }
    foreach input [list $database $sdc] {
        if {$input eq "" || ![file exists $input]} {
            puts "FAIL missing input '$input'"
            exit 1
        }
    }
    set ::env(CLOCK_DATABASE) [file join [pwd] $database]
    set ::env(CLOCK_SDC) [file join [pwd] $sdc]
    cd $root
    if {[catch {exec timeout 3600 openroad -no_init -no_splash -exit -threads 3 \
            signoff/scripts/clock_report.tcl >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

set database $::env(CLOCK_DATABASE)
set failures 0
source signoff/scripts/table.tcl
set own [expr {[info exists ::env(OWN_ROOT)] ? $::env(OWN_ROOT) : "build/own"}]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Read the slow corner and the database
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]]
    if {[llength $libraries] != 5} {
        puts "FAIL expected 5 SS libraries of $flavour, found [llength $libraries]"
        exit 1
    }
    foreach library $libraries {
        read_liberty $library
    }
}
foreach macro {fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]
puts "clock report of $database at the slow corner (SS, 0.63 V, 100 C)"

# Measure the utilization: cells and macros over the core, fill left out
set cell_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    switch -- [$master getType] {
        BLOCK {set macro_area [expr {$macro_area + $area}]}
        CORE_SPACER {incr fill}
        default {set cell_area [expr {$cell_area + $area}]}
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, %d fill and decap cells left out" \
    $core_area $cell_area $macro_area $fill]

# Extract the routed wires, or estimate them from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
    # The extraction annotates nothing that the timer reads until it is
    # written and read back as SPEF; without that the arrivals left out every
    # wire (run 016: clk mean 308.1 ps here against 425.0 ps at sign-off)
    define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $own/clock_report/[file rootname [file tail $database]].spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from $routed routed nets"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routed nets"
}
puts "parasitics: $parasitics"

# Read the skew that STA finds between related registers of each clock
proc clock_skews {check} {
    set skews [dict create]
    set clock ""
    foreach line [split [sta::redirect_string_begin; report_clock_skew -$check; sta::redirect_string_end] \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} continue
        if {[regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value] && $clock ne ""} {
            dict set skews $clock $value
        }
    }
    return $skews
}
set setup_skews [clock_skews setup]
set hold_skews [clock_skews hold]

# Measure the insertion delay to every register clock pin, flops and
# macros apart, as the late rise arrival with the mode's OCV.
set scale [expr {[sta::unit_scale time] * 1e12}]
set rows [list {Clock Sinks Kind "Min (ps)" "Mean (ps)" "Max (ps)" "Spread (ps)" "Setup skew (ps)" "Hold skew (ps)"}]
set checks {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set kinds [dict create flops {} macros {}]
    set missing {}
    foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match fakeram* $reference] ? "macros" : "flops"}]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            lappend missing [get_full_name $pin]
            continue
        }
        dict lappend kinds $kind [expr {$arrival * $scale}]
    }
    set setup [expr {[dict exists $setup_skews $name] ? [format %.1f [expr {[dict get $setup_skews $name] * $scale}]] : ""}]
    set hold [expr {[dict exists $hold_skews $name] ? [format %.1f [expr {[dict get $hold_skews $name] * $scale}]] : ""}]
    set first 1
    dict for {kind values} $kinds {
        if {![llength $values]} continue
        set minimum [tcl::mathfunc::min {*}$values]
        set maximum [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend rows [list [expr {$first ? $name : ""}] [llength $values] $kind \
            [format %.1f $minimum] [format %.1f $mean] [format %.1f $maximum] [format %.1f [expr {$maximum - $minimum}]] \
            [expr {$first ? $setup : ""}] [expr {$first ? $hold : ""}]]
        set first 0
    }
    lappend checks [list "sinks of $name" [expr {!$first && ![llength $missing]}] \
        [expr {[llength $missing] ? "no clock arrival at [llength $missing] pins, first [lindex $missing 0]" \
            : "[llength [dict get $kinds flops]] flops, [llength [dict get $kinds macros]] macros"}]]
    lappend checks [list "skew of $name" [expr {$setup ne "" && $hold ne ""}] \
        [expr {$setup ne "" && $hold ne "" ? "setup $setup ps, hold $hold ps" : "report_clock_skew gave no figure"}]]
}
if {[llength $rows] == 1} {
    lappend checks [list "clocks" 0 "no clock reaches a register in $::env(CLOCK_SDC)"]
}

# Print and keep the table
set report $own/clock_report/[file rootname [file tail $database]].rst
file mkdir [file dirname $report]
set summary [format "Utilization %.2f%% (cells and macros over the core), cell density %.2f%% of the core outside the macros." \
    $utilization $density]
set table [rst_table $rows]
set handle [open $report w]
puts $handle "$summary\n\n$table"
close $handle
puts $summary
puts $table
puts "table: $report"

foreach check $checks {
    verdict {*}$check
}
verdict "routed database" $routed "parasitics $parasitics"
if {$failures} {
    puts "clock_report: FAIL"
    exit 1
}
puts "clock_report: PASS"
