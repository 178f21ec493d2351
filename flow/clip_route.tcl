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
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_control.clip_* $name] && ![string match u_control.u_clip_gate* $name]
            && ![string match clip_* $name]} continue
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

# Route, and while violations are left, destroy the wires of the nets that
# each violation names and of every net with a wire on M1 to M3 within a
# window around it, and route those again, for at most four rounds. The
# window grows by ECO_ROUTE_WINDOW each round, and the rounds end early when
# the third or fourth gains nothing. Rerouting only the nets that the
# violations name gave the same 145 violations back in run 024, since their
# fixed neighbours stayed. A window whose nets would take the rerouted nets
# past ECO_REROUTE_BUDGET (run 025: 0.5 um named 893 nets) gives way to the
# named nets alone. Each round ends after ECO_ROUTE_ITERATIONS iterations;
# the router ends a round by itself once its last passes gain nothing (run
# 025: 81 violations from the 3rd pass to the 5th).
set window_step [ord::microns_to_dbu $::env(ECO_ROUTE_WINDOW)]
set dbu [[$block getTech] getDbUnitsPerMicron]
set budget $::env(ECO_REROUTE_BUDGET)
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
    set window [expr {$round * $window_step}]
    set boxes {}
    set named [dict create]
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        lappend boxes [list [expr {round($x0 * $dbu) - $window}] [expr {round($y0 * $dbu) - $window}] \
            [expr {round($x1 * $dbu) + $window}] [expr {round($y1 * $dbu) + $window}]]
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
    set around [dict merge $named [nets_in_boxes [index_wires $block {M1 M2 M3}] $boxes]]
    set more 0
    dict for {name net} $around {
        if {![dict exists $freed $name] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr more
        }
    }
    if {$unrouted + [dict size $freed] + $more > $budget} {
        puts "round $round: the $more nets within [format %.2f [expr {double($window) / $dbu}]] um of\
            the violations would pass the budget of $budget rerouted nets, so only the named nets are freed"
        set around $named
    }
    set rerouted [destroy_wires $around]
    puts "round $round left $violations violations, so the wires of $rerouted nets named by them or within\
        [format %.2f [expr {double($window) / $dbu}]] um of them are routed again"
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
