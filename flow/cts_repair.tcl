# Timing repair after the clock tree

source flow/route_setup.tcl
open_corner_stage 4_1_cts
read_tree_constraints func
set_repair_dont_use
free_scan_controls
estimate_parasitics -placement
report_corner_slack 4_1_cts

# Repair setup on the propagated tree
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
report_corner_slack 4_2_setup

# Delay each shared SRAM address, data and enable net once at its root, in
# front of all its SRAM loads, rather than at each of the SRAM pins.
sram_root_hold $::env(HOLD_MARGIN) 8

# Repair the remaining hold, shift paths along the chains among them
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10

# A single call can stop short with endpoints left, the worst of them
# scan inputs behind gated branches, and a second call takes them
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
}

# Legalize the new cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the repaired timing and the hold buffers in front of the SRAMs
estimate_parasitics -placement
report_corner_slack 4_2_cts_repair
report_sram_hold 4_2_cts_repair
report_design_area

# Tie the new cells to the supplies
global_connect

save_stage 4_2_cts_repair
