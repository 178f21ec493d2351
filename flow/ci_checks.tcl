# Flow checks at global placement

source flow/stage_setup.tcl
set mode $::env(CHECK_MODE)
read_libraries
read_db $::env(STAGE_DATABASE)
set block [ord::get_db_block]
set failures 0
puts "checking $::env(STAGE_DATABASE) in mode $mode"

proc verdict {name passed detail} {
    puts [format "%-4s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Record every name in the constraints' object queries that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {![llength [unchecked_COMMAND -quiet {*}$options $pattern]]} {
                lappend ::unmatched "COMMAND $pattern"
            }
        }
        return [unchecked_COMMAND {*}$args]
    }]
}
read_constraints $mode
verdict "$mode constraints match" [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? [join $unmatched "; "] : "every query matches"}]

# Time the clock gates' registers in shift, because OpenSTA passes no edge
# through an ICG whose test enable is held at 1.
if {$mode eq "shift"} {
    unset_case_analysis [unchecked_get_ports scan_en]
}

# Find unconstrained endpoints, unclocked registers and missing port delays
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
set warnings [regexp -all -line {^Warning} $setup_report]
verdict "$mode check_setup" [expr {$warnings == 0}] \
    [expr {$warnings ? [string range $setup_report 0 2000] : "clean"}]
if {$mode ne "func"} {
    exit [expr {$failures > 0}]
}

# Hold each SRAM inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
verdict "sram count" [expr {[llength $macros] == 10}] "[llength $macros] SRAMs"
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
                && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    verdict "sram legal" [expr {![llength $problems]}] \
        "[$inst getName] [expr {[llength $problems] ? [join $problems ", "] : "ok"}]"
}

# Connect every supply pin to its supply net
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict "supply pins connected" [expr {![llength $open_pins]}] \
    "[llength $open_pins] open [lrange $open_pins 0 9]"

# Reach every SRAM and tap from the grid's pins
foreach net {VDD VSS} {
    set reached [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict "$net grid" $reached [expr {$reached ? "connected" : $message}]
}

if {$failures} {
    puts "flow checks: $failures failed"
    exit 1
}
puts "flow checks: all passed"
