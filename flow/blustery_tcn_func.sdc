# Blustery-TCN functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the block in functional mode: scan muxes select data, resets pass
# through their synchronizers and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Operating variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty exists at the typical corner only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]

# Port groups
set pcm_inputs [get_ports {pcm_in_valid pcm_in_data[*] pcm_out_ready}]
set pcm_outputs [get_ports {pcm_in_ready pcm_out_valid pcm_out_data[*] hop_start hop_done}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [concat $pcm_outputs $scan_outputs]
set_load 10 $register_outputs

source /opt/signoff/sdc.tcl

# PCM and hop interface
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 400 $pcm_inputs
set_input_delay {*}$core_edge -min 0 $pcm_inputs
set_output_delay {*}$core_edge -max 400 $pcm_outputs
set_output_delay {*}$core_edge -min 0 $pcm_outputs

# Core reset and scan ports as ordinary core-clock ports
set_input_delay {*}$core_edge -max 400 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$core_edge -max 400 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 400 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# Register port interface and its reset
set register_edge [at_mean_arrival reg_clk]
set_input_delay {*}$register_edge -max 400 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -min 0 [get_ports reg_rst_n]
set_input_delay {*}$register_edge -max 2500 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 2500 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Bound the register-port crossings to one core period, because request and
# acknowledge pass level synchronizers and the address, write-data and
# read-data buses are held until the synchronized level qualifies them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold between the two clocks, because the held buses are stable for
# several destination cycles around every synchronized capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
