# Timing report at placement

source flow/stage_setup.tcl
set mode $::env(TIMING_MODE)
open_stage $::env(STAGE_DATABASE)
read_constraints $mode

# Time the clock gates' registers in shift, because OpenSTA passes no edge
# through an ICG whose test enable is held at 1.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Estimate wires from the placement
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set stage [file rootname [file tail $::env(STAGE_DATABASE)]]

# Write the worst paths of each clock
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_${mode}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/${stage}_${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${mode}_electrical.txt

# Group the failing endpoints by register, without bit indices
sta::redirect_string_begin
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0
set endpoints [sta::redirect_string_end]
set groups [dict create]
foreach line [split $endpoints "\n"] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
    set register [regsub -all {\[[0-9]+\]} [regsub {(\$_[A-Z0-9_]+)?/[A-Z]+$} $endpoint {}] {[*]}]
    if {![dict exists $groups $register]} {
        dict set groups $register [list 0 $slack]
    }
    lassign [dict get $groups $register] count worst
    dict set groups $register [list [incr count] [expr {min($worst, $slack)}]]
}
set table [open $reports/${stage}_${mode}_endpoints.txt w]
puts $table [format "%-64s %6s %10s" register bits worst_ps]
foreach row [lsort -real -index 2 [lmap {register entry} $groups {concat [list $register] $entry}]] {
    puts $table [format "%-64s %6d %10.1f" {*}$row]
}
close $table

# Summarize the slack in ps
set summary [open $reports/${stage}_${mode}.txt w]
foreach line [list \
    "stage $stage, mode $mode, slow corner, placement parasitics" \
    [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "failing setup endpoints [sta::endpoint_violation_count max]" \
    "worst paths: $reports/${stage}_${mode}_setup.txt" \
    "failing registers: $reports/${stage}_${mode}_endpoints.txt"] {
    puts $line
    puts $summary $line
}
close $summary
