# Vt swap towards RVT

source flow/route_setup.tcl
open_corner_stage 6_2_eco {slow fast}
set margin $::env(SETUP_MARGIN)
set started [clock seconds]

# Extract the routed wires in a session of their own, because extraction
# rewrites the wires of the database it runs on and drops the router's
# patches. A database without detailed wires is timed on estimates instead,
# named by VT_SWAP_PARASITICS (global_routing or placement).
set parasitics extracted
if {[info exists ::env(VT_SWAP_PARASITICS)]} {
    set parasitics $::env(VT_SWAP_PARASITICS)
}
if {$parasitics eq "extracted"} {
    set spef $build/6_3_vt_swap_input.spef
    set script $build/6_3_vt_swap_extract.tcl
    set handle [open $script w]
    puts $handle "read_db $build/6_2_eco.odb"
    puts $handle "define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules"
    puts $handle "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $handle "write_spef $spef"
    close $handle
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {$parasitics ni {global_routing placement}} {
    error "unknown parasitics source '$parasitics'"
}
# Read the constraints after the parasitics: the port budgets count from the
# register nearest the clock's mean arrival, which the SDC picks as it is read
# (run 016: read before the parasitics, it took a register 18 ps early, and
# the flow saw +11.9 ps where sign-off saw -1.2 ps on pcm_in_valid)
read_tree_constraints func
free_scan_controls
if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
}

# Estimate again after cells change, because a swap drops the estimates of
# the nets on the swapped cell. Extracted parasitics stay in place.
proc refresh_parasitics {} {
    global parasitics
    if {$parasitics ne "extracted"} {
        estimate_parasitics -$parasitics
    }
}

# Report the Vt mix of the standard cells
proc report_vt_mix {stage} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER}} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    foreach {flavour vt} {R rvt L lvt SL slvt} {
        set count [dict get $counts $flavour]
        puts [format "figure %s %s_cells %d" $stage $vt $count]
        puts [format "figure %s %s_share_pct %.1f" $stage $vt [expr {100.0 * $count / $cells}]]
    }
}

# Find the endpoints below the margin
proc margin_endpoints {} {
    global margin
    set endpoints [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
            dict set endpoints $pin $slack
        }
    }
    return $endpoints
}

# Find the endpoints that fell below the margin, or below their own slack
# where the input was short of the margin already
proc short_endpoints {} {
    global input_endpoints
    set short {}
    dict for {pin slack} [margin_endpoints] {
        if {![dict exists $input_endpoints $pin] || $slack < [dict get $input_endpoints $pin] - 0.01} {
            lappend short $pin
        }
    }
    return $short
}

# Find the worst setup (max) or hold (min) slack in ps from the path ends,
# because the incremental worst slack can lag behind swapped cells
proc path_worst_slack {min_max} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay $min_max] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

# Name what got worse than in the input, timed from scratch
proc timing_misses {} {
    global margin input
    sta::find_timing -full_update
    set misses {}
    set setup [path_worst_slack max]
    if {$setup < min($margin, [dict get $input setup])} {
        lappend misses [format "setup WNS %.1f ps" $setup]
    }
    set short [llength [short_endpoints]]
    if {$short} {
        lappend misses "$short endpoints newly below the margin"
    }
    set hold [path_worst_slack min]
    if {$hold < min(0.0, [dict get $input hold])} {
        lappend misses [format "hold WNS %.1f ps" $hold]
    }
    if {[sta::endpoint_violation_count min] > [dict get $input hold_violations]} {
        lappend misses "[sta::endpoint_violation_count min] hold violations"
    }
    if {[sta::max_slew_violation_count] > [dict get $input slew]} {
        lappend misses "[sta::max_slew_violation_count] slew violations"
    }
    if {[sta::max_capacitance_violation_count] > [dict get $input capacitance]} {
        lappend misses "[sta::max_capacitance_violation_count] capacitance violations"
    }
    return $misses
}

# Find the drivers of the nets that break a slew or capacitance limit
proc limit_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "no pin $name from the limit report"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            lappend drivers [get_full_name [$driver instance]]
        }
    }
    return $drivers
}

# Find the cells on the worst setup path to an endpoint and those that drive
# another input of a cell on it. A slower side input slows the path too,
# because a cell's output slew is the worst over all its inputs.
proc path_cells {endpoint} {
    set cells [dict create]
    set path_end [lindex [find_timing_paths -path_delay max -to [sta::find_pin $endpoint]] 0]
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        dict set cells [get_full_name $cell] 1
        foreach input [get_pins -of_objects $cell -filter "direction==input"] {
            set net [get_nets -quiet -of_objects $input]
            if {$net eq ""} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                dict set cells [get_full_name [$driver instance]] 1
            }
        }
    }
    return [dict keys $cells]
}

# Report the input
report_corner_slack 6_3_vt_swap_input
report_vt_mix 6_3_vt_swap_input
set input [dict create setup [path_worst_slack max] hold [path_worst_slack min] \
    hold_violations [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
set input_endpoints [margin_endpoints]
puts [format "input: setup %.1f ps, hold %.1f ps, %d endpoints below the %s ps margin, %d slew and %d capacitance violations" \
    [dict get $input setup] [dict get $input hold] [dict size $input_endpoints] $margin \
    [dict get $input slew] [dict get $input capacitance]]

# Find the cells that may change Vt: LVT and SLVT logic and buffers off the
# clock network. Flops, latches, clock gates, clock-tree cells, fill, taps
# and SRAMs keep their masters.
set candidates {}
set sequential_cells 0
set clock_cells 0
set fixed_cells 0
foreach cell [concat [get_cells -filter "ref_name=~*_ASAP7_75t_L"] [get_cells -filter "ref_name=~*_ASAP7_75t_SL"]] {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} {
        continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
        incr sequential_cells
        continue
    }
    set on_clock [regexp {^(clkbuf|cts)} $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    set pins [get_pins -of_objects $cell -filter "direction==output"]
    foreach pin $pins {
        if {[get_property $pin is_clock]} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        incr clock_cells
        continue
    }
    if {[$inst isDoNotTouch] || ![llength $pins]} {
        incr fixed_cells
        continue
    }
    lappend candidates $name
    set cell_inst($name) $inst
    set cell_base($name) $base
    set cell_pins($name) $pins
    set cell_input($name) $flavour
    set cell_target($name) R
}
puts "candidates: [llength $candidates] LVT and SLVT cells"
puts "kept: $clock_cells LVT and SLVT cells on the clock network, $sequential_cells sequential, $fixed_cells dont_touch or without outputs"

# Find the worst slack through a cell
proc cell_slack {name} {
    global cell_pins
    set worst 1e30
    foreach pin $cell_pins($name) {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Give a cell another Vt of the same footprint
proc set_flavour {name flavour} {
    global cell_inst cell_base
    set master [[ord::get_db] findMaster $cell_base($name)_ASAP7_75t_$flavour]
    if {$master eq "NULL" || ![$cell_inst($name) swapMaster $master]} {
        error "cannot swap $name to $cell_base($name)_ASAP7_75t_$flavour"
    }
}

# Return a cell to the flavour it had before the pass. An SLVT cell that
# RVT would break tries LVT in a later pass.
proc revert {name} {
    global cell_from cell_target
    set_flavour $name $cell_from($name)
    if {$cell_target($name) eq "R" && $cell_from($name) eq "SL"} {
        set cell_target($name) L
    } else {
        set cell_target($name) ""
    }
}

# Order cells by a hash of their database id, which spreads the cells
# picked from a path along it
proc scramble {names round} {
    global cell_inst
    set keyed [lmap name $names {
        list $name [expr {fmod([$cell_inst($name) getId] * 0.6180339887 + $round * 0.3819660113, 1.0)}]
    }]
    return [lmap pair [lsort -real -index 1 $keyed] {lindex $pair 0}]
}

# Swap in passes, from the most slack down to the margin. A pass swaps every
# cell whose slack clears the margin by the pass's threshold and then, in
# rounds, reverts cells until no path has fallen below the margin. The
# swapped cells on one path share its slack, so each slack value stands for
# a path, and a share of its cells is reverted in proportion to the slack
# that it lacks. The last round reverts all that remain short.
set thresholds {240 160 100 60 40 25 15 10 5 0 0 0 0}
set rounds 8
set pass 0
set last_batch {}
foreach threshold $thresholds {
    incr pass
    set pass_started [clock seconds]

    # Pick the cells with slack for their next Vt, then swap them
    set batch {}
    foreach name $candidates {
        if {$cell_target($name) eq ""} continue
        set slack [cell_slack $name]
        if {$slack >= $margin + $threshold} {
            lappend batch $name
            set cell_before($name) $slack
        }
    }
    if {![llength $batch]} {
        puts "pass $pass at $threshold ps above the margin: no cells"
        if {$threshold == 0} break
        continue
    }
    set swapped [dict create]
    foreach name $batch {
        regexp {_ASAP7_75t_(R|L|SL)$} [[$cell_inst($name) getMaster] getName] -> cell_from($name)
        set_flavour $name $cell_target($name)
        dict set swapped $name 1
    }
    refresh_parasitics

    for {set round 1} {$round <= $rounds} {incr round} {
        set reverted [dict create]

        # Revert a share of the swapped cells on each path below the margin
        set paths [dict create]
        foreach name [dict keys $swapped] {
            set slack [cell_slack $name]
            if {$slack < $margin} {
                dict lappend paths [format %.3f $slack] $name
            }
        }
        dict for {slack names} $paths {
            set loss [tcl::mathfunc::max {*}[lmap name $names {expr {$cell_before($name) - $slack}}]]
            set count [llength $names]
            if {$round < $rounds && $loss > 0} {
                set count [expr {min($count, max(1, int(ceil(1.25 * $count * ($margin - $slack) / $loss))))}]
            }
            foreach name [lrange [scramble $names $round] 0 $count-1] {
                dict set reverted $name 1
            }
        }

        # Revert the swapped drivers of new slew and capacitance violations
        set limited 0
        if {[sta::max_slew_violation_count] > [dict get $input slew]
                || [sta::max_capacitance_violation_count] > [dict get $input capacitance]} {
            foreach name [limit_drivers] {
                if {[dict exists $swapped $name]} {
                    incr limited
                    dict set reverted $name 1
                }
            }
        }

        # Revert the swapped cells on and beside the paths that fell below
        # the margin without a swapped cell of their own below it
        set side 0
        if {![dict size $reverted]} {
            foreach endpoint [short_endpoints] {
                incr side
                foreach name [path_cells $endpoint] {
                    if {[dict exists $swapped $name]} {
                        dict set reverted $name 1
                    }
                }
            }
        }

        if {![dict size $reverted]} break
        foreach name [dict keys $reverted] {
            revert $name
            dict unset swapped $name
        }
        refresh_parasitics
        puts "pass $pass round $round: [dict size $paths] paths below the margin, $limited limit violations,\
            $side endpoints slowed from the side, [dict size $reverted] cells reverted"
    }

    # Keep the pass only if the timing holds
    set misses [timing_misses]
    if {[llength $misses]} {
        puts "pass $pass misses: [join $misses {, }], so the whole pass is reverted"
        foreach name [dict keys $swapped] {
            revert $name
        }
        set swapped [dict create]
        refresh_parasitics
        set misses [timing_misses]
        if {[llength $misses]} {
            error "timing misses after reverting pass $pass: [join $misses {, }]"
        }
    }
    foreach name [dict keys $swapped] {
        set cell_target($name) ""
    }
    if {[dict size $swapped]} {
        set last_batch [dict keys $swapped]
    }
    puts [format "pass %d at %s ps above the margin: %d swapped, %d kept, setup WNS %.1f ps, hold WNS %.1f ps, %d s" \
        $pass $threshold [llength $batch] [dict size $swapped] [path_worst_slack max] [path_worst_slack min] \
        [expr {[clock seconds] - $pass_started}]]
}

# Check the timing once more, and revert the last kept pass on a miss
set misses [timing_misses]
if {[llength $misses]} {
    puts "final check misses: [join $misses {, }], so the last pass of [llength $last_batch] cells is reverted"
    foreach name $last_batch {
        revert $name
    }
    refresh_parasitics
    set misses [timing_misses]
    if {[llength $misses]} {
        error "timing misses after the Vt swap: [join $misses {, }]"
    }
}

# Count the swaps by Vt
set swaps [dict create L_R 0 SL_R 0 SL_L 0]
foreach name $candidates {
    regexp {_ASAP7_75t_(R|L|SL)$} [[$cell_inst($name) getMaster] getName] -> flavour
    if {$flavour ne $cell_input($name)} {
        dict incr swaps $cell_input($name)_$flavour
    }
}
puts [format "figure 6_3_vt_swap swapped_cells %d" [tcl::mathop::+ {*}[dict values $swaps]]]
foreach {swap label} {L_R lvt_to_rvt SL_R slvt_to_rvt SL_L slvt_to_lvt} {
    puts [format "figure 6_3_vt_swap %s_cells %d" $label [dict get $swaps $swap]]
}

# Report the result
report_corner_slack 6_3_vt_swap
report_vt_mix 6_3_vt_swap
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "figure 6_3_vt_swap runtime_s %d" [expr {[clock seconds] - $started}]]

save_stage 6_3_vt_swap
