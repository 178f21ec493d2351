# Global placement

source flow/stage_setup.tcl
open_stage 2_6_scan
read_constraints func

# Place timing-driven, against the functional constraints
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Estimate the timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_1_global_place
