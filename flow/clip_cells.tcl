# Clipping counter cells on the release 1.0 database

source flow/route_setup.tcl
source flow/eco_wires.tcl
read_corner_libraries {slow fast}
read_db $::env(START_DATABASE)
puts "opened $::env(START_DATABASE)"
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers
clear_clock_rules

# Route globally with release 1.0's capacity margins, more on M2 where pins
# crowd
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
global_route -start_incremental

# Time the release 1.0 layout on global routes, the reference for the change
read_tree_constraints func
estimate_parasitics -global_routing
report_corner_slack 7_1_clip_reference

# Keep the slack of every endpoint within 60 ps of failing, to name later the
# endpoints that the change moved
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 60 -group_path_count 100000 \
            -endpoint_path_count 1 -scenes slow] {
        dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
    return $slacks
}
set reference_slacks [endpoint_slacks]

# Find instances by their plain names, since the database escapes brackets
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc find_inst {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "no instance $name in the release 1.0 database"
    }
    return [dict get $instances $name]
}
proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$name/$pin has no net"
    }
    return $net
}

# Read the patch netlist: its cells, their pins and the nets on them
set cells {}
set handle [open $::env(PATCH_NETLIST)]
set text [read $handle]
close $handle
set aliases [dict create]
foreach {match left right} [regexp -all -inline -line {^\s*assign\s+(\S+)\s*=\s*([^;\s]+)\s*;} $text] {
    dict set aliases $left $right
}
if {[llength [regexp -all -inline -line {^\s*assign\s} $text]] != [dict size $aliases]} {
    error "the patch netlist has an assign statement that is not a plain alias"
}
foreach {match master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
    set pins {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        set net [string trim $net]
        while {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
        }
        lappend pins $pin $net
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
}
puts "patch netlist: [llength $cells] cells"

# Map the patch's inputs to nets of the database. The _n inputs are flop QN
# outputs, each read through a buffer beside its flop, so that the existing
# net gains one pin and no wire (run 022 at global route: the bare taps
# loaded u_sequencer.group_wide_q with 10 fF and took setup from -37 to
# -77 ps on its paths).
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_centre [$iterm getInst]]
        }
    }
    error "net [$net getName] has no driver"
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set boundary [dict create]
set anchors [dict create]
set added {}
set taps [dict create]
proc drive_strength {inst} {
    return [expr {[regexp {x(\d+)} [[$inst getMaster] getName] -> size] ? $size : 1}]
}
proc tap {port name pin} {
    global block buffer_master boundary anchors added taps
    set inst [find_inst $name]
    set source [pin_net $name $pin]

    # Read a flop within 30 ps of failing behind its strongest buffer, whose
    # net takes the tap's pin with little change in delay
    set slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
    if {$slack < 30} {
        set best 1
        foreach iterm [$source getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                    && [drive_strength $load] > $best} {
                set best [drive_strength $load]
                set source [[$load findITerm Y] getNet]
                set inst $load
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clip_tap_[expr {[dict size $taps] + 1}]]
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm Y] connect $net
    dict set boundary $port $net
    dict set anchors [$net getName] [inst_centre $inst]
    dict set taps [$buffer getName] [inst_centre $inst]
    lappend added $buffer
}
proc tap_bus {port width format pin} {
    for {set bit 0} {$bit < $width} {incr bit} {
        tap "$port\[$bit\]" [format $format $bit] $pin
    }
}
tap_bus result_even_n 16 {u_drain.u_requant_even.result_4[%d]$_DFF_P_} QN
tap_bus result_odd_n 16 {u_drain.u_requant_odd.result_4[%d]$_DFF_P_} QN
tap_bus overlap_tail_n 32 {u_overlap_add.overlap[7][%d]$_DFF_P_} QN
tap_bus address_n 16 {u_regport.captured_address[%d]$_DFF_P_} QN
tap overlap_valid_n {u_overlap_add.overlap_valid$_SDFFE_PP0P_} QN
tap result_index_top_n {u_overlap_add.result_index[3]$_SDFFE_PP0P_} QN
tap result_valid_n {u_drain.u_requant_odd.valid_4$_SDFF_PP0_} QN
tap group_wide_n {u_sequencer.group_wide_q$_DFF_P_} QN
tap param_done_n {u_buffer_ports.param_done_q$_SDFF_PP0_} QN
tap weight_done_n {u_weight_store.access_finished$_SDFF_PP0_} QN

# Read the old D net of each read data register where its new gate will sit
for {set bit 0} {$bit <= 16} {incr bit} {
    set flop [find_inst "u_control.read_data_q\[$bit\]\$_DFF_P_"]
    dict set boundary "read_data_old\[$bit\]" [[$flop findITerm D] getNet]
    dict set anchors [[[$flop findITerm D] getNet] getName] [inst_centre $flop]
}

# The core reset is the output of the reset synchronizer's bypass gate, the
# one gate on the second stage's QN
set reset_loads [lmap iterm [[pin_net {u_core_reset.sync_second$_DFF_P_} QN] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
if {[llength $reset_loads] != 1 || ![string match AO21* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
    error "the reset synchronizer's second stage does not feed one bypass gate"
}
foreach iterm [[[lindex $reset_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
        set reset_root [$iterm getNet]
    }
}

# Clock the counter's gate from the leaf of u_control's done register, an
# ungated clk register beside the read data registers
set reference [find_inst {u_control.done_q$_SDFF_PP0_}]
dict set boundary clock_leaf [[$reference findITerm CLK] getNet]
dict set boundary scan_enable [[$reference findITerm SE] getNet]

# Take the reset from the net of its buffer tree nearest that register among
# those whose driver has 20 ps of setup slack, since the tree's root and its
# first nets lie on the reset's critical paths (run 022: a tap on the
# nearest net took those paths 3 ps further)
proc manhattan {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set target [inst_centre $reference]
set candidates {}
set queue [list $reset_root]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            if {$net ne $reset_root} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                lappend candidates [list $net [manhattan [inst_centre $inst] $target] [get_property $pin slack_max]]
            }
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set relaxed [lmap candidate $candidates {expr {[lindex $candidate 2] >= 20 ? $candidate : [continue]}}]
if {[llength $relaxed]} {
    lassign [lindex [lsort -real -index 1 $relaxed] 0] reset_net reset_distance reset_slack
} else {
    lassign [lindex [lsort -real -decreasing -index 2 $candidates] 0] reset_net reset_distance reset_slack
}
dict set boundary reset $reset_net
puts [format "core reset from %s, %.1f um from u_control.done_q, driver slack %.1f ps" [$reset_net getName] \
    [ord::dbu_to_microns [expr {int($reset_distance)}]] $reset_slack]
puts "counter gate on [[dict get $boundary clock_leaf] getName], scan enable [[dict get $boundary scan_enable] getName]"

# Name the new registers and the gate as synthesis of the patched RTL does
proc new_name {name} {
    if {[regexp {^count_bit\[(\d+)\]\.flop$} $name -> bit]} {
        return "u_control.clip_count\\\[$bit\\\]\$_SDFF_PP0_"
    }
    if {$name eq "clip_gate"} {
        return u_control.u_clip_gate.u_icg
    }
    return "u_control.clip_[string trimleft $name _]"
}

# Create the cells and nets, then move each read data register onto its new D net
set new_nets [dict create]
set scan_inputs [dict create]
foreach cell $cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [new_name $name]]
    lappend added $inst
    foreach {pin net_name} $pins {
        if {[regexp {^scan_in\[(\d+)\]$} $net_name -> bit]} {
            dict set scan_inputs $bit [$inst findITerm $pin]
            continue
        }
        if {[dict exists $boundary $net_name]} {
            set net [dict get $boundary $net_name]
        } elseif {[dict exists $new_nets $net_name]} {
            set net [dict get $new_nets $net_name]
        } else {
            regsub -all {[^A-Za-z0-9_]} [string trimleft $net_name _\\] _ plain
            set net [odb::dbNet_create $block "clip_$plain"]
            dict set new_nets $net_name $net
        }
        [$inst findITerm $pin] connect $net
    }
}
for {set bit 0} {$bit <= 16} {incr bit} {
    set d [[find_inst "u_control.read_data_q\[$bit\]\$_DFF_P_"] findITerm D]
    $d disconnect
    $d connect [dict get $new_nets "read_data_new\[$bit\]"]
}
puts "patch cells created: [llength $added], nets: [dict size $new_nets]"

# Anchor the new D nets at their registers, and the reset at its driver
for {set bit 0} {$bit <= 16} {incr bit} {
    dict set anchors [[dict get $new_nets "read_data_new\[$bit\]"] getName] \
        [inst_centre [find_inst "u_control.read_data_q\[$bit\]\$_DFF_P_"]]
}
dict set anchors [$reset_net getName] [driver_point $reset_net]

# Place each new cell at the mean of what it joins, its new neighbours moving
# with it, over rounds until the places settle. The chains are left out,
# since they are chosen after placement, and so are the nets of the clk leaf
# and the block's scan enable.
set neighbours [dict create]
set positions [dict create]
set core [$block getCoreArea]
foreach inst $added {
    set name [$inst getName]
    if {[dict exists $taps $name]} {
        dict set neighbours $name [list [list point [dict get $taps $name]]]
        dict set positions $name [dict get $taps $name]
        continue
    }
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {$net eq [dict get $boundary clock_leaf] || $net eq [dict get $boundary scan_enable]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[dict exists $anchors [$net getName]]} {
            lappend list [list point [dict get $anchors [$net getName]]]
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [[$other getMTerm] getName] ne "SI"} {
                lappend list [list inst [$other_inst getName]]
            }
        }
    }
    dict set neighbours $name $list
    dict set positions $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 100} {incr round} {
    set next [dict create]
    dict for {name list} $neighbours {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $list {
            lassign $entry kind value
            lassign [expr {$kind eq "point" ? $value : [dict get $positions $value]}] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $list]
        dict set next $name [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $positions $name]}]
    }
    set positions $next
}

# Move each new cell's spot out of the crowded parts of the block, to the
# nearest 5 um square within 40 um whose cells, with the new ones placed so
# far, fill at most ECO_FILL of it. The anchors of the counter meet in one of
# the block's densest parts (run 023, second ECO route: 188 violations left
# around the counter flops, in squares already 64 to 78% full).
set bin [ord::microns_to_dbu 5]
set bin_area [expr {$bin * $bin}]
set used [dict create]
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    if {[$master isBlock]} {
        for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
            for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                dict set used $x,$y $bin_area
            }
        }
        continue
    }
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    dict incr used $key [expr {[$box getDX] * [$box getDY]}]
}
set limit [expr {$::env(ECO_FILL) * $bin_area}]

# A square in a channel narrower than ECO_CHANNEL um between two hard
# placement blockages, the halos of two SRAMs, takes no new cell. The wires
# of the SRAM pins that face such a channel fill its lower layers: the
# counter placed in the channel between u_mem_c2 and u_mem_s (20 um wide) in
# squares only 55 to 64% full left 87 of the 98 violations of run 024's
# first ECO route, shorts on M2 with those wires among them.
set channel_limit [ord::microns_to_dbu $::env(ECO_CHANNEL)]
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_channel {bin_x bin_y} {
    global bin blockage_boxes channel_limit
    set cx [expr {($bin_x + 0.5) * $bin}]
    set cy [expr {($bin_y + 0.5) * $bin}]
    lassign {1e18 1e18 1e18 1e18} left right below above
    foreach box $blockage_boxes {
        lassign $box x0 y0 x1 y1
        if {$cy >= $y0 && $cy <= $y1} {
            if {$x1 <= $cx} {set left [expr {min($left, $cx - $x1)}]}
            if {$x0 >= $cx} {set right [expr {min($right, $x0 - $cx)}]}
        }
        if {$cx >= $x0 && $cx <= $x1} {
            if {$y1 <= $cy} {set below [expr {min($below, $cy - $y1)}]}
            if {$y0 >= $cy} {set above [expr {min($above, $y0 - $cy)}]}
        }
    }
    return [expr {$left + $right <= $channel_limit || $below + $above <= $channel_limit}]
}
set channels [dict create]
set redirect [dict create]
set relocated 0
foreach inst $added {
    set name [$inst getName]
    lassign [dict get $positions $name] x y
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set home_x [expr {int($x) / $bin}]
    set home_y [expr {int($y) / $bin}]
    set best ""
    if {[dict exists $taps $name]} {
        set best [list $home_x $home_y]
    }
    # Search from the square that took the last cell of the same home
    # square, so that cells which meet in one spot stay together; the 16
    # counter flops went 65 um apart, to both sides of u_mem_s, without this
    lassign [expr {[dict exists $redirect $home_x,$home_y] ? [dict get $redirect $home_x,$home_y]
        : [list $home_x $home_y]}] start_x start_y
    for {set reach 0} {$best eq "" && $reach <= 8} {incr reach} {
        for {set dx -$reach} {$dx <= $reach && $best eq ""} {incr dx} {
            foreach dy [lsort -unique [list [expr {$reach - abs($dx)}] [expr {abs($dx) - $reach}]]] {
                set key [expr {$start_x + $dx}],[expr {$start_y + $dy}]
                if {![dict exists $channels $key]} {
                    dict set channels $key [in_channel [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
                }
                if {[dict get $channels $key]} continue
                set filled [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
                if {$filled + $area <= $limit} {
                    set best [list [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        set best [list $home_x $home_y]
    }
    dict set redirect $home_x,$home_y $best
    lassign $best bin_x bin_y
    dict incr used $bin_x,$bin_y $area
    if {$bin_x != $home_x || $bin_y != $home_y} {
        dict set positions $name [list [expr {($bin_x + 0.5) * $bin}] [expr {($bin_y + 0.5) * $bin}]]
        incr relocated
    }
}
puts "figure 7_1_clip_cells cells_moved_to_free_squares $relocated"
puts "figure 7_1_clip_cells channel_squares_seen [llength [dict keys [dict filter $channels value 1]]]"

# Read the release 1.0 chains
set chains [dict create]
set headers [dict create]
set handle [open $::env(START_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain input output count]} {
        dict set headers $chain [list $input $output]
        dict set chains $chain {}
    } elseif {[regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> chain position kind name clock]} {
        dict lappend chains $chain [list $kind $name $clock]
    } elseif {![regexp {^\s*(#|$)} $line]} {
        error "unreadable chain line: $line"
    }
}
close $handle
if {[dict size $chains] != 24} {
    error "expected 24 chains, read [dict size $chains]"
}

# Cost of a flop between two neighbours of a chain: the wire that it adds
proc insertion {chain point} {
    global chains
    set best {1e18 -1}
    set list [dict get $chains $chain]
    for {set index 1} {$index < [llength $list]} {incr index} {
        lassign [lindex $list $index-1] kind_a name_a clock_a
        lassign [lindex $list $index] kind_b name_b clock_b
        if {$kind_a ne "flop" || $kind_b ne "flop" || $clock_a ne "clk" || $clock_b ne "clk"} continue
        set a [inst_centre [find_inst $name_a]]
        set b [inst_centre [find_inst $name_b]]
        set cost [expr {[manhattan $a $point] + [manhattan $point $b] - [manhattan $a $b]}]
        if {$cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    return $best
}

# Put each counter flop into its own chain: every chain that is one flop
# short gets one, and the longest chains one between them, so that lengths
# still differ by at most one. Take the cheapest pairs first.
set lengths [dict map {chain list} $chains {
    llength [lsearch -all -index 0 $list flop]
}]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set short_chains [dict keys [dict filter $lengths value [expr {$longest - 1}]]]
set long_chains [dict keys [dict filter $lengths value $longest]]
if {[llength $short_chains] + [llength $long_chains] != 24 || [llength $short_chains] > 16} {
    error "chain lengths are not within one: $lengths"
}
set flops [dict create]
dict for {bit iterm} $scan_inputs {
    dict set flops $bit [$iterm getInst]
}
set options {}
dict for {bit inst} $flops {
    foreach chain [dict keys $chains] {
        lassign [insertion $chain [dict get $positions [$inst getName]]] cost index
        lappend options [list $cost $bit $chain $index]
    }
}
set long_slots [expr {16 - [llength $short_chains]}]
set placed_bits {}
set used_chains {}
set choices {}
foreach option [lsort -real -index 0 $options] {
    lassign $option cost bit chain index
    if {$bit in $placed_bits || $chain in $used_chains} continue
    if {$chain in $long_chains} {
        if {$long_slots == 0} continue
        incr long_slots -1
    }
    lappend placed_bits $bit
    lappend used_chains $chain
    lappend choices [list $bit $chain $index $cost]
}
if {[llength $choices] != 16} {
    error "only [llength $choices] counter flops found a chain"
}

# Stitch each flop in front of the chain's next flop, which then shifts from
# it. A buffer at each end of the two hops carries the long scan wire, so
# that no functional net, the counter's among them, drives it.
proc scan_buffer {name input point} {
    global block buffer_master added positions
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    lappend added $inst
    dict set positions $name $point
    return $output
}
set chain_nets {}
foreach choice $choices {
    lassign $choice bit chain index cost
    set flop [dict get $flops $bit]
    set point [dict get $positions [$flop getName]]
    lassign [lindex [dict get $chains $chain] $index] kind next_name clock
    set next_si [[find_inst $next_name] findITerm SI]
    set old_net [$next_si getNet]
    $next_si disconnect
    set into [scan_buffer clip_scan_into_$bit $old_net [driver_point $old_net]]
    [dict get $scan_inputs $bit] connect $into
    set out [scan_buffer clip_scan_out_$bit [[$flop findITerm QN] getNet] $point]
    $next_si connect $out
    lappend chain_nets $old_net $into $out
    dict set chains $chain [linsert [dict get $chains $chain] $index \
        [list flop [string map {\\ {}} [$flop getName]] clk]]
    puts [format "counter bit %d: chain %d before %s, %.1f um added" $bit $chain $next_name \
        [ord::dbu_to_microns [expr {int($cost)}]]]
}

# Write the new chain list
set handle [open $build/scan_chains.txt w]
puts $handle "# chain CHAIN INPUT OUTPUT FLOPS"
puts $handle "# CHAIN POSITION flop|lockup INSTANCE CLOCK"
foreach chain [lsort -integer [dict keys $chains]] {
    set list [dict get $chains $chain]
    lassign [dict get $headers $chain] input output
    puts $handle "chain $chain $input $output [llength [lsearch -all -index 0 $list flop]]"
    set position 0
    foreach entry $list {
        lassign $entry kind name clock
        puts $handle "$chain $position $kind $name $clock"
        incr position
    }
}
close $handle
set lengths [lmap chain [dict keys $chains] {llength [lsearch -all -index 0 [dict get $chains $chain] flop]}]
puts "figure 7_1_clip_cells chain_min [tcl::mathfunc::min {*}$lengths]"
puts "figure 7_1_clip_cells chain_max [tcl::mathfunc::max {*}$lengths]"

# Take out the fill, place the new cells on their spots and legalize them
# with every release 1.0 cell locked
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    set box [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($x) - $box / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Keep ECO_PAD_SITES free sites on each side of every new cell. The new
# cells gather where their anchors meet, and legalized shoulder to shoulder
# they filled 94% of a 5 um square with 22 pins per um2, where detailed
# routing could not finish (run 023, first ECO route: 248 violations left,
# 179 of them there). With 6 sites no 5 um square that holds new cells
# passes 68% or 18 pins per um2, as in the rest of the block.
proc pad_cells {insts} {
    set_placement_padding -instances [get_cells [lmap inst $insts {$inst getName}]] \
        -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
}
pad_cells $added
detailed_placement
dict for {name state} $start_places {
    [$block findInst $name] setPlacementStatus [lindex $state 2]
}
check_placement -verbose
set moved 0
set displacement 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
        incr moved
    }
}
foreach inst $added {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "figure 7_1_clip_cells release_cells_moved $moved"
puts [format "figure 7_1_clip_cells max_legalize_um %.2f" [ord::dbu_to_microns [expr {int($displacement)}]]]

# Hang the counter's gate on the leaf of the ungated clk register tree that
# passes nearest its placed spot. Kept on u_control.done_q's leaf, the gate
# moved out of the SRAM channel took a 70 um branch on that leaf, whose slew
# at the gate's clock pin then read 82 ps at TT on the global-route estimate
# (the limit is 60 ps).
set gate [$block findInst u_control.u_clip_gate.u_icg]
if {$gate eq "NULL"} {
    error "no counter gate u_control.u_clip_gate.u_icg"
}
set gate_point [inst_centre $gate]
set best_leaf ""
set best_distance 1e18
foreach net [$block getNets] {
    if {![string match {clknet_*__leaf_clk_regs} [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate || [$iterm isOutputSignal]} continue
        set distance [manhattan [inst_centre [$iterm getInst]] $gate_point]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_leaf $net
        }
    }
}
if {$best_leaf eq ""} {
    error "no leaf of the clk register tree found"
}
set gate_clock [$gate findITerm CLK]
set first_leaf [$gate_clock getNet]
if {$best_leaf ne $first_leaf} {
    $gate_clock disconnect
    $gate_clock connect $best_leaf
    dict set boundary clock_leaf $best_leaf
}
puts [format "counter gate moved from leaf %s to leaf %s, %.1f um from its nearest register" \
    [$first_leaf getName] [$best_leaf getName] [ord::dbu_to_microns [expr {int($best_distance)}]]]

estimate_parasitics -placement
# Find the hops into and out of each counter flop in the chain list
set hops {}
set handle [open $build/scan_chains.txt]
set previous ""
while {[gets $handle line] >= 0} {
    if {![regexp {^(\d+) (\d+) (flop|lockup) (\S+) (\S+)$} $line -> chain position kind name clock]} {
        set previous ""
        continue
    }
    if {[string match {u_control.clip_count*} $name]} {
        lappend hops $name
    } elseif {[string match {u_control.clip_count*} $previous]} {
        lappend hops $name
    }
    set previous $name
}
close $handle
if {[llength $hops] != 32} {
    error "expected 32 scan hops at the counter flops, found [llength $hops]"
}

# Delay each scan hop that is short of the hold margin at the fast corner by
# buffers at its end. A hop into a counter flop runs from a clk leaf to a
# register behind the counter's gate, later by the gate's delay. The hops
# are clk paths in both modes, and functional mode times them too.
set margin $::env(HOLD_MARGIN)
set hold_buffers {}
proc hop_slack {name} {
    global block
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set path [lindex [find_timing_paths -path_delay min -to [get_pins "[$inst getName]/SI"] -scenes fast] 0]
    return [list $inst [sta::time_sta_ui [$path slack]]]
}

# A hold buffer goes to the end of its hop away from the counter: beside the
# release 1.0 flop that the hop enters, or, on a hop into a counter flop,
# beside the net's driver, the scan buffer at the release 1.0 flop that the
# hop leaves. Placed at the counter flops, 58 of the 73 hold buffers of run
# 023 crowded the channel between two SRAMs where the counter sits, and most
# of the 98 violations that its next route left lay there.
proc hold_spot {inst net} {
    if {![string match {u_control.clip_count*} [string map {\\ {}} [$inst getName]]]} {
        return [$inst getLocation]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "net [$net getName] into [$inst getName] has no driver"
}

# Put in, for each short hop, one buffer for every 12 ps that it lacks, and
# time again after each pass
for {set pass 1} {$pass <= 4} {incr pass} {
    set short 0
    foreach name $hops {
        lassign [hop_slack $name] inst slack
        if {$slack >= $margin} continue
        incr short
        set count [expr {min(5, int(ceil(($margin - $slack) / 12.0)))}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer_name clip_hold_[expr {[llength $hold_buffers] + 1}]
            set iterm [$inst findITerm SI]
            set net [$iterm getNet]
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            set output [odb::dbNet_create $block ${buffer_name}_net]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm connect $output
            $buffer setLocation {*}[hold_spot $inst $net]
            $buffer setPlacementStatus PLACED
            lappend hold_buffers $buffer
        }
    }
    puts "pass $pass: $short hops short of the $margin ps margin"
    if {$short == 0} break
    estimate_parasitics -placement
}
foreach name $hops {
    puts [format "scan hop into %s: hold %.1f ps at the fast corner" $name [lindex [hop_slack $name] 1]]
}
puts "figure 7_1_clip_cells scan_hold_buffers [llength $hold_buffers]"

# Legalize the hold buffers with every other cell locked
pad_cells $hold_buffers
set others {}
foreach inst [$block getInsts] {
    if {$inst ni $hold_buffers && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend others [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $others {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}
check_placement -verbose
set added [concat $added $hold_buffers]
puts "figure 7_1_clip_cells cells_added [llength $added]"

# Route the nets whose pins changed, new nets among them, on global routes
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $chain_nets {
    dict set touched [$net getName] $net
}

# Move the new cells off the M2 wires of the release 1.0 nets that keep
# their routes. Legalized by their anchors alone, the 401 new cells of run
# 025's trial had M2 wires of 525 such nets over them and their padding, all
# of which had to be routed again; after their first round, 81 violations
# were left, some on those nets far from any new cell (and four of them on
# scan enable nets of 70 pins, which run across the block).
set m2_index [index_wires $block M2 $touched]
lassign [place_off_m2 $block $added $m2_index $::env(ECO_PAD_SITES) $::env(ECO_SPOT_ROWS) \
    $::env(ECO_SPOT_UM)] spot_moved crossings_before crossings_after
if {[catch {check_placement -verbose} message]} {
    save_stage 7_1_clip_cells_spots
    error "the new cells' spots off the M2 wires are not legal: $message"
}
puts "figure 7_1_clip_cells cells_moved_off_m2 $spot_moved"
puts "figure 7_1_clip_cells m2_crossings_before $crossings_before"
puts "figure 7_1_clip_cells m2_crossings_after $crossings_after"
set boxes {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$::env(ECO_PAD_SITES) * $site_width}]
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
}
puts "figure 7_1_clip_cells nets_over_new_cells [dict size [nets_in_boxes $m2_index $boxes]]"

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "figure 7_1_clip_cells nets_to_route [dict size $touched]"
global_route -end_incremental -congestion_report_file $reports/7_1_clip_congestion.rpt

global_connect

# Judge the change at global route against the same estimate before it
estimate_parasitics -global_routing
report_corner_slack 7_1_clip_cells
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/7_1_clip_cells_setup.txt
report_checks -path_delay max -through [get_pins -of_objects [get_cells u_control.clip_*] -filter "direction==output"] \
    -group_path_count 10 -scenes slow -digits 1 > $reports/7_1_clip_cells_new_setup.txt
set changes {}
dict for {pin slack} [endpoint_slacks] {
    set before [expr {[dict exists $reference_slacks $pin] ? [dict get $reference_slacks $pin] : 60.0}]
    if {$slack < $before - 0.5} {
        lappend changes [list $pin $before $slack]
    }
}
set handle [open $reports/7_1_clip_cells_moved_endpoints.txt w]
puts $handle [format "%-64s %10s %10s" endpoint before_ps after_ps]
foreach change [lsort -real -index 2 $changes] {
    puts $handle [format "%-64s %10.1f %10.1f" {*}$change]
}
close $handle
puts "figure 7_1_clip_cells endpoints_worse [llength $changes]"
report_checks -path_delay min -group_path_count 20 -scenes fast -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/7_1_clip_cells_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 7_1_clip_cells
