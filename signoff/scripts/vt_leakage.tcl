#!/usr/bin/env tclsh
# Vt shares and standard-cell leakage

# Run again inside OpenROAD on the database named on the command line
if {![namespace exists ::ord]} {
    set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    set database [lindex $argv 0]
    if {$database eq "" || ![file exists $database]} {
        puts "FAIL missing input database '$database'"
        exit 1
    }
    set ::env(VT_DATABASE) [file join [pwd] $database]
    set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 3}]
    cd $root
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -exit -threads $threads \
            signoff/scripts/vt_leakage.tcl >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

# Limits of the specification, in percent of the standard cells
set max_slvt_pct 32
set min_rvt_pct 35

set database $::env(VT_DATABASE)
set failures 0
source signoff/scripts/table.tcl

# Read the TT Liberty of every flavour and the database
source $platform/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*]]
    if {[llength $libraries] != 5} {
        puts "FAIL expected 5 TT libraries of $flavour, found [llength $libraries]"
        exit 1
    }
    foreach library $libraries {
        read_liberty $library
    }
}

# Read the SRAM views too, so that their outputs drive known states
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $database
puts "Vt shares and TT leakage of $database"

# Sort the instances by Vt, and set macros, taps and fill apart
set db [ord::get_db]
set scene [sta::cmd_scene]
set flavours {RVT LVT SLVT}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
    set leakage($flavour) 0.0
}
set macros 0
set macro_masters [dict create]
set macro_leakage 0.0
set taps 0
set fill 0
set unknown {}
set unmodelled {}
set masters {}
foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    set master [$db findMaster $reference]
    set type [expr {$master eq "NULL" ? "" : [$master getType]}]
    if {$type eq "BLOCK"} {
        incr macros
        dict incr macro_masters $reference
        set macro_leakage [expr {$macro_leakage + [lindex [sta::instance_power $cell $scene] 2]}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    if {$type eq "CORE_SPACER"} {
        incr fill
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $reference -> suffix]} {
        lappend unknown $reference
        continue
    }
    if {[get_lib_cells -quiet */$reference] eq ""} {
        lappend unmodelled $reference
        continue
    }
    set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) \
        + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set leakage($flavour) [expr {$leakage($flavour) + [lindex [sta::instance_power $cell $scene] 2]}]
    lappend masters [list [get_full_name $cell] $reference]
}
set unknown [lsort -unique $unknown]
set unmodelled [lsort -unique $unmodelled]
puts "excluded: $macros macros, $taps tap cells, $fill fill and decap cells"
puts "leakage: state-dependent Liberty values at the default signal probabilities"

# Write the table
set cells 0
set cell_area 0.0
set total 0.0
foreach flavour $flavours {
    incr cells $count($flavour)
    set cell_area [expr {$cell_area + $area($flavour)}]
    set total [expr {$total + $leakage($flavour)}]
}
if {$cells == 0} {
    puts "FAIL no standard cells in $database"
    exit 1
}
set rows [list {Vt Cells Share "Area (um2)" "Area share" "Leakage (uW)" "Leakage share"}]
foreach flavour $flavours {
    set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
    lappend rows [list $flavour $count($flavour) [format %.1f%% $share($flavour)] \
        [format %.1f $area($flavour)] [format %.1f%% [expr {100.0 * $area($flavour) / $cell_area}]] \
        [format %.3f [expr {1e6 * $leakage($flavour)}]] \
        [format %.1f%% [expr {$total > 0 ? 100.0 * $leakage($flavour) / $total : 0}]]]
}
lappend rows [list Total $cells 100.0% [format %.1f $cell_area] 100.0% [format %.3f [expr {1e6 * $total}]] 100.0%]
set table [rst_table $rows]
set own [expr {[info exists ::env(OWN_ROOT)] ? $::env(OWN_ROOT) : "build/own"}]
set name $own/vt_leakage/[file rootname [file tail $database]]
file mkdir [file dirname $name]
set handle [open $name.rst w]
puts $handle $table
close $handle
puts $table
puts "table: $name.rst"

# Judge the measurement, and stop before the figures if it is incomplete
verdict "every cell has a Vt" [expr {![llength $unknown]}] \
    [expr {[llength $unknown] ? "unknown: [join $unknown {, }]" : "$cells standard cells"}]
verdict "every cell has TT Liberty" [expr {![llength $unmodelled]}] \
    [expr {[llength $unmodelled] ? "missing: [join $unmodelled {, }]" : "leakage of $cells cells summed"}]
verdict "TT leakage" [expr {$total > 0}] [format "%.3f uW of standard cells" [expr {1e6 * $total}]]
if {$failures} {
    puts "vt_leakage: FAIL"
    exit 1
}

# Judge the mix
set mix [list \
    [list "SLVT share" [expr {$share(SLVT) <= $max_slvt_pct}] \
        [format "%.1f%% of cells, limit %d%%" $share(SLVT) $max_slvt_pct]] \
    [list "RVT share" [expr {$share(RVT) >= $min_rvt_pct}] \
        [format "%.1f%% of cells, limit at least %d%%" $share(RVT) $min_rvt_pct]]]
foreach item $mix {
    verdict {*}$item
}

# Write the figures and each cell's master for the hand-off report
set handle [open $name.txt.tmp w]
puts $handle "database $database"
foreach flavour $flavours {
    set key [string tolower $flavour]
    puts $handle "figure ${key}_cells $count($flavour)"
    puts $handle [format "figure %s_area_um2 %.3f" $key $area($flavour)]
    puts $handle [format "figure %s_leakage_uw %.4f" $key [expr {1e6 * $leakage($flavour)}]]
}
puts $handle "figure cells $cells"
puts $handle [format "figure area_um2 %.3f" $cell_area]
puts $handle [format "figure leakage_uw %.4f" [expr {1e6 * $total}]]
puts $handle "figure max_slvt_pct $max_slvt_pct"
puts $handle "figure min_rvt_pct $min_rvt_pct"
puts $handle "figure macros $macros"
dict for {master number} $macro_masters {
    puts $handle "figure macros_$master $number"
}
puts $handle [format "figure macro_leakage_uw %.4f" [expr {1e6 * $macro_leakage}]]
foreach item $mix {
    lassign $item label passed detail
    puts $handle "verdict [expr {$passed ? "PASS" : "FAIL"}] $label, $detail"
}
close $handle
set handle [open $name.cells w]
puts $handle [join [lsort -index 0 $masters] \n]
close $handle
file rename -force $name.txt.tmp $name.txt
puts "figures: $name.txt"

if {$failures} {
    puts "vt_leakage: FAIL"
    exit 1
}
puts "vt_leakage: PASS"
