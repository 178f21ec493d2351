# Fill stage extracted for the shift window

source flow/stage_setup.tcl
source flow/net_names.tcl
read_db $::env(WINDOW_SOURCE)

# Rename the nets first, so that every net of the reg_clk root chain is read
# back with its wires
puts "renamed [rename_instance_nets [ord::get_db_block]] nets that shared an instance's name"
write_db $::env(WINDOW_DATABASE)

# Extract the routed wires
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(WINDOW_SPEF)
puts "wrote $::env(WINDOW_DATABASE) and $::env(WINDOW_SPEF)"
