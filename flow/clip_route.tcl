# Detailed routing of the clipping counter ECO

source flow/route_setup.tcl
source flow/eco_wires.tcl
open_stage $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers

# Destroy the wires of the nets, and add those of release 1.0 to the set of
# rerouted nets
set freed [dict create]
proc destroy_wires {nets} {
    global freed change_nets
    set destroyed 0
    dict for {name net} $nets {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            if {![dict exists $change_nets $name]} {
                dict set freed $name 1
            }
            incr destroyed
        }
    }
    return $destroyed
}

# Before the route, free every release 1.0 net with a wire on M2, the layer
# of the cells' pin access, over a new cell or its padding. The router keeps
# a net that has wires as it is, so such a wire stays on the new cell's pin
# tracks: run 024 freed only the nets whose wires touched a shape of a new
# cell (eco-overlaps), and a release 1.0 M2 wire through the output pin of
# the new clip_327_, which touches no shape of that cell, came back on the
# same track after every round. Stage 7_1 places the new cells off such
# wires where it can (place_off_m2), so that few nets are left to free here.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pad [expr {$::env(ECO_PAD_SITES) * $site_width}]
set new_boxes {}
set new_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_control.clip_* $name] && ![string match u_control.u_clip_gate* $name]
            && ![string match clip_* $name]} continue
    lappend new_cells $inst
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]]
}
puts "figure 7_3_clip_route new_cells [llength $new_boxes]"
set change_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set change_nets [$net getName] 1
    }
}
set unrouted [dict size $change_nets]
puts "figure 7_3_clip_route nets_of_the_change $unrouted"
set over [nets_in_boxes [index_wires $block M2] $new_boxes]
puts "figure 7_3_clip_route nets_over_new_cells [destroy_wires $over]"

# The net on a pin named as the router names it, instance/pin
proc pin_net {pin} {
    global block
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
    }
    if {$inst eq "NULL"} {
        error "no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $pin has no net"
    }
    return [$iterm getNet]
}

# Free too the nets of the release 1.0 pins that the router found without an
# access point (DRT-1231) in the first round of every ECO route so far, after
# its second pass: u_overlap_add.overlap[3][10]/SI in runs 023 to 026, and
# u_overlap_add.overlap[7][19]/SE in run 026. The router computes access
# points only for the pins of nets that it routes, so such a pin stops the
# round when a repair pass rips up its net, and the restart cost 45 to 50
# minutes on run 025's and 026's host.
set access_pins {
    {u_overlap_add.overlap\[3\]\[10\]$_DFF_P_/SI}
    {u_overlap_add.overlap\[7\]\[19\]$_DFF_P_/SE}
}
set access_nets [dict create]
foreach pin $access_pins {
    set net [pin_net $pin]
    dict set access_nets [$net getName] $net
}
puts "figure 7_3_clip_route nets_of_access_pins [destroy_wires $access_nets]"

# Route the nets without wires on their global routes. When the router finds
# pins without an access point on nets that kept their wires, destroy those
# nets' wires too and route again: the incremental router computes access
# points only for the pins of rerouted nets, yet may rip up a neighbour. One
# error can name several pins (run 024: two).
proc route_attempts {} {
    global block reports
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $reports/7_3_clip_route_drc.rpt \
            -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $output]]
        if {$attempt >= 4 || $pins eq {}} {
            error "route attempt $attempt stopped: $message"
        }
        set nets [dict create]
        foreach words $pins {
            set pin [lindex [split $words] 1]
            set net [pin_net $pin]
            puts "route attempt $attempt: $pin has no access point, so net [$net getName] is routed again"
            dict set nets [$net getName] $net
        }
        destroy_wires $nets
    }
}

# Route, and while violations are left, move every new cell within
# ECO_NUDGE_REACH of a violation to its best other free spot (place_off_m2,
# at most ECO_NUDGE_ROWS rows and ECO_NUDGE_UM um away), destroy the wires
# of its nets and of the nets that the violations name, and route those
# again, for at most four rounds; the third or fourth round ends the
# rerouting when it gains nothing. In run 026 rerouting the 45 named nets
# alone gave the same 64 violations back twice, line for line: eight lay
# between two pins of one new cell, a conflict of the access points that
# the router chose for that cell at that spot. Moving the 21 new cells
# within 0.5 um of those violations (20 moved, 9 of them by one site) and
# rerouting their nets with the named ones routed clean in one call (trial
# on run 026's routed database, runs/026). The window of release 1.0 wires
# around each violation that this stage freed before was always past the
# goal of rerouted nets (575 nets around run 026's 64 violations). Each
# round ends after ECO_ROUTE_ITERATIONS iterations; the router ends a round
# by itself once its last passes gain nothing.
set dbu [[$block getTech] getDbUnitsPerMicron]
set reach [ord::microns_to_dbu $::env(ECO_NUDGE_REACH)]
for {set round 1} {1} {incr round} {
    route_attempts
    set markers [$block findMarkerCategory DRC]
    set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    puts "figure 7_3_clip_route round_${round}_violations $violations"
    puts "figure 7_3_clip_route round_${round}_nets_freed [dict size $freed]"
    if {$violations == 0 || $round >= 4} break
    if {$round > 2 && $violations >= $previous} {
        puts "round $round left no fewer violations than round [expr {$round - 1}], so rerouting ends"
        break
    }
    set previous $violations
    set handle [open $reports/7_3_clip_route_drc.rpt]
    set text [read $handle]
    close $handle
    set boxes {}
    set named [dict create]
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        foreach source [split [string trim $sources]] {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [regsub -all {(?:\\)?([][])} $name {\\\1}]]
            }
            if {$net eq "NULL"} {
                error "round $round: no net $name, named by a violation"
            }
            dict set named [$net getName] $net
        }
    }
    if {[llength $boxes] != $violations} {
        error "read [llength $boxes] violations from $reports/7_3_clip_route_drc.rpt, for $violations markers"
    }

    # The new cells within reach of a violation, and their nets
    set near [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        foreach violation $boxes {
            lassign $violation vx0 vy0 vx1 vy1
            if {[$box xMin] - $vx1 <= $reach && $vx0 - [$box xMax] <= $reach
                    && [$box yMin] - $vy1 <= $reach && $vy0 - [$box yMax] <= $reach} {
                dict set near [$inst getName] $inst
                break
            }
        }
    }
    set cell_nets [dict create]
    dict for {name inst} $near {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set cell_nets [$net getName] $net
            }
        }
    }

    # Move them, and route their nets and the named nets on new global routes
    global_route -start_incremental
    lassign [place_off_m2 $block [dict values $near] [index_wires $block M2 $cell_nets] \
        $::env(ECO_PAD_SITES) $::env(ECO_NUDGE_ROWS) $::env(ECO_NUDGE_UM) 1] moved
    if {[catch {check_placement -verbose} message]} {
        save_stage 7_3_clip_route_spots
        error "round $round: the new cells' other spots are not legal: $message"
    }
    set rerouted [destroy_wires [dict merge $cell_nets $named]]
    global_route -end_incremental
    puts "figure 7_3_clip_route round_${round}_cells_moved $moved"
    puts "round $round left $violations violations, so $moved of the [dict size $near] new cells within\
        $::env(ECO_NUDGE_REACH) um of them moved, and the wires of $rerouted nets, theirs and those that the\
        violations name, are routed again"
}
puts "figure 7_3_clip_route router_violations $violations"
puts "figure 7_3_clip_route release_nets_freed [dict size $freed]"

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
