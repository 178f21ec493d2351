# Clock tree and routing stage helpers

source flow/stage_setup.tcl

# Corner names and their Liberty suffixes
set corner_libraries {slow SS typical TT fast FF}
set sram_masters {fakeram7_256x256 fakeram_256x64}

# Row fill in every Vt flavour, since a gap takes the implant of its
# neighbours, with the widest decap cells first
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# A run-time copy of a register library in which the clock gates' arcs carry
# no 'when' or 'sdf_cond' condition. OpenSTA passes no rising edge through an
# ICG whose ENA or SE is held at 1, so with the original library the shift
# mode's case analysis (scan_en at 1) leaves every register behind a clock
# gate unclocked, and the flow would neither see nor repair the shift hold
# paths that sign-off times through the gates. The copy is written under the
# build folder on every call, so that it always follows this filter.
proc icg_timed_liberty {library} {
    global build
    set folder $build/liberty
    file mkdir $folder
    set copy $folder/[file tail $library]
    set in [open $library r]
    set out [open $copy.[pid] w]
    set inside 0
    set removed 0
    while {[gets $in line] >= 0} {
        if {[regexp {^  cell \((\S+)\)} $line -> cell]} {
            set inside [string match ICG* $cell]
        }
        if {$inside && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
            incr removed
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    if {$removed == 0} {
        file delete $copy.[pid]
        error "no clock gate condition found in $library"
    }
    file rename -force $copy.[pid] $copy
    return $copy
}

# Read the cells and SRAMs of each named corner, each under its own corner.
# The platform ships the fast SIMPLE library twice under two dates, so take
# the releases of 2021 and 2022 only. The SRAMs have a typical view only,
# which the SDC derates. The register libraries are read from their copies
# with unconditioned clock gate arcs (icg_timed_liberty).
proc read_corner_libraries {corners} {
    global platform corner_libraries
    source $platform/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        set suffix [dict get $corner_libraries $corner]
        foreach flavour {RVT LVT SLVT} {
            foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_${suffix}_nldm_2\[12\]*.lib*]] {
                if {[string match *_SEQ_* [file tail $library]]} {
                    set library [icg_timed_liberty $library]
                }
                read_liberty -corner $corner $library
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    }
}

# Open a stage's database with the slow and fast corners
proc open_corner_stage {name {corners {slow fast}}} {
    global build
    read_corner_libraries $corners
    read_db $build/$name.odb
    puts "opened $build/$name.odb with corners $corners"
}

# Read a mode's constraints on the built tree, with the clock wires on M5
proc read_tree_constraints {mode} {
    set ::clock_tree_built 1
    read_constraints $mode
    set_wire_rc -clock -layer M5
}

# Route signals on M2 to M7 and the clock from M4 up, M8 and M9 carry power
proc set_route_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock M4-$::env(MAX_ROUTING_LAYER)
}

# Keep the cells that the platform bars, scan flops and clock gates out of repair
proc set_repair_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
}

# Free the scan enable, so that shift paths along the chains get hold repair.
# Its setup at the core period is no path of either mode, and would only
# draw repair to the enable tree.
proc free_scan_controls {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# Find the SRAM instances
proc sram_instances {} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            lappend found $inst
        }
    }
    return $found
}

# Find the SRAM address, data and enable pins
proc sram_input_pins {} {
    set pins {}
    foreach inst [sram_instances] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
            if {![get_property $pin is_clock] && [get_net -quiet -of_objects $pin] ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Report setup and hold at each corner in ps, one line a figure
proc report_corner_slack {stage} {
    foreach corner [sta::scenes] {
        foreach {check side} {setup -max hold -min} {
            puts [format "figure %s %s %s_wns_ps %.1f" $stage $corner $check [sta::worst_slack $side -scene $corner]]
            puts [format "figure %s %s %s_tns_ps %.1f" $stage $corner $check [sta::total_negative_slack $side -scene $corner]]
        }
    }
    puts [format "figure %s setup_violations %d" $stage [sta::endpoint_violation_count max]]
    puts [format "figure %s hold_violations %d" $stage [sta::endpoint_violation_count min]]
}

# Find the place of a net's driver in microns
proc driver_location {net} {
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    error "net [get_full_name $net] has no driver"
}

# Delay shared SRAM input nets at their roots, one buffer a pass, until every
# SRAM pin on them has the hold margin. A net whose setup slack can't pay for
# another buffer is left to the general hold repair.
proc sram_root_hold {margin passes} {
    set cell BUFx2_ASAP7_75t_R
    set nets [dict create]
    foreach pin [sram_input_pins] {
        dict lappend nets [get_full_name [get_net -of_objects $pin]] $pin
    }
    set shared [dict filter $nets script {net pins} {expr {[llength $pins] > 1}}]
    puts "shared SRAM input nets: [dict size $shared] of [dict size $nets]"
    set inserted 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set failing {}
        set tight 0
        dict for {net pins} $shared {
            set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
            set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
            if {$hold >= $margin} continue
            if {$setup > 4 * ($margin - $hold) + 50} {
                lappend failing $net
            } else {
                incr tight
            }
        }
        puts "root hold pass $pass: [llength $failing] shared nets short of the $margin ps margin, $tight more without the setup slack for it"
        if {![llength $failing]} break
        foreach net $failing {
            set pins [dict get $shared $net]
            incr inserted
            insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins $pins \
                -location [driver_location [get_nets $net]] \
                -buffer_name sram_hold_$inserted -net_name sram_hold_net_$inserted
            dict unset shared $net
            dict set shared [get_full_name [get_net -of_objects [lindex $pins 0]]] $pins
        }
    }
    puts "root hold buffers on shared SRAM nets: $inserted"
}

# Count the buffers in front of the SRAM inputs and the worst hold there
proc report_sram_hold {stage} {
    set pins [sram_input_pins]
    set buffers [dict create]
    foreach pin $pins {
        set net [get_net -of_objects $pin]
        while {1} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {![llength $drivers]} break
            set inst [get_cells -of_objects [lindex $drivers 0]]
            if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} break
            dict set buffers [get_full_name $inst] 1
            set net [get_net -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
        }
    }
    set hold_buffers [llength [lsearch -all -regexp [dict keys $buffers] {^(sram_hold_|hold)}]]
    puts [format "figure %s sram_input_pins %d" $stage [llength $pins]]
    puts [format "figure %s sram_input_buffers %d" $stage [dict size $buffers]]
    puts [format "figure %s sram_hold_buffers %d" $stage $hold_buffers]
    foreach corner [sta::scenes] {
        set path [lindex [find_timing_paths -path_delay min -to $pins -scenes $corner] 0]
        puts [format "figure %s %s sram_hold_ps %.1f" $stage $corner [sta::time_sta_ui [$path slack]]]
    }
}

# Drop the clock tree's non-default rules before a repair route. The first
# route writes the pin stubs of clock nets with the default rule, and a later
# route would judge those stubs by the wider spacing and find violations
# against the rails that it cannot repair.
proc clear_clock_rules {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "non-default rules cleared on $cleared nets"
}
