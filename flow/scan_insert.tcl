# Scan flop insertion

source flow/stage_setup.tcl
source flow/scan_common.tcl
open_stage 2_5_power_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the four reset synchronizer flops as plain flops
set kept [reset_synchronizer_flops $block]
puts "reset synchronizer flops: [lmap inst $kept {$inst getName}]"
if {[llength $kept] != 4} {
    error "expected 4 reset synchronizer flops, found [llength $kept]"
}

# Swap every other DFFHQN for the SDFH of the same drive and Vt
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master] || $inst in $kept} continue
    set scan_master [$db findMaster [string map {DFFHQN SDFH} $master]]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to scan flops"
global_connect

save_stage 2_6_scan
