# Blustery-TCN scan shift mode

set_units -time ps -capacitance fF

# Scan clock on both clock ports
create_clock -name scan_clk -period 10000 [get_ports {clk reg_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the block in shift mode: reset synchronizers are bypassed, SRAM chip
# enables are held low and every scan flop and clock gate is in test.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Operating variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty exists at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester ports at 40% of the scan period
set tester_edge [at_mean_arrival scan_clk]
set_input_delay {*}$tester_edge -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester_edge -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester_edge -max 4000 [all_outputs]
set_output_delay {*}$tester_edge -min 0 [all_outputs]
