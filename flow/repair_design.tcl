# Electrical repair after placement

source flow/stage_setup.tcl
open_stage 3_2_scan_chains
read_constraints func

# Free the scan controls, because repair skips a net held by case analysis
# and the scan enable reaches every scan flop and clock gate.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Put a buffer at every port but the clock ports, whose trees start with a
# buffer, and keep each port net out of later repair, which would otherwise
# remove a port buffer or hang logic on a port net. The buffers themselves
# stay free to be sized, since repair may split the nets behind them.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk reg_clk}} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            error "port [$bterm getName] meets [[$iterm getInst] getName] ([$master getName]) after buffering"
        }
        incr port_buffers
    }
    set_dont_touch [get_nets [$net getName]]
}
puts "figure 3_3_place_gp port_buffers $port_buffers"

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
