# Filler and decap cells

source flow/route_setup.tcl
open_stage 5_3_antenna
set block [ord::get_db_block]

# Fill every gap in the rows, the widest decap cells first
filler_placement $fill_cells
check_placement -verbose
global_connect

# Count the decap and filler cells
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master]} {
        incr decaps
    } elseif {[string match FILLER* $master]} {
        incr fillers
    }
}
puts "figure 6_1_fill decap_cells $decaps"
puts "figure 6_1_fill filler_cells $fillers"

# Check the wiring against the new cells. The checker also marks false
# violations on its tile edges, so the count is read against the report.
set reports $build/reports
file mkdir $reports
drt::check_drc -output_file $reports/6_1_fill_drc.rpt -marker_name fill
puts "figure 6_1_fill checker_markers [[$block findMarkerCategory fill] getMarkerCount]"

save_stage 6_1_fill

# Extract the routed wires for the ECO, after the database is written,
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_fill.spef
