# Detailed routing of the clipping counter ECO

source flow/route_setup.tcl
open_stage $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers

# Destroy the wires of the release 1.0 nets that the check of the placed
# database (flow/clip_overlaps.tcl) found over the new cells. The router
# keeps a net that has wires as it is, so without this their violations stay
# through every iteration (run 023: 240 left, 187 of them against release 1.0
# wires over new cells).
proc destroy_wires {names} {
    global block
    set destroyed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {} \[ \\[ \] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "net $name is not in the database"
        }
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}
set handle [open $::env(OVERLAP_NETS)]
set overlap_nets [split [string trim [read $handle]] \n]
close $handle
puts "figure 7_3_clip_route overlap_nets_rerouted [destroy_wires $overlap_nets]"

# Route the nets without wires on their global routes. When the router finds
# a pin without an access point on a net that kept its wires, destroy that
# net's wires too and route again: the incremental router computes access
# points only for the pins of rerouted nets, yet may rip up a neighbour.
proc route_attempts {} {
    global block reports
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/7_3_clip_route_drc.rpt \
            -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
            error "route attempt $attempt stopped: $message"
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
        }
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        puts "route attempt $attempt: $pin has no access point, so net [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Route, and while violations are left, destroy the wires of the nets that
# they name and route those again, for at most four rounds. Each round ends
# after ECO_ROUTE_ITERATIONS iterations, since the count that the router
# cannot lower by rerouting its own nets stops falling by the fifth (run 023:
# 240 from the 4th to the 35th iteration).
for {set round 1} {1} {incr round} {
    route_attempts
    set markers [$block findMarkerCategory DRC]
    set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    puts "figure 7_3_clip_route round_${round}_violations $violations"
    if {$violations == 0 || $round >= 4} break
    if {$round > 1 && $violations >= $previous} {
        puts "round $round left no fewer violations than round [expr {$round - 1}], so rerouting ends"
        break
    }
    set previous $violations
    set handle [open $reports/7_3_clip_route_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set rerouted [destroy_wires [lmap name $names {string range $name 4 end}]]
    puts "round $round left $violations violations, so the wires of their $rerouted nets are routed again"
}
puts "figure 7_3_clip_route router_violations $violations"

# Keep the routed database for diagnosis before any stop
save_stage 7_3_clip_route_checked
if {![design_is_routed -verbose]} {
    error "the ECO route left unrouted nets"
}
if {$violations > 0} {
    error "the ECO route left $violations violations, see $reports/7_3_clip_route_drc.rpt"
}

# Fill the rows again, the widest decap cells first
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 7_3_clip_route
