# Floorplan

source flow/stage_setup.tcl
open_stage 1_synth
set block [ord::get_db_block]

# Measure the synthesized cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core outline is fixed: 193.104 x 241.920 um, from 56% utilization at
# width to height 4:5 on the netlist of the RTL freeze
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "core %.3f x %.3f um, width to height %.3f, utilization %.2f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep a small margin to the die for the pins
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Lay the routing tracks
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
