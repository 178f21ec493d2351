# Hand-off views of one corner

source flow/route_setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views
read_corner_libraries [list $corner]
read_db $build/6_final.odb

# Leave the ports undriven, because write_timing_model counts a port's
# driving cell into every arc and the block's user supplies its own driver.
proc set_driving_cell {args} {}
read_spef -corner $corner $build/6_final_$corner.spef
# Read the constraints after the parasitics: the port budgets count from the
# register nearest the clock's mean arrival, which the SDC picks as it is read
# (run 016: read before the parasitics, it took a register 18 ps early, and
# the flow saw +11.9 ps where sign-off saw -1.2 ps on pcm_in_valid)
read_tree_constraints func

# Write the timing model of this corner alone, since with several corners
# loaded a fast view takes the slow clock-to-output
write_timing_model -scene $corner -library_name blustery_tcn_$corner -cell_name blustery_tcn \
    $views/blustery_tcn_$corner.lib
puts "wrote $views/blustery_tcn_$corner.lib"

# Write the abstract once, with the typical corner
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/blustery_tcn.lef
    puts "wrote $views/blustery_tcn.lef"
}
