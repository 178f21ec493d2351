# Flow stage helpers

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# Read the slow-corner Liberty of each Vt flavour and of the SRAMs
proc read_libraries {} {
    global platform
    source $platform/liberty_suppressions.tcl
    foreach flavour {RVT LVT SLVT} {
        foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Open the previous stage's database, by stage name or path
proc open_stage {name} {
    global build
    set path [expr {[string match *.odb $name] ? $name : "$build/$name.odb"}]
    read_libraries
    read_db $path
    puts "opened $path"

    # Bar the cells that synthesis bars, and keep repair off clock gates and scan flops
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
}

# Read a mode's constraints and the platform's wire parasitics
proc read_constraints {mode} {
    global platform
    read_sdc flow/blustery_tcn_$mode.sdc
    source $platform/setRC.tcl
}

# Save this stage's database
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "saved $build/$name.odb"
}
