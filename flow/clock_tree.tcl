# Clock tree helpers of the clock tree and ECO stages

# Registers of the other clock that exchange paths with registers of the
# clock: those that capture from it, those that launch into it, or both
proc clock_partners {clock other {which both}} {
    set names {}
    foreach {from to side role} [list $clock $other endpoint capture $other $clock startpoint launch] {
        if {$which ne "both" && $which ne $role} continue
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
            lappend names [get_full_name [get_cells -of_objects [get_property $path_end $side]]]
        }
    }
    return [lsort -unique $names]
}

# The mean clock arrival at a list of registers
proc mean_register_arrival {names} {
    set arrivals {}
    foreach name $names {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no clock pins on $names"
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $arrivals]}]
}

# Delay a clock port's tree at its root by a chain of clock buffers between
# the port and its loads, placed along the way from the port to the first load
proc build_root_delay {port stages} {
    global block
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads [$net getITerms]
    lassign [$bterm getFirstPinLocation] found x0 y0
    lassign [[lindex $loads 0] getAvgXY] found x1 y1
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set k 1} {$k <= $stages} {incr k} {
        set buffer [odb::dbInst_create $block $master ${port}_root_delay_$k]
        $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $k / ($stages + 1))}] \
            [expr {round($y0 + ($y1 - $y0) * $k / ($stages + 1))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${port}_root_delay_$k]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}
proc remove_root_delay {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set last [$block findNet ${port}_root_delay_1]
    if {$last eq "NULL"} return
    for {set k 1} {[set next [$block findNet ${port}_root_delay_[expr {$k + 1}]]] ne "NULL"} {incr k} {
        set last $next
    }
    set loads [$last getITerms]
    set loads [lmap iterm $loads {expr {[[$iterm getInst] getName] eq "${port}_root_delay_$k" ? [continue] : $iterm}}]
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set k 1} {[set buffer [$block findInst ${port}_root_delay_$k]] ne "NULL"} {incr k} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy [$block findNet ${port}_root_delay_$k]
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# Move each leaf buffer of the clock tree that sits far from its registers to
# their centre. The tree builder can leave a leaf buffer of a gated tree tens
# of microns from its cluster, and the long leaf wire then blunts the clock
# edge at every register on it; the long wire moves in front of the buffer.
# The tree builder's dummy loads (clkload*) on the leaf follow the buffer to
# the same centre, since one left behind keeps the long wire and its slow
# edge (run 014: one clock pin at 61.7 ps at TT on a dummy load left 60 um
# away).
proc centre_leaf_buffers {reach {apply 1}} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set registers {}
        set dummies {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] isSequential]
                    && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend registers $iterm
            } elseif {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength $registers] < 3} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $registers]}]
        set centre_y [expr {$sum_y / [llength $registers]}]
        lassign [$driver getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
        if {$distance <= $reach} continue
        incr moved
        if {!$apply} continue
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
        foreach dummy $dummies {
            $dummy setLocation $centre_x $centre_y
            $dummy setPlacementStatus PLACED
        }
        puts [format "leaf buffer %s moved %.1f um to the centre of its %d registers, with %d dummy loads" \
            [$inst getName] $distance [llength $registers] [llength $dummies]]
    }
    return $moved
}
