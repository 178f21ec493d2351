# Setup repair of the clipping counter ECO by Vt

source flow/route_setup.tcl
set stage $::env(REPAIR_STAGE)
set source $::env(REPAIR_INPUT)
set target $::env(REPAIR_TARGET)
read_corner_libraries {slow fast}
read_db $build/$source.odb
puts "opened $build/$source.odb"
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Time on global routes before detailed routing, else on an extraction of
# the routed wires, made in a session of its own because extraction drops
# the router's patches from the database that it runs on
set parasitics $::env(REPAIR_PARASITICS)
if {$parasitics eq "extracted"} {
    set spef $build/${stage}_input.spef
    set script $build/${stage}_extract.tcl
    set handle [open $script w]
    puts $handle "read_db $build/$source.odb"
    puts $handle "define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules"
    puts $handle "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
    puts $handle "write_spef $spef"
    close $handle
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {$parasitics eq "global_routing"} {
    set_route_layers
    global_route -start_incremental
} else {
    error "unknown parasitics source '$parasitics'"
}
# Read the constraints after the parasitics: the port budgets count from the
# register nearest the clock's mean arrival, which the SDC picks as it is read
read_tree_constraints func
if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
}
report_corner_slack ${stage}_input

# Name the endpoints to repair and the slack that each must reach: on global
# routes those that the change made worse, back to their release 1.0 slack
# or the target, else every endpoint below the target
set goals [dict create]
if {[info exists ::env(REPAIR_REFERENCE)]} {
    set handle [open $::env(REPAIR_REFERENCE)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign $line pin before after
        dict set goals $pin [expr {min($before, $target)}]
    }
    close $handle
} else {
    foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 \
            -endpoint_path_count 1 -scenes slow] {
        dict set goals [get_full_name [$path_end pin]] $target
    }
}
puts "endpoints to repair: [dict size $goals]"

# Give a cell the next faster Vt of its footprint, if it has one
proc faster {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
        return 0
    }
    set next [expr {$flavour eq "R" ? "L" : "SL"}]
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    return [expr {$master ne "NULL" && [$inst swapMaster $master]}]
}

# Swap, in rounds, the slowest cell with a faster Vt on the worst path of
# each endpoint short of its goal. Flops, latches, clock gates and the clock
# network keep their masters.
set swapped [dict create]
for {set round 1} {$round <= 60} {incr round} {
    set short 0
    set changed 0
    dict for {pin goal} $goals {
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin eq "NULL"} {
            error "no pin $pin"
        }
        set path_end [lindex [find_timing_paths -path_delay max -to $sta_pin -scenes slow] 0]
        if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $goal} continue
        incr short
        set best ""
        set best_delay -1
        set previous ""
        foreach path_pin [[$path_end path] pins] {
            if {[$path_pin is_top_level_port]} {
                set previous ""
                continue
            }
            set cell [$path_pin instance]
            set inst [sta::sta_to_db_inst $cell]
            set master [[$inst getMaster] getName]
            if {[get_property $path_pin direction] eq "output" && $previous ne ""
                    && ![regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master]
                    && ![get_property $path_pin is_clock] && [regexp {_ASAP7_75t_(R|L)$} $master]} {
                set delay [expr {[get_property $path_pin arrival_max_rise] - $previous}]
                set delay [expr {max($delay, [get_property $path_pin arrival_max_fall] - $previous)}]
                if {$delay > $best_delay} {
                    set best $inst
                    set best_delay $delay
                }
            }
            set previous [expr {max([get_property $path_pin arrival_max_rise], [get_property $path_pin arrival_max_fall])}]
        }
        if {$best ne "" && [faster $best]} {
            dict set swapped [$best getName] [[$best getMaster] getName]
            incr changed
        }
    }
    puts "round $round: $short endpoints short of their goal, $changed cells swapped"
    if {$short == 0 || $changed == 0} break
}
# Take back a swap that leaves a hold path through the cell within the
# hold margin at the fast corner, because a faster Vt shortens hold paths too
set reverted 0
dict for {name master} $swapped {
    set inst [$block findInst $name]
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    if {$worst < $::env(HOLD_MARGIN)} {
        regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour
        set slower [expr {$flavour eq "SL" ? "L" : "R"}]
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
        dict set swapped $name [[$inst getMaster] getName]
        incr reverted
    }
}
puts "figure $stage swaps_taken_back_for_hold $reverted"
puts "figure $stage cells_swapped [dict size $swapped]"
set handle [open $reports/${stage}_swapped.txt w]
dict for {name master} $swapped {
    puts $handle "$name $master"
}
close $handle

# Report what is left, timed from scratch, since the incremental worst slack
# can lag behind swapped cells
sta::find_timing -full_update
report_corner_slack $stage
set left 0
dict for {pin goal} $goals {
    set path_end [lindex [find_timing_paths -path_delay max -to [sta::find_pin $pin] -scenes slow] 0]
    if {$path_end ne "" && [sta::time_sta_ui [$path_end slack]] < $goal} {
        incr left
        puts [format "short: %s %.1f ps, goal %.1f ps" $pin [sta::time_sta_ui [$path_end slack]] $goal]
    }
}
puts "figure $stage endpoints_short $left"
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes fast -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.txt
# Save under the name that the final stage reads, when one is given
save_stage [expr {[info exists ::env(REPAIR_SAVE)] ? $::env(REPAIR_SAVE) : $stage}]
