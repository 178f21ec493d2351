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

# Order each tree's flops along a serpentine of one band per chain
set core [$block getCoreArea]
set band [expr {[$core dy] / double($chain_count)}]
proc serpentine {insts} {
    global core band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(($y - [$core yMin]) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set order [concat [serpentine [dict get $flops clk]] [serpentine [dict get $flops reg_clk]]]

# Cut the order into chains balanced to within one flop
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [expr {$base + ($k < $extra)}]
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
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${k}_q"]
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
