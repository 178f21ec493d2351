# Clock tree synthesis

source flow/route_setup.tcl
source flow/clock_tree.tcl
open_stage 3_4_place_dp
read_constraints func
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Take the SRAM clock pins off the nets before the tree is built, because the
# tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers they talk to.
set sram_clocks {}
foreach inst [sram_instances] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "SRAM clock pins held off the tree: [expr {[llength $sram_clocks] / 2}]"

# Build the tree from RVT buffers
repair_clock_inverters
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
    -sink_clustering_enable -repair_clock_nets

# Move the leaf buffers that the tree builder left far from their registers
# to the registers' centre (run 013: four leaves 70 to 89 um away broke the
# clock slew limit at 37 register clock pins). Legalization follows below.
set moved [centre_leaf_buffers $::env(LEAF_REACH)]
puts "figure 4_1_cts leaf_buffers_moved $moved"

# Follow a clock net up through buffers and inverters to the net it branches
# from, and count the inversions on the way
proc clock_root {net} {
    set inversions 0
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} break
        if {[string match INV* [$master getName]] || [string match CKINV* [$master getName]]} {
            incr inversions
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "NULL"} break
        set net $input
    }
    return [list $net $inversions]
}

# Find every branch of the tree with its driver's place and clock arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set branches {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [clock_root $net] root inversions
    if {$inversions % 2} continue
    lassign [$driver getAvgXY] found x y
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend branches [list $net [$root getName] $x $y [get_property $pin arrival_max_rise]]
}
puts "branches of the tree: [llength $branches]"

# Feed each SRAM's clock pin through a chain of clock buffers from the branch
# within reach that brings the SRAM's clock nearest a target a little ahead of
# the registers' mean latency. Clocking the SRAMs early gives their inputs hold
# margin and their read path setup margin. The chain has a buffer every 60 um
# at most, the last one at the clock pin, because the pins sit at the far end
# of channels A and B: hung on the nearest leaf, the SRAMs came 200 ps late,
# and fed over one long wire, their clock slew broke its limit.
set target [expr {[mean_clock_arrival clk] - $::env(SRAM_CLOCK_ADVANCE)}]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set span 60.0

# Build or remove one SRAM's chain
proc build_chain {iterm feed x0 y0 x1 y1 stages} {
    global block buffer_master
    set name [[$iterm getInst] getName]
    set net $feed
    for {set k 1} {$k <= $stages} {incr k} {
        set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_$k]
        $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $k / $stages)}] \
            [expr {round($y0 + ($y1 - $y0) * $k / $stages)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clock_$k]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}
proc remove_chain {iterm} {
    global block
    set name [[$iterm getInst] getName]
    $iterm disconnect
    for {set k 1} {[set buffer [$block findInst ${name}_clock_$k]] ne "NULL"} {incr k} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet ${name}_clock_$k]
    }
}

# List the branches within reach of each SRAM
set sram_feeds [dict create]
foreach {iterm net} $sram_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearby {}
    foreach branch $branches {
        lassign $branch branch_net root x y arrival
        if {$root ne [$net getName]} continue
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        lappend nearby [list $distance $branch_net $arrival $x $y]
    }
    if {![llength $nearby]} {
        error "no branch of [$net getName] for [[$iterm getInst] getName]"
    }
    set nearby [lsort -real -index 0 $nearby]
    set reach [lmap item $nearby {expr {[lindex $item 0] <= $::env(SRAM_CLOCK_REACH) ? $item : [continue]}}]
    dict set sram_feeds $iterm [list [expr {[llength $reach] ? $reach : [lrange $nearby 0 0]}] 0.0]
}

# Choose the feeds in three passes, each correcting the estimate of a chain's
# delay by what the last pass measured at that SRAM
for {set pass 1} {$pass <= 3} {incr pass} {
    dict for {iterm feed} $sram_feeds {
        lassign $feed tries offset
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        foreach try $tries {
            lassign $try distance branch_net arrival x y
            set stages [expr {max(1, int(ceil($distance / $span)))}]
            set estimate [expr {$arrival + 45.0 * $stages + 0.1 * $distance + $offset}]
            if {$best eq "" || abs($estimate - $target) < abs($best_estimate - $target)} {
                lassign [list $branch_net $estimate $x $y $stages] best best_estimate best_x best_y best_stages
            }
        }
        if {$pass > 1} {
            remove_chain $iterm
        }
        build_chain $iterm $best $best_x $best_y $pin_x $pin_y $best_stages
        dict set sram_feeds $iterm [list $tries $offset $best_estimate $best $best_stages]
    }
    estimate_parasitics -placement
    dict for {iterm feed} $sram_feeds {
        lassign $feed tries offset estimate feed_net stages
        set name [[$iterm getInst] getName]
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        dict set sram_feeds $iterm [list $tries [expr {$offset + $arrival - $estimate}]]
        puts [format "pass %d: %s fed from %s over %d buffers, clock arrival %.1f ps, target %.1f ps" \
            $pass $name [$feed_net getName] $stages $arrival $target]
    }
}

# Delay the reg_clk tree at its root, so that the register port's registers
# are clocked with the clk registers that they exchange data with. In shift
# mode one scan clock drives both ports, and the reg_clk tree, a few levels
# deep, would otherwise clock its registers some 300 ps before the clk tree's
# and break hold on every path between the two. Functional timing does not
# move: paths between the clocks are bounded without clock latency, and the
# register port's budgets follow the tree's mean arrival.
set partners [clock_partners reg_clk clk]
set target [mean_register_arrival $partners]
set start [mean_clock_arrival reg_clk]
set per_stage 25.0
for {set pass 1} {$pass <= 3} {incr pass} {
    set stages [expr {max(0, int(round(($target - $start) / $per_stage)))}]
    remove_root_delay reg_clk
    build_root_delay reg_clk $stages
    estimate_parasitics -placement
    set arrival [mean_clock_arrival reg_clk]
    if {$stages > 0} {
        set per_stage [expr {($arrival - $start) / $stages}]
    }
    puts [format "root delay pass %d: %d buffers, reg_clk mean arrival %.1f ps, target %.1f ps from %d clk registers" \
        $pass $stages $arrival $target [llength $partners]]
}
puts "figure 4_1_cts reg_clk_root_buffers $stages"

# Legalize the clock buffers
detailed_placement
check_placement -verbose

# Report insertion delay and skew on the built tree, and each SRAM's clock
estimate_parasitics -placement
foreach inst [sram_instances] {
    puts [format "%s clock arrival %.1f ps, target %.1f ps" [$inst getName] \
        [get_property [get_pins [$inst getName]/clk] arrival_max_rise] $target]
}
report_cts
report_clock_latency
report_clock_skew
foreach clock {clk reg_clk} {
    puts [format "figure 4_1_cts %s mean_latency_ps %.1f" $clock [mean_clock_arrival $clock]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Tie the new cells to the supplies
global_connect

save_stage 4_1_cts
