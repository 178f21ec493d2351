# Global routing

source flow/route_setup.tcl
open_corner_stage 4_3_shift_hold
read_tree_constraints func
set_repair_dont_use
free_scan_controls
set reports $build/reports
file mkdir $reports

# Route with the platform's capacity margin, more on M2 where pins crowd
set_route_layers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M2 $::env(M2_ADJUSTMENT)
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair slew and capacitance on the routed wires
estimate_parasitics -global_routing
report_corner_slack 5_1_routed
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

# Repair setup and hold on the routed wires. Each setup move costs an
# incremental route here, so the moves are capped and what remains is left to
# the ECO on extracted parasitics.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(ROUTE_REPAIR_MOVES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose

# Report the timing and the wire length per layer
estimate_parasitics -global_routing
report_corner_slack 5_1_global_route
report_sram_hold 5_1_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators
grt::report_layer_wire_lengths 1 0
report_design_area

# Draw the congestion map over the macros
save_image -width 600 -display_option {{Layers/*} false} -display_option {{Nets/*} false} \
    -display_option {{Instances/StdCells/*} false} -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/5_1_congestion.png

# Tie the new cells to the supplies
global_connect

save_stage 5_1_global_route
