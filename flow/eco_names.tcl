# ECO database with nets named apart from instances

source flow/stage_setup.tcl
source flow/net_names.tcl
read_db $build/6_2_eco.odb

# Rename as the final stage does, because sign-off's extraction leaves a net
# that shares an instance's name without parasitics
puts "figure 6_2_eco_named renamed_nets [rename_instance_nets [ord::get_db_block]]"
save_stage 6_2_eco_named
