# Antenna check and repair

source flow/route_setup.tcl
open_stage 5_2_detail_route
set reports $build/reports
file mkdir $reports
set_route_layers

# Check the routed nets by the technology's antenna rules
set violations [check_antennas -report_file $reports/5_3_antenna.txt]
puts "antenna violations after routing: $violations"

# Repair with the platform's diode cell and route the changed nets again
set diode ""
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set diode [$master getName]
        }
    }
}
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
    if {$diode eq ""} {
        error "$violations antenna violations and no diode cell in the platform"
    }
    repair_antennas $diode -iterations 3 -ratio_margin 10
    clear_clock_rules
    detailed_route -output_drc $reports/5_3_antenna_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set violations [check_antennas -report_file $reports/5_3_antenna.txt]
    puts "antenna violations after repair round $round: $violations"
}
if {$violations > 0} {
    error "$violations antenna violations remain, see $reports/5_3_antenna.txt"
}
puts "figure 5_3_antenna antenna_violations $violations"

save_stage 5_3_antenna
