# Electrical repair after placement

source flow/stage_setup.tcl
open_stage 3_2_scan_chains
read_constraints func

# Free the scan controls, because repair skips a net held by case analysis
# and the scan enable reaches every scan flop and clock gate.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Buffer long and heavily loaded nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Hold the scan controls again for the functional estimate
set_case_analysis 0 [get_ports {scan_mode scan_en}]
report_worst_slack -max -digits 1
report_tns -digits 1

# Tie the new cells to the supplies
global_connect

save_stage 3_3_place_gp
