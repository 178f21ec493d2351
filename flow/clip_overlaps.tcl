# Release 1.0 wires over the ECO's new cells

source flow/route_setup.tcl
open_stage $::env(OVERLAP_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers

# Check the wires of the placed ECO database before its route
drt::check_drc -output_file $reports/clip_overlaps_drc.rpt -marker_name clip_overlaps
puts "markers: [[$block findMarkerCategory clip_overlaps] getMarkerCount]"

# Grid the boxes of the new cells in 5 um squares
set bin [ord::microns_to_dbu 5]
set boxes [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_control.clip_* $name] && ![string match u_control.u_clip_gate* $name]
            && ![string match clip_* $name]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            dict lappend boxes $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Name the release 1.0 nets of the markers that touch a new cell
set handle [open $reports/clip_overlaps_drc.rpt]
set text [read $handle]
close $handle
set nets [dict create]
set touching 0
set dbu [[$block getTech] getDbUnitsPerMicron]
foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] ax0 ay0 ax1 ay1
    set hit 0
    foreach key [list [expr {$ax0 / $bin}],[expr {$ay0 / $bin}] [expr {$ax1 / $bin}],[expr {$ay1 / $bin}]] {
        if {![dict exists $boxes $key]} continue
        foreach box [dict get $boxes $key] {
            lassign $box bx0 by0 bx1 by1
            if {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0} {
                set hit 1
            }
        }
    }
    if {!$hit} continue
    incr touching
    foreach source $sources {
        if {[regexp {^net:(\S+)$} $source -> net] && ![string match clip_* $net]} {
            dict set nets $net 1
        }
    }
}
set handle [open $reports/clip_overlaps_nets.txt w]
puts $handle [join [lsort [dict keys $nets]] \n]
close $handle
puts "figure clip_overlaps markers_on_new_cells $touching"
puts "figure clip_overlaps release_nets [dict size $nets]"
