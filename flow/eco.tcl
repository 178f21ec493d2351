# Timing ECO on the routed block

source flow/route_setup.tcl
source flow/clock_tree.tcl
source flow/port_clock.tcl
open_corner_stage 6_1_fill
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers

# Time on the fill stage's own extraction of this layout. Sign-off's
# parasitics are of the final database, whose wires differ from these
# wherever an earlier ECO rerouted: run 014, restarted here on them, saw the
# nets that run 013's ECO had repaired as repaired, and regressed in setup,
# hold and slew.
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_1_fill.spef
}
puts "parasitics of the fill stage: $build/6_1_fill.spef"

# Read the constraints after the parasitics: the port budgets count from the
# register nearest the clock's mean arrival, which the SDC picks as it is read
# (run 016: read before the parasitics, it took a register 18 ps early, and
# the flow saw +11.9 ps where sign-off saw -1.2 ps on pcm_in_valid)
read_tree_constraints func
set_repair_dont_use
free_scan_controls

# Centre the reg_clk tree again for shift mode, where one scan clock drives
# both trees, on the hold slack of the paths between them. Its root chain was
# sized on placement estimates, and the shift hold stage then gave the paths
# into the register port delay of their own, so the routed trees' mean
# arrivals no longer tell where the window's centre is (run 016: centring on
# them took two root buffers out and left -11.0 ps SS and -17.2 ps FF on the
# paths out of the port, with +85.6 and +43.3 ps on the paths into it). Each
# corner's window is read in a session of its own (flow/shift_window.tcl);
# the chain then loses or gains the buffers that make the worst side of the
# worst corner best. Functional timing does not depend on the chain.
#
# The window is read on a copy of the fill stage whose nets are named apart
# from instances, extracted afresh. In the fill stage's own SPEF the reg_clk
# root chain has no wires (STA-1652), and run 019 read +7.9 ps into the port
# at TT where sign-off found -0.2 ps. Sign-off times the typical corner too,
# which was the worst one there.
set window_database $build/6_2_eco_window.odb
set window_spef $build/6_2_eco_window.spef
exec env WINDOW_SOURCE=$build/6_1_fill.odb WINDOW_DATABASE=$window_database WINDOW_SPEF=$window_spef \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] flow/window_parasitics.tcl >@ stdout 2>@ stderr
set windows {}
foreach corner {slow typical fast} {
    set output $build/6_2_eco_window_$corner.txt
    file delete $output
    set env_words [list WINDOW_CORNER=$corner WINDOW_DATABASE=$window_database \
        WINDOW_SPEF=$window_spef WINDOW_OUTPUT=$output]
    exec env {*}$env_words openroad -no_init -no_splash -exit -threads [ord::thread_count] \
        flow/shift_window.tcl >@ stdout 2>@ stderr
    set handle [open $output r]
    set line [string trim [read $handle]]
    close $handle
    if {![regexp {^window (\S+) (\S+) (\S+) (\S+) (\d+)$} $line -> name into out stage root_stages]
            || $name ne $corner} {
        error "unreadable shift window at $corner: '$line'"
    }
    lappend windows [list $into $out $stage]
}
set root_change 0
set best -1e9
for {set change -4} {$change <= $root_stages} {incr change} {
    set worst 1e9
    foreach window $windows {
        lassign $window into out stage
        set worst [expr {min($worst, $into + $change * $stage, $out - $change * $stage)}]
    }
    if {$worst > $best + 0.01 || (abs($worst - $best) <= 0.01 && abs($change) < abs($root_change))} {
        set best $worst
        set root_change $change
    }
}
puts [format "reg_clk root chain: %d of %d buffers to take out (a negative number adds), worst shift hold then %.1f ps" \
    $root_change $root_stages $best]

# Find the leaf buffers of the tree that sit far from their registers
set far_leaves [centre_leaf_buffers $::env(ECO_LEAF_REACH) 0]
puts "leaf buffers far from their registers: $far_leaves"

# Find the clk port registers more than 40 ps from the clock's mean arrival,
# 10 ps inside sign-off's 50 ps for the difference between this extraction
# and sign-off's (run 013: one register at +56.9 ps at SS). The reg_clk tree
# is short, and its port registers lie within 13 ps of its mean.
set port_reach 40
set port_outliers [balance_port_registers clk $port_reach 0]

# Find what is left to repair
report_corner_slack 6_2_eco_input
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "to repair: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold $slew $capacitance]
# Leave a setup miss beyond an ECO's reach to synthesis and placement, since
# rerouting a large repair costs a full route and undoes the placement.
if {$setup < -$::env(ECO_SETUP_REACH)} {
    puts [format "setup WNS %.1f ps is beyond the ECO's reach of %s ps and is left alone" $setup $::env(ECO_SETUP_REACH)]
    set setup 0
}
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && $root_change == 0 && $far_leaves == 0
        && $port_outliers == 0} {
    puts "nothing to repair, the routed block is kept as it is"
    save_stage 6_2_eco
    exit
}

# Record every cell and every net's pins before the change
proc layout_snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $nets]
}
remove_fillers
lassign [layout_snapshot] cells_before nets_before

# Hang the far port registers on leaves nearer the mean, move the far leaf
# buffers, and rebuild the reg_clk root chain with the buffers found above
# taken out
if {$port_outliers > 0} {
    balance_port_registers clk $port_reach
}
centre_leaf_buffers $::env(ECO_LEAF_REACH)
if {$root_change != 0} {
    remove_root_delay reg_clk
    build_root_delay reg_clk [expr {$root_stages - $root_change}]
}
puts "figure 6_2_eco leaf_buffers_moved $far_leaves"
puts "figure 6_2_eco reg_clk_root_buffers [expr {$root_stages - $root_change}]"

# Split a net of many loads on a path below the margin into groups by place,
# each behind a buffer at its centre. One buffer's wire to 140 descriptor
# flops gave slews of 360 ps at its far pins (run 027), which sizing cannot
# mend. The buffers go in by name, since insert_buffer crashes without one.
proc split_wide_nets {margin min_loads group_loads} {
    set nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        foreach path_pin [[$path_end path] pins] {
            if {[get_property $path_pin direction] ne "output"} continue
            set net [get_nets -of_objects $path_pin]
            set loads [get_pins -of_objects $net -filter "direction==input"]
            if {[llength $loads] >= $min_loads} {
                dict set nets [get_full_name $net] $loads
            }
        }
    }
    set count 0
    dict for {name loads} $nets {
        set groups [list [lmap pin $loads {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }]]

        # Halve each group across its longer side until every group is small
        set small {}
        while {[llength $groups] > 0} {
            set group [lindex $groups 0]
            set groups [lrange $groups 1 end]
            if {[llength $group] <= $group_loads} {
                lappend small $group
                continue
            }
            set xs [lmap load $group {lindex $load 1}]
            set ys [lmap load $group {lindex $load 2}]
            set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $group]
            set half [expr {[llength $sorted] / 2}]
            lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        }

        # Drive each group from a buffer at its centre
        foreach group $small {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $group {lindex $load 0}] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name split_buffer_$count -net_name split_net_$count
            incr count
        }
        puts "split $name: [llength $loads] loads behind [llength $small] buffers"
    }
    puts "figure 6_2_eco split_buffers $count"
}

# Repair in place, with a margin against the sign-off extraction's small
# differences, and with every unchanged cell locked while the new and resized
# ones are legalized around them, with the moved clock buffers
global_route -start_incremental
split_wide_nets $::env(ECO_MARGIN) 64 32
if {$slew > 0 || $capacitance > 0} {
    repair_design
}
# A port register hung on another leaf moves its paths by tens of ps, which
# the slack above does not know, so repair runs whenever one was moved.
# Leave buffer insertion and removal out of the setup repair, because the
# incremental global route of a routed database has no route to rebuild a
# merged or split net on (run 019: RSZ-0074 on the 40 loads of a placement
# buffer stopped the stage). Resizing, cloning and pin swaps repaired run 017
# without a buffer.
if {$setup < 0 || $port_outliers > 0} {
    repair_timing -setup -setup_margin $::env(ECO_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
}
if {$hold < 0 || $port_outliers > 0} {
    repair_timing -hold -hold_margin $::env(ECO_MARGIN)
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved, and the nets on them
lassign [layout_snapshot] cells_after nets_after
set changed [dict create]
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed $name 1
    }
}
set touched {}
dict for {name pins} $nets_after {
    set hit [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {$hit} break
        set hit [dict exists $changed [lindex [split $pin /] 0]]
    }
    if {$hit} {
        lappend touched $name
    }
}
puts "changed cells: [dict size $changed], touched nets: [llength $touched]"

# Reroute only the touched nets
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/6_2_eco_congestion.rpt
clear_clock_rules

# Abandon an ECO that cannot route clean. The fill stage's layout goes on
# unchanged, with the misses reported above, so that sign-off judges a clean
# layout rather than one with router violations.
proc abandon_eco {reason} {
    global build
    puts "figure 6_2_eco abandoned 1"
    puts "ECO abandoned, $reason. The fill stage's database goes on unchanged."
    file copy -force $build/6_1_fill.odb $build/6_2_eco.odb
    exit
}

# Route, and when the router finds a pin without an access point on a net
# that kept its wires, destroy that net's wires too and route again. The
# incremental router computes access points only for the pins of rerouted
# nets, yet may rip up a neighbour while it repairs.
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/6_2_eco_drc.rpt \
        -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
        abandon_eco "route attempt $attempt stopped: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
    }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    puts "ECO route attempt $attempt: $pin has no access point, so net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "figure 6_2_eco router_violations $violations"
if {![design_is_routed -verbose] || $violations > 0} {
    abandon_eco "the route left $violations violations or open nets, see $reports/6_2_eco_drc.rpt"
}

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_2_eco
