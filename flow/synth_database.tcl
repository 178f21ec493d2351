# Synthesized netlist

source flow/stage_setup.tcl
read_libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x64.lef

# Drop the signed keyword of module ports, which the netlist reader refuses
set source [open $::env(NETLIST)]
set text [regsub -all -line {^(\s*(input|output|wire))\s+signed\M} [read $source] {\1}]
close $source
set netlist [open $build/1_synth.v w]
puts -nonewline $netlist $text
close $netlist
read_verilog $build/1_synth.v
link_design blustery_tcn
puts "cells: [llength [get_cells -hierarchical *]]"

write_db $build/1_synth.odb
if {![info exists ::env(CELL_TABLE)]} {
    exit
}

# Count cells and area under each instance of the top level
set units [dict create]
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    set name [get_full_name $inst]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [lindex [split $name /] 0]}]
    set cell [get_lib_cells -of_objects $inst]
    if {![dict exists $units $unit]} {
        dict set units $unit {cells 0 area 0.0 srams 0}
    }
    dict with units $unit {
        incr cells
        if {[get_property $cell is_memory]} {
            incr srams
        } else {
            set area [expr {$area + [get_property $cell area]}]
        }
    }
}

# Write the table, largest first
set rows {}
dict for {unit entry} $units {
    lappend rows [list $unit [dict get $entry cells] [dict get $entry area] [dict get $entry srams]]
}
set table [open $::env(CELL_TABLE) w]
puts $table [format "%-24s %8s %14s %6s" unit cells cell_area_um2 srams]
set total_cells 0
set total_area 0.0
foreach row [lsort -integer -decreasing -index 1 $rows] {
    lassign $row unit cells area srams
    puts $table [format "%-24s %8d %14.1f %6d" $unit $cells $area $srams]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
puts $table [format "%-24s %8d %14.1f" total $total_cells $total_area]
close $table
puts "cells per unit: $::env(CELL_TABLE)"
