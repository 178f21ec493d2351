# Clipping counter patch cells

yosys -import
set platform $::env(PLATFORM_DIR)
set output $::env(PATCH_NETLIST)

# Read the patch with the register cells as black boxes
read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach group {INVBUF SIMPLE} {
    read_liberty -lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*] 0]
    read_liberty -lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_2*.lib*] 0]
}
read_verilog -defer eco/clip_patch.v
hierarchy -top clip_patch
synth -flatten -top clip_patch

# Map to cells as release 1.0's synthesis does, at the slow corner in all three Vt
set libraries {}
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries -liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] 0]
    }
}
set constraints [file rootname $output].constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$libraries \
    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4* \
    -constr $constraints -D 1000
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat
write_verilog -noattr -noexpr -nohex -nodec $output
