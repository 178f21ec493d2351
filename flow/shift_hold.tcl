# Hold repair in scan shift mode

source flow/route_setup.tcl
open_corner_stage 4_2_cts_repair
read_tree_constraints shift
set_repair_dont_use
estimate_parasitics -placement
report_corner_slack 4_3_shift_input

# In shift mode one scan clock drives both clock ports, so the paths between
# clk and reg_clk registers, which functional mode bounds without a hold
# check, and the tester's port budgets are held here. Repair the hold that the
# reg_clk root delay leaves. The buffers slow no functional path that matters:
# paths between the clocks are bounded at 1 ns without clock latency, and the
# register port's inputs have half the register period. The registers behind
# clock gates are timed here through the copies of icg_timed_liberty; before
# those, the flow saw none of the paths into the register port that sign-off
# failed (run 013: -62.6 ps SS at 86 endpoints).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the repaired shift timing
estimate_parasitics -placement
report_corner_slack 4_3_shift_hold

# Tie the new cells to the supplies
global_connect

save_stage 4_3_shift_hold
