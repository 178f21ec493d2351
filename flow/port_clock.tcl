# Clock arrival at the port registers, for the ECO stage
#
# Sign-off holds every register on a port path within 50 ps (5% of the
# period) of its clock's mean arrival over all registers, at every corner.
# The tree builder balances all sinks of a tree together, and a port register
# on a late or early leaf can fall outside that window (run 013: one register
# 56.9 ps after the mean at SS). These procedures find such registers, with
# the latencies that the SDC's clock arrival helper measures, and hang each on
# another leaf of the same gated branch whose arrival is nearer the mean.

# Registers that capture from an input port other than a clock, or launch to
# an output port, as functional mode finds them with the scan enable held at
# 0, by database instance name. Clock gates are not counted.
proc port_registers {} {
    set found [dict create]
    set_case_analysis 0 [get_ports scan_en]
    foreach {side option ports} [list endpoint -from [all_inputs -no_clocks] startpoint -to [all_outputs]] {
        foreach path_end [find_timing_paths $option $ports -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -path_delay max] {
            set pin [get_property $path_end $side]
            if {[get_property $pin is_port]} continue
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                dict set found [$inst getName] 1
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {[dict size $found] == 0} {
        error "no register on a port path"
    }
    return [dict keys $found]
}

# The clock net's driving pin, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The branch a clock net belongs to: the first cell above it that is not a
# clock buffer (a clock gate, or the port's root), found through buffers
proc clock_branch {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock latency of a pin in ps at the slow corner, midway between early
# and late as the SDC's helper measures it
proc slow_latency {corners} {
    return [expr {[dict get $corners slow] * 1e12}]
}

# Find the port registers of a clock whose clock arrives more than reach ps
# from the clock's mean at the slow corner, and with apply set, hang each on
# the leaf of its branch within 40 um whose estimated arrival is nearest the
# mean, when that is within the reach. Returns the registers outside it.
proc balance_port_registers {clock reach {apply 1}} {
    set ports [port_registers]
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means slow]} {
        error "no slow-corner clock arrival for $clock"
    }
    set mean [expr {[dict get $means slow] * 1e12}]

    # Leaves: clock nets driven by a clock buffer, with the buffer's arrival
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found x y
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lappend leaves [list $net [clock_branch $net] $x $y $arrival]
    }

    set outside 0
    set counted 0
    dict for {pin corners} $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst getName] ni $ports} continue
        incr counted
        set latency [slow_latency $corners]
        if {abs($latency - $mean) <= $reach} continue
        incr outside
        set iterm [$inst findITerm [get_name [$pin port]]]
        set net [$iterm getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts [format "port register %s at %+.1f ps has no leaf buffer" [$inst getName] [expr {$latency - $mean}]]
            continue
        }
        # Carry the register's offset from its leaf buffer's late arrival over to the new leaf
        set branch [clock_branch $net]
        set offset [expr {$latency - [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]}]
        lassign [$iterm getAvgXY] found x0 y0
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_net leaf_branch x y leaf_arrival
            if {$leaf_branch ne $branch || $leaf_net eq $net} continue
            if {[ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]] > 40} continue
            set estimate [expr {$leaf_arrival + $offset}]
            if {$best eq "" || abs($estimate - $mean) < abs($best_estimate - $mean)} {
                set best $leaf_net
                set best_estimate $estimate
            }
        }
        if {$best eq "" || abs($best_estimate - $mean) > $reach} {
            puts [format "port register %s at %+.1f ps: no leaf of branch %s within 40 um comes within %s ps" \
                [$inst getName] [expr {$latency - $mean}] $branch $reach]
            continue
        }
        puts [format "port register %s at %+.1f ps from %s: to %s, estimated %+.1f ps" \
            [$inst getName] [expr {$latency - $mean}] [$net getName] [$best getName] [expr {$best_estimate - $mean}]]
        if {$apply} {
            $iterm disconnect
            $iterm connect $best
        }
    }
    puts [format "%s: %d port registers, mean clock arrival %.1f ps at the slow corner, %d more than %s ps from it" \
        $clock $counted $mean $outside $reach]

    # Remove the clock buffers that the moves left without a load, because the
    # router finds no guide for a net with a driver alone (run 019: the 16
    # out_data registers left both leaves of their gate, and DRT-0222 stopped
    # the ECO's route)
    if {$apply} {
        foreach leaf $leaves {
            set leaf_net [lindex $leaf 0]
            if {[llength [$leaf_net getITerms]] > 1 || [llength [$leaf_net getBTerms]] > 0} continue
            set buffer [[net_driver $leaf_net] getInst]
            puts "clock buffer [$buffer getName] left without a load: removed"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $leaf_net
        }
    }
    return $outside
}
