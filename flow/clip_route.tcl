# Detailed routing of the clipping counter ECO

source flow/route_setup.tcl
open_stage $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_route_layers

# Wire shapes of a net as {layers x0 y0 x1 y1}, a via under both its layers
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$path_shape cget -layer] getName]]
            }
            lappend boxes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    rename $walker ""
    rename $path ""
    rename $path_shape ""
    return $boxes
}

# Index the wire shapes on the given layers of every routed signal net in
# 5 um squares
set bin [ord::microns_to_dbu 5]
proc index_wires {access_layers} {
    global block bin
    set index [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach box [wire_boxes $net] {
            lassign $box layers x0 y0 x1 y1
            set hit 0
            foreach layer $layers {
                if {$layer in $access_layers} {
                    set hit 1
                }
            }
            if {!$hit} continue
            for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
                for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
                    dict lappend index $x,$y [list $net $x0 $y0 $x1 $y1]
                }
            }
        }
    }
    return $index
}

# Routed nets with a wire on M1 to M3 within any of the boxes
proc nets_in_boxes {index boxes} {
    global bin
    set nets [dict create]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        for {set x [expr {$bx0 / $bin}]} {$x <= $bx1 / $bin} {incr x} {
            for {set y [expr {$by0 / $bin}]} {$y <= $by1 / $bin} {incr y} {
                if {![dict exists $index $x,$y]} continue
                foreach entry [dict get $index $x,$y] {
                    lassign $entry net x0 y0 x1 y1
                    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    return $nets
}

# Destroy the wires of the nets, and add them to the set of rerouted nets
set freed [dict create]
proc destroy_wires {nets} {
    global freed
    set destroyed 0
    dict for {name net} $nets {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set freed $name 1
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
# same track after every round. M1 to M3 would free 1,083 nets in run 025's trial
# placement, beyond the goal of 1,500 rerouted nets with the 523 nets of
# the change; M2 alone frees 525.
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
set over [nets_in_boxes [index_wires M2] $new_boxes]
puts "figure 7_3_clip_route nets_over_new_cells [destroy_wires $over]"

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
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 $slash-1]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
            }
            if {$inst eq "NULL"} {
                error "route attempt $attempt: no instance for pin $pin"
            }
            set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
            puts "route attempt $attempt: $pin has no access point, so net [$net getName] is routed again"
            dict set nets [$net getName] $net
        }
        destroy_wires $nets
    }
}

# Route, and while violations are left, destroy the wires of every net with
# a wire on M1 to M3 within a window around each violation, and route those
# again, for at most four rounds. The window grows by ECO_ROUTE_WINDOW each
# round, and the rounds end early when the third or fourth gains nothing.
# Rerouting only the nets that the violations name gave the same 145
# violations back in run 024, since their fixed neighbours stayed. Each round
# ends after ECO_ROUTE_ITERATIONS iterations, since the count that the router
# cannot lower by rerouting its own nets stops falling by the fifth (run 023:
# 240 from the 4th to the 35th iteration).
set window_step [ord::microns_to_dbu $::env(ECO_ROUTE_WINDOW)]
set dbu [[$block getTech] getDbUnitsPerMicron]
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
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
        lappend boxes [list [expr {round($x0 * $dbu) - $window}] [expr {round($y0 * $dbu) - $window}] \
            [expr {round($x1 * $dbu) + $window}] [expr {round($y1 * $dbu) + $window}]]
    }
    if {[llength $boxes] == 0} {
        error "read no violation box from $reports/7_3_clip_route_drc.rpt, with $violations violations left"
    }
    puts "round $round: [llength $boxes] violation boxes read for $violations markers"
    set rerouted [destroy_wires [nets_in_boxes [index_wires {M1 M2 M3}] $boxes]]
    puts "round $round left $violations violations, so the wires of the $rerouted nets within\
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
