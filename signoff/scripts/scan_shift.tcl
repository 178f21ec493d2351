#!/usr/bin/env tclsh
# Scan shift simulation

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set arguments [lmap path $argv {file join [pwd] $path}]
cd $root
source signoff/scripts/cell_models.tcl

# Take the final netlist, else the detail-placed database
lassign $arguments source chain_list
if {$source eq ""} {
    set source build/flow/6_final.v
    if {![file exists $source]} {
        set source build/flow/3_4_place_dp.odb
    }
}
if {$chain_list eq ""} {
    set chain_list build/flow/scan_chains.txt
}
foreach input [list $source $chain_list] {
    if {![file exists $input]} {
        abort "missing input $input"
    }
}
set name [file rootname [file tail $source]]
set work $own/scan_shift/$name
file mkdir $work
puts "scan shift of $source with the chains of $chain_list"

# Write the netlist of a database
if {[file extension $source] eq ".odb"} {
    set netlist $work/$name.v
    run_tool $work/write_netlist.log 600 env NETLIST_DATABASE=$source NETLIST_FILE=$netlist \
        openroad -no_init -no_splash -exit -threads 3 signoff/scripts/write_netlist.tcl
} else {
    set netlist $source
}

# Read the chain count from the flow settings
set chain_count ""
set handle [open flow/stages.mk]
while {[gets $handle line] >= 0} {
    regexp {^\s*SCAN_CHAINS\s*=\s*([0-9]+)} $line -> chain_count
}
close $handle
if {$chain_count eq ""} {
    abort "no SCAN_CHAINS in flow/stages.mk"
}

# Read the chain list: chain headers, then chain, position, kind, instance, clock
set declared [dict create]
set flops [dict create]
set lockups [dict create]
set clocks [dict create]
set handle [open $chain_list]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue

    # Check each chain header against the elements that follow it
    if {[lindex $line 0] eq "chain"} {
        if {[llength $line] != 5} {
            abort "$chain_list line $number has a chain header of [llength $line] fields, not 5: $line"
        }
        lassign $line - chain input output length
        if {$input ne "scan_in\[$chain\]" || $output ne "scan_out\[$chain\]"} {
            abort "$chain_list line $number runs chain $chain from $input to $output"
        }
        dict set declared $chain $length
        continue
    }
    if {[llength $line] != 5} {
        abort "$chain_list line $number has [llength $line] fields, not 5: $line"
    }
    lassign $line chain position kind instance clock
    if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
        abort "$chain_list line $number names chain '$chain', outside 0 to [expr {$chain_count - 1}]"
    }
    set expected [expr {[dict exists $flops $chain] ? [dict get $flops $chain] : 0}]
    incr expected [expr {[dict exists $lockups $chain] ? [dict get $lockups $chain] : 0}]
    if {$position != $expected} {
        abort "$chain_list line $number puts chain $chain position $position where $expected comes next"
    }
    switch -- $kind {
        flop {dict incr flops $chain}
        lockup {dict incr lockups $chain}
        default {abort "$chain_list line $number has kind '$kind', not flop or lockup"}
    }
    dict lappend clocks $chain $clock
}
close $handle
dict for {chain length} $declared {
    set found [expr {[dict exists $flops $chain] ? [dict get $flops $chain] : 0}]
    if {$found != $length} {
        abort "$chain_list declares $length flops on chain $chain and lists $found"
    }
}

# Expect every SDFH to invert and every lockup latch to pass its data
set info $work/chains.hex
set handle [open $info w]
for {set k 0} {$k < $chain_count} {incr k} {
    if {![dict exists $flops $k]} {
        close $handle
        abort "$chain_list has no flops on chain $k"
    }
    set length [dict get $flops $k]
    puts $handle [format %08x [expr {(($length % 2) << 16) | $length}]]
    set latches [expr {[dict exists $lockups $k] ? [dict get $lockups $k] : 0}]
    puts [format "chain %2d  %4d flops  %d lockup latches  clocks %s" $k $length $latches [join [lsort -unique [dict get $clocks $k]] ", "]]
}
close $handle

# Build and run the simulation
set models [netlist_models $netlist $work]
run_tool $work/compile.log 1800 iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
    signoff/scripts/scan_shift_tb.v $netlist {*}$models
run_tool $work/sim.log 1800 vvp -n $work/scan_shift.vvp +chains=$info +seed=7

# Print the verdicts of the simulation
set verdict ""
set handle [open $work/sim.log]
while {[gets $handle line] >= 0} {
    if {[regexp {^(PASS|FAIL|shifting|SCAN SHIFT)} $line]} {
        puts $line
    }
    if {[string match FAIL* $line]} {
        incr failures
    }
    if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> verdict]} {
        break
    }
}
close $handle
if {$verdict eq ""} {
    abort "the simulation ended without a verdict, see $work/sim.log"
}
if {$failures || $verdict ne "PASS"} {
    puts "scan_shift: FAIL"
    exit 1
}
puts "scan_shift: PASS, $chain_count chains of [tcl::mathfunc::min {*}[dict values $flops]] to [tcl::mathfunc::max {*}[dict values $flops]] flops"
