#!/usr/bin/env tclsh
# Four-state simulation of the control outputs

package require json
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set netlists [lmap path $argv {file join [pwd] $path}]
cd $root
source signoff/scripts/cell_models.tcl

# Take the RTL, release 1.1's under OWN_DESIGN, and the netlists named on the
# command line
set design_file [expr {[info exists ::env(OWN_DESIGN)] ? $::env(OWN_DESIGN) : "design.json"}]
set case tests/cases/short
foreach input [concat $design_file tb/unit/ICGx1_ASAP7_75t_R.v $case/info.hex $case/load.hex $case/pcm_in.hex $netlists] {
    if {![file exists $input]} {
        abort "missing input $input"
    }
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set rtl [dict get $design files]
foreach file $rtl {
    if {![file exists $file]} {
        abort "missing RTL file $file"
    }
}
puts "four-state simulation of pcm_in_ready, pcm_out_valid, hop_start, hop_done and reg_ack"
puts "traffic from $case: both resets, register loads, hops, a core reset and a register reset in mid-traffic"

# Simulate one design and read its verdicts
proc simulate {name sources} {
    global case failures
    set work $::own/four_state/$name
    file mkdir $work
    puts "\n$name"
    run_tool $work/compile.log 1800 iverilog -g2012 -o $work/four_state.vvp -s four_state_tb \
        signoff/scripts/four_state_tb.v {*}$sources
    run_tool $work/sim.log 3600 vvp -n $work/four_state.vvp +case=$case
    set verdict ""
    set assertions 0
    set handle [open $work/sim.log]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(PASS|FAIL|loaded|core reset|[0-9]+ hops|FOUR STATE)} $line]} {
            puts "  $line"
        }
        if {[regexp -nocase {^error|assert} $line]} {
            puts "  $line"
            incr assertions
        }
        if {[regexp {^FOUR STATE (PASS|FAIL)} $line -> verdict]} {
            break
        }
    }
    close $handle
    verdict "assertions $name" [expr {!$assertions}] "$assertions errors or failed assertions in the log"
    if {$verdict eq ""} {
        puts "FAIL $name: the simulation ended without a verdict, see $work/sim.log"
        set verdict FAIL
    }
    verdict "four-state $name" [expr {$verdict eq "PASS"}] "log $work/sim.log"
}

# Simulate the RTL with the project's macro and clock gate models
simulate rtl [concat $rtl tb/macros/fakeram7_256x256.v tb/macros/fakeram_256x64.v tb/unit/ICGx1_ASAP7_75t_R.v]

# Simulate each netlist with cells from Liberty
foreach netlist $netlists {
    set name [file rootname [file tail $netlist]]
    file mkdir $own/four_state/$name
    simulate $name [concat $netlist [netlist_models $netlist $own/four_state/$name]]
}

if {$failures} {
    puts "four_state: FAIL"
    exit 1
}
puts "four_state: PASS"
