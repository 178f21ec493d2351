# Scan chain stitching

source flow/stage_setup.tcl
source flow/scan_common.tcl
open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Sort the scan flops by clock tree, and find synchronizer first stages
set flops [dict create clk {} reg_clk {}]
set first_stages {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', not from clk or reg_clk"
    }
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}
foreach inst [dict keys $clock_of] {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if {$kind eq "inst" && [dict exists $clock_of $source]
            && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
        lappend first_stages $inst
    }
}
foreach inst [reset_synchronizer_flops $block] {
    lappend first_stages $inst
}
puts "scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops reg_clk]] on reg_clk"
puts "synchronizer first stages: [llength $first_stages]"

# Find the clock gate of each flop, or the clock port where it has none
proc clock_gate {inst} {
    lassign [net_source [[$inst findITerm CLK] getNet]] kind source
    if {$kind eq "inst" && [string match ICG* [[$source getMaster] getName]]} {
        return [$source getName]
    }
    return "$kind $source"
}

# Order flops along a serpentine of bands, starting leftward if asked
set core [$block getCoreArea]
set band [expr {[$core dy] / double($chain_count)}]
proc serpentine {insts {leftward 0}} {
    global core band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(($y - [$core yMin]) / $band)}]
        lappend keyed [list $row [expr {($row + $leftward) % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order one tree's flops gate by gate: the gates along a serpentine of their
# centres, and each gate's flops along a serpentine of their own. Consecutive
# flops then share a gate and mostly a leaf, because the gated branches of
# the tree arrive up to 113 ps apart and a hop between them needs hold
# buffers (run 017: 4,674 hops between gates took 2,166 of 2,258 hold
# buffers on the chains).
proc order_by_gate {insts} {
    global core band
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [clock_gate $inst] $inst
    }
    set centres {}
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set x [expr {$sum_x / $count}]
        set row [expr {int(($sum_y / $count - [$core yMin]) / $band)}]
        lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $gate]
    }
    set order {}
    foreach centre [lsort -integer -index 0 [lsort -real -index 1 $centres]] {
        lassign $centre row key gate
        lappend order {*}[serpentine [dict get $groups $gate] [expr {$row % 2}]]
    }
    puts "clock gates and ungated groups: [dict size $groups]"
    return $order
}
set clk_order [order_by_gate [dict get $flops clk]]
set reg_order [order_by_gate [dict get $flops reg_clk]]

# Find the chain lengths, balanced to within one flop
set total [expr {[llength $clk_order] + [llength $reg_order]}]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$base + ($k < $extra)}]
}

# Set the reg_clk flops inside the last chain, between the two clk flops
# nearest them, so that every chain begins and ends on clk registers and
# scan_out shows no reg_clk register in functional mode
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set last_length [lindex $lengths end]
set clk_part [expr {$last_length - [llength $reg_order]}]
if {$clk_part < 2} {
    error "the last chain of $last_length flops cannot hold [llength $reg_order] reg_clk flops between clk flops"
}
set first [expr {[llength $clk_order] - $clk_part}]
set best ""
for {set i [expr {$first + 1}]} {$i < [llength $clk_order]} {incr i} {
    set cost [expr {[distance [lindex $clk_order [expr {$i - 1}]] [lindex $reg_order 0]]
                    + [distance [lindex $reg_order end] [lindex $clk_order $i]]}]
    if {$best eq "" || $cost < $best_cost} {
        set best $i
        set best_cost $cost
    }
}
set order [concat [lrange $clk_order 0 [expr {$best - 1}]] $reg_order [lrange $clk_order $best end]]

# Cut the order into chains
set chains {}
set start 0
foreach length $lengths {
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# End no chain on a synchronizer's first stage, since the scan output would
# then load it beside its second stage.
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set last [expr {[llength $chain] - 1}]
    if {[lindex $chain $last] ni $first_stages} continue
    set clock [dict get $clock_of [lindex $chain $last]]
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
        set candidate [lindex $chain $i]
        if {$candidate ni $first_stages && [dict get $clock_of $candidate] eq $clock} break
    }
    if {$i < 0} {
        error "chain $k has no flop to end on"
    }
    set chain [lreplace $chain $i $i [lindex $chain $last]]
    set chain [lreplace $chain $last $last $candidate]
    lset chains $k $chain
}

# Check that every chain ends on a clk register
for {set k 0} {$k < $chain_count} {incr k} {
    set clock [dict get $clock_of [lindex $chains $k end]]
    if {$clock ne "clk"} {
        error "chain $k ends on a $clock register"
    }
}

# Find or make the net on a port
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove the tie-off that the RTL left on a scan output
proc free_scan_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net eq "NULL"} return
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} break
        set input [input_pin $driver]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
    }
}

# List each chain from scan input to scan output. Every flop drives SI of
# the next from QN, so a chain inverts once per flop; lockup latches do not.
set listing [open $build/scan_chains.txt w]
puts $listing "# chain CHAIN INPUT OUTPUT FLOPS"
puts $listing "# CHAIN POSITION flop|lockup INSTANCE CLOCK"
proc plain_name {inst} {
    return [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]
}

# Stitch each chain from its scan input to its scan output
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
    set net [port_net "scan_in\[$k\]"]
    puts $listing "chain $k scan_in\[$k\] scan_out\[$k\] [llength [lindex $chains $k]]"
    set previous ""
    set position 0
    foreach flop [lindex $chains $k] {
        set clock [dict get $clock_of $flop]
        if {$previous ne "" && [dict get $clock_of $previous] ne $clock} {
            # Hold the data for half a cycle where the chain changes clock tree
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$position"]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${k}_${position}_q"]
            [$latch findITerm Q] connect $net
            puts $listing "$k $position lockup [plain_name $latch] [dict get $clock_of $previous]"
            incr position
            incr lockups
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${k}_$position"]
            [$flop findITerm QN] connect $net
        }
        puts $listing "$k $position flop [plain_name $flop] $clock"
        incr position
        set previous $flop
    }
    free_scan_output "scan_out\[$k\]"
    [$block findBTerm "scan_out\[$k\]"] connect $net
}
close $listing
global_connect

# Report the chains
set lengths [lmap chain $chains {llength $chain}]
puts "chains: $chain_count, flops [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], lockup latches $lockups"
puts "chain list: $build/scan_chains.txt"

save_stage 3_2_scan_chains
