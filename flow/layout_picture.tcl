# Layout picture of a stage

source flow/stage_setup.tcl
open_stage [file rootname [file tail $::env(STAGE_DATABASE)]]

# Show cells, macros and the power grid above the core
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Colour the registers of the units named in PICTURE_UNITS, one group each
set units $::env(PICTURE_UNITS)
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set group [lsearch -exact $units [lindex [split $name .] 0]]
    if {$group >= 0 && ![[$inst getMaster] isBlock]} {
        gui::highlight_inst $name $group
    }
}
puts "registers by highlight group: $units"

# Mark the cells whose names match PICTURE_MARK, such as those an ECO added,
# in the group after the units, with the wires hidden so that they show
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        foreach pattern $::env(PICTURE_MARK) {
            if {[string match $pattern [string map {\\ {}} $name]]} {
                gui::highlight_inst $name [llength $units]
                incr marked
                break
            }
        }
    }
    puts "marked $marked cells matching $::env(PICTURE_MARK)"
}

# Save the die area alone
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)
puts "saved $::env(PICTURE)"
