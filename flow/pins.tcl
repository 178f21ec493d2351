# Pin placement

source flow/stage_setup.tcl
open_stage 2_2_macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Place an interface's pins in order along a share of the south edge
proc south_pins {names from to} {
    global core_x core_width
    set x1 [expr {$core_x + $from * $core_width}]
    set x2 [expr {$core_x + $to * $core_width}]
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x1 $x2] -pin_names $names
    set_io_pin_constraint -group -order -pin_names $names
}

# Expand a bus into its bits, lowest first
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# PCM input under the window buffer, west
south_pins [concat pcm_in_valid pcm_in_ready [bits pcm_in_data 16]] 0.04 0.26

# Core clock and reset
south_pins {rst_n clk} 0.28 0.32

# Register port and its clock beside the synchronizers, centre
south_pins [concat reg_clk reg_rst_n reg_req reg_write reg_ack \
    [bits reg_addr 16] [bits reg_wdata 32] [bits reg_rdata 32]] 0.34 0.70

# Hop signals and PCM output beside overlap-add, east
south_pins [concat hop_start hop_done pcm_out_valid pcm_out_ready [bits pcm_out_data 16]] 0.72 0.96

# Scan ports on the west edge below C0, interleaved by chain
foreach inst [$block getInsts] {
    if {[string match *u_mem_c0*u_macro [$inst getName]]} {
        set scan_top [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 2}]
    }
}
set scan_names {scan_mode scan_en}
for {set i 0} {$i < 24} {incr i} {
    lappend scan_names "scan_in\[$i\]" "scan_out\[$i\]"
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$core_y + 1}] $scan_top] -pin_names $scan_names
set_io_pin_constraint -group -order -pin_names $scan_names

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
