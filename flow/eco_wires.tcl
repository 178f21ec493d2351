# Wire queries and new-cell spot choice shared by the release 1.1 ECO stages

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

# Side of the squares of a wire index
proc wire_bin {} {
    return [ord::microns_to_dbu 5]
}

# Index the wire shapes on the given layers of every routed signal net that
# is not in the dict 'skip', in squares of wire_bin
proc index_wires {block access_layers {skip {}}} {
    set bin [wire_bin]
    set index [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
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

# Routed nets of the index with a shape within any of the boxes
proc nets_in_boxes {index boxes} {
    set bin [wire_bin]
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

# Move each new cell, within reach_rows rows and reach_um um of its legal
# spot, to the free spot whose footprint, widened by pad_sites sites on each
# side, crosses the fewest M2 wires of the nets in the index (weighted as
# below), the nearest first among equals. The M2 wires over a new cell lie on the tracks of its
# pins' access, and the router keeps such a wire where it is: every one of
# them costs a release 1.0 net that must be routed again. The spot keeps the
# padding of the legalizer: pad_sites free sites between a new cell and any
# other cell, twice that between two new cells. With must_move, each cell
# leaves its spot for the best other one. Returns the count of the new cells
# moved and the M2 wire crossings before and after.
proc place_off_m2 {block cells m2_index pad_sites reach_rows reach_um {must_move 0}} {
    set bin [wire_bin]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x_origin 1e18
    set x_end 0
    foreach row $rows {
        set box [$row getBBox]
        set x_origin [expr {min($x_origin, [$box xMin])}]
        set x_end [expr {max($x_end, [$box xMax])}]
    }
    set x_origin [expr {int($x_origin)}]
    set columns [expr {($x_end - $x_origin) / $site_width}]
    set reach [expr {[ord::microns_to_dbu $reach_um] / $site_width}]
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }

    # The row levels that the search can reach, with their rows
    set levels [dict create]
    foreach inst $cells {
        set y [lindex [$inst getLocation] 1]
        for {set step -$reach_rows} {$step <= $reach_rows} {incr step} {
            dict set levels [expr {$y + $step * $row_height}] {}
        }
    }
    foreach row $rows {
        set y [lindex [$row getOrigin] 1]
        if {[dict exists $levels $y]} {
            dict lappend levels $y $row
        }
    }

    # Occupancy of each level by column: the count of cells (a new one with
    # its padding) and hard blockages over it, and 1 outside the rows. A new
    # cell's padding may cover a release 1.0 cell where the legalizer put it.
    set taken [dict create]
    set orient [dict create]
    dict for {y level_rows} $levels {
        set line [lrepeat $columns 1]
        foreach row $level_rows {
            set box [$row getBBox]
            set first [expr {([$box xMin] - $x_origin) / $site_width}]
            for {set column $first} {$column < $first + [$row getSiteCount]} {incr column} {
                lset line $column 0
            }
            dict set orient $y [$row getOrient]
        }
        dict set taken $y $line
    }
    # Adds value to the count of the cells over each column from x0 to x1
    proc mark_columns {taken_name y x0 x1 value} {
        upvar 1 taken taken x_origin x_origin site_width site_width columns columns
        if {![dict exists $taken $y]} return
        # Take the line out of the dict first, so that lset changes it in place
        set line [dict get $taken $y]
        dict set taken $y {}
        set first [expr {max(0, ($x0 - $x_origin) / $site_width)}]
        set last [expr {min($columns, ($x1 - $x_origin + $site_width - 1) / $site_width)}]
        for {set column $first} {$column < $last} {incr column} {
            lset line $column [expr {[lindex $line $column] + $value}]
        }
        dict set taken $y $line
    }
    set pad [expr {$pad_sites * $site_width}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set widen [expr {[dict exists $new [$inst getName]] ? $pad : 0}]
        for {set y [expr {[$box yMin]}]} {$y < [$box yMax]} {incr y $row_height} {
            mark_columns taken $y [expr {[$box xMin] - $widen}] [expr {[$box xMax] + $widen}] 1
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        dict for {y line} $taken {
            if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
                mark_columns taken $y [$box xMin] [$box xMax] 1
            }
        }
    }

    # M2 wire crossings of each level by column. A net of more than 20 pins
    # counts ten times: such nets (scan enables, broadcast operands) run
    # across the block, and routed again they cross many others (run 025's
    # trial: four violations left on scan enable nets of 70 pins).
    set weights [dict create]
    set crossings [dict create]
    dict for {y line} $taken {
        set counts [lrepeat $columns 0]
        set y_bin [expr {$y / $bin}]
        set seen [dict create]
        foreach by [lsort -unique [list $y_bin [expr {($y + $row_height) / $bin}]]] {
            for {set bx 0} {$bx <= ($x_origin + $columns * $site_width) / $bin} {incr bx} {
                if {![dict exists $m2_index $bx,$by]} continue
                foreach entry [dict get $m2_index $bx,$by] {
                    lassign $entry net x0 y0 x1 y1
                    if {$y1 <= $y || $y0 >= $y + $row_height} continue
                    set key [list $net $x0 $y0 $x1 $y1]
                    if {[dict exists $seen $key]} continue
                    dict set seen $key 1
                    set name [$net getName]
                    if {![dict exists $weights $name]} {
                        dict set weights $name [expr {[llength [$net getITerms]] > 20 ? 10 : 1}]
                    }
                    set weight [dict get $weights $name]
                    set first [expr {max(0, ($x0 - $x_origin) / $site_width)}]
                    set last [expr {min($columns - 1, ($x1 - $x_origin) / $site_width)}]
                    for {set column $first} {$column <= $last} {incr column} {
                        lset counts $column [expr {[lindex $counts $column] + $weight}]
                    }
                }
            }
        }
        dict set crossings $y $counts
    }

    # Sum of a level's values over columns first to last - 1
    proc window_sum {line first last} {
        set sum 0
        foreach value [lrange $line $first [expr {$last - 1}]] {
            incr sum $value
        }
        return $sum
    }

    set moved 0
    set before 0
    set after 0
    foreach inst $cells {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        set width [expr {([$box xMax] - [$box xMin] + $site_width - 1) / $site_width}]
        set column [expr {($x - $x_origin) / $site_width}]
        set here [window_sum [dict get $crossings $y] [expr {$column - $pad_sites}] [expr {$column + $width + $pad_sites}]]
        incr before $here
        # Take the cell's own padded footprint out while it looks for a spot
        mark_columns taken $y [expr {$x - $pad}] [expr {[$box xMax] + $pad}] -1
        set best [expr {$must_move ? [list 1e18 1e18 $column $y] : [list $here 0 $column $y]}]
        for {set step -$reach_rows} {$step <= $reach_rows} {incr step} {
            set level [expr {$y + $step * $row_height}]
            if {![dict exists $taken $level]} continue
            set line [dict get $taken $level]
            set counts [dict get $crossings $level]
            for {set candidate [expr {max($pad_sites, $column - $reach)}]} \
                    {$candidate <= min($columns - $width - $pad_sites, $column + $reach)} {incr candidate} {
                # A spot needs its padded footprint free, and 2 x pad_sites
                # more towards other new cells, which are marked padded
                if {[window_sum $line [expr {$candidate - $pad_sites}] [expr {$candidate + $width + $pad_sites}]] > 0} continue
                if {$must_move && $candidate == $column && $level == $y} continue
                set cost [window_sum $counts [expr {$candidate - $pad_sites}] [expr {$candidate + $width + $pad_sites}]]
                set distance [expr {abs($candidate - $column) * $site_width + abs($level - $y)}]
                if {$cost < [lindex $best 0] || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
                    set best [list $cost $distance $candidate $level]
                }
            }
        }
        lassign $best cost distance candidate level
        if {$cost >= 1e18} {
            set cost $here
        }
        incr after $cost
        if {$candidate != $column || $level != $y} {
            $inst setOrient [dict get $orient $level]
            $inst setLocation [expr {$x_origin + $candidate * $site_width}] $level
            puts [format "spot: %s from %.3f %.3f to %.3f %.3f, M2 crossings %d to %d" [$inst getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
                $here $cost]
            incr moved
        }
        set box [$inst getBBox]
        mark_columns taken $level [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] 1
    }
    rename mark_columns ""
    rename window_sum ""
    return [list $moved $before $after]
}
