# Final database, netlist and parasitics

source flow/route_setup.tcl
open_corner_stage 6_3_vt_swap {slow typical fast}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Rename nets that share an instance's name, such as the SRAM clock chains,
# because a written netlist cannot declare both
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "renamed $renamed nets that shared an instance's name"

# Write the database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells [get_lib_cells {*/TAPCELL* */DECAP* */FILLER*}] $build/6_final.v

# Extract the routed wires. The kit has one set of extraction rules, so every
# corner's file holds the same parasitics.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_slow.spef
file copy -force $build/6_final_slow.spef $build/6_final_typical.spef
file copy -force $build/6_final_slow.spef $build/6_final_fast.spef

# Time each corner with its own parasitics
foreach corner {slow typical fast} {
    read_spef -corner $corner $build/6_final_$corner.spef
}
# Read the constraints after the parasitics: the port budgets count from the
# register nearest the clock's mean arrival, which the SDC picks as it is read
# (run 016: read before the parasitics, it took a register 18 ps early, and
# the flow saw +11.9 ps where sign-off saw -1.2 ps on pcm_in_valid)
read_tree_constraints func
report_corner_slack 6_final
report_sram_hold 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    foreach clock {clk reg_clk} {
        puts [format "figure 6_final %s %s mean_latency_ps %.1f" $corner $clock [mean_clock_arrival $clock $corner]]
    }
    report_clock_latency -scenes $corner
    report_clock_skew -setup -scenes $corner
    report_clock_skew -hold -scenes $corner
}

# Spread the register clock arrivals, late at the slow corner and early at
# the fast one, leaving out clock gates and SRAMs
foreach clock {clk reg_clk} {
    set flops [lmap cell [all_registers -clock $clock -edge_triggered] {
        expr {[string match fakeram* [get_property $cell ref_name]] ? [continue] : $cell}
    }]
    set pins [get_pins -of_objects $flops -filter "is_clock==1"]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set arrivals [lsort -real [lmap pin $pins {get_property $pin $property}]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "figure 6_final %s %s register_latency_ps min %.1f mean %.1f max %.1f skew %.1f" $corner $clock \
            [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
}
report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -scenes fast -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final_hold.txt
report_design_area
write_sdc $build/6_final.sdc

# Draw the routed layout without the supply nets and the fill
if {[catch {save_image -width 700 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
        -display_option {{Instances/Physical/*} false} $reports/6_final.png} message]} {
    puts "no layout picture: $message"
}
