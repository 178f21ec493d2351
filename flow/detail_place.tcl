# Detailed placement

source flow/stage_setup.tcl
open_stage 3_3_place_gp
read_constraints func

# Legalize the cells and the scan lockup latches
detailed_placement
optimize_mirroring
check_placement -verbose

# Estimate the timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Tie the new cells to the supplies
global_connect

save_stage 3_4_place_dp
