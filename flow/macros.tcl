# Macro placement

source flow/stage_setup.tcl
open_stage 2_1_floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Find exactly one SRAM of a master by its instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Weight banks and caches
set weight fakeram7_256x256
set cache fakeram_256x64
set macros [dict create \
    W0 [find_macro $weight *u_weight_store*u_bank0*u_macro] \
    W1 [find_macro $weight *u_weight_store*u_bank1*u_macro] \
    W2 [find_macro $weight *u_weight_store*u_bank2*u_macro] \
    W3 [find_macro $weight *u_weight_store*u_bank3*u_macro] \
    W4 [find_macro $weight *u_weight_store*u_bank4*u_macro] \
    W5 [find_macro $weight *u_weight_store*u_bank5*u_macro] \
    C0 [find_macro $cache *u_mem_c0*u_macro] \
    C1 [find_macro $cache *u_mem_c1*u_macro] \
    C2 [find_macro $cache *u_mem_c2*u_macro] \
    S [find_macro $cache *u_mem_s*u_macro]]
set weight_width [ord::dbu_to_microns [[[dict get $macros W0] getMaster] getWidth]]
set weight_height [ord::dbu_to_microns [[[dict get $macros W0] getMaster] getHeight]]
set cache_width [ord::dbu_to_microns [[[dict get $macros C0] getMaster] getWidth]]
set cache_height [ord::dbu_to_microns [[[dict get $macros C0] getMaster] getHeight]]

# Split the north edge into four banks and channels A and B
set channel [expr {($core_width - 4 * $weight_width) / 2}]
set gap $::env(SRAM_CENTRE_GAP)
set top [expr {$core_height - $weight_height}]

# Leave a gap under W0 and W2, whose lowest read-data pins would otherwise sit
# within M4 spacing of W1 and W3 below them
set middle [expr {$top - $weight_height - $::env(SRAM_STACK_GAP)}]
set low [expr {$middle - $cache_height}]
set east [expr {$core_width - $weight_width}]
puts [format "channels A and B %.2f um wide, centre gap %.2f um" $channel $gap]
if {$channel < 20 || $low < 20} {
    error "core of $core_width x $core_height um is too small for the SRAM plan"
}

# Place each SRAM by its lower-left corner in the core
set plan [list \
    W0 0 $top MY \
    W4 [expr {$weight_width + $channel}] $top R0 \
    W5 [expr {2 * $weight_width + $channel}] $top MY \
    W2 $east $top R0 \
    W1 0 $middle MY \
    W3 $east $middle R0 \
    C0 0 $low MY \
    C1 [expr {$core_width - $cache_width}] $low R0 \
    C2 [expr {($core_width - $gap) / 2 - $cache_width}] $low MY \
    S [expr {($core_width + $gap) / 2}] $low R0]
foreach {name x y orientation} $plan {
    set inst [dict get $macros $name]
    set x [expr {$core_x + $x}]
    set y [expr {$core_y + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    puts [format "%-2s %-40s %s at (%.3f, %.3f)" $name [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Keep cells out of each SRAM's halo
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
dict for {name inst} $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    $inst setHalo $halo $halo $halo $halo 0
}

# Cut rows under the SRAMs and drop the slivers that would get no tap
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
    -row_min_width $::env(ROW_MIN_WIDTH)

save_stage 2_2_macros
