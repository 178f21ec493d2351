# Flow stage helpers

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)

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

# Open the previous stage's database
proc open_stage {name} {
    global build
    read_libraries
    read_db $build/$name.odb
    puts "opened $build/$name.odb"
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
