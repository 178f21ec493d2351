# Detailed routing

source flow/route_setup.tcl
open_stage 5_1_global_route
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
    error "5_1_global_route holds no global routes"
}

# Route on the global router's guides
set_route_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 -verbose 1

# Keep the routed database for the next stages and for diagnosis, then
# stop on an open net or a remaining violation
report_design_area
save_stage 5_2_detail_route
set markers [[ord::get_db_block] findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts "figure 5_2_detail_route router_violations $violations"
if {![design_is_routed -verbose]} {
    error "detailed routing left unrouted nets"
}
if {$violations > 0} {
    error "detailed routing left $violations violations, see $reports/5_2_route_drc.rpt"
}
