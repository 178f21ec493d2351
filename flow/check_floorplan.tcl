# Floorplan and scan targets

source flow/stage_setup.tcl
read_db $::env(STAGE_DATABASE)
set block [ord::get_db_block]
set failures 0
puts "checking $::env(STAGE_DATABASE) against the floorplan and scan targets"

proc verdict {name passed detail} {
    puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Measure the utilization of the floorplan, synthesized cells and SRAMs over
# the core, which the grid rounding of the outline moves by under a point.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DATABASE)
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
set target $::env(CORE_UTILIZATION)
verdict "utilization" [expr {abs($utilization - $target) <= 1.0}] \
    [format "%.2f%% at the floorplan, target %s%% within 1 point" $utilization $target]

# Hold the core and the die to width to height 4:5
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict "outline" [expr {abs($ratio / $::env(CORE_ASPECT) - 1) <= 0.01
        && [microns [$core dx]] == [microns [$floorplan_core dx]]
        && [microns [$core dy]] == [microns [$floorplan_core dy]]}] \
    [format "core %.3f x %.3f um, width to height %.3f, target %s within 1%%" \
        $core_width $core_height $ratio $::env(CORE_ASPECT)]

# Find the SRAMs by master and name
set plan {
    W0 fakeram7_256x256 *u_weight_store*u_bank0*u_macro MY {west north}
    W1 fakeram7_256x256 *u_weight_store*u_bank1*u_macro MY {west}
    W2 fakeram7_256x256 *u_weight_store*u_bank2*u_macro R0 {east north}
    W3 fakeram7_256x256 *u_weight_store*u_bank3*u_macro R0 {east}
    W4 fakeram7_256x256 *u_weight_store*u_bank4*u_macro R0 {north}
    W5 fakeram7_256x256 *u_weight_store*u_bank5*u_macro MY {north}
    C0 fakeram_256x64 *u_mem_c0*u_macro MY {west}
    C1 fakeram_256x64 *u_mem_c1*u_macro R0 {east}
    C2 fakeram_256x64 *u_mem_c2*u_macro MY {}
    S fakeram_256x64 *u_mem_s*u_macro R0 {}
}
set macros [dict create]
foreach {name master pattern orientation edges} $plan {
    set found [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        verdict "sram $name" 0 "[llength $found] instances match $pattern"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $name $inst
    set box [$inst getBBox]
    set problems {}
    if {[$inst getOrient] ne $orientation} {
        lappend problems "orientation [$inst getOrient], planned $orientation"
    }
    # Allow one site of slack at an edge, for the site grid
    set slack [ord::microns_to_dbu 0.054]
    foreach edge $edges {
        set gap [dict get [dict create \
            west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            north [expr {[$core yMax] - [$box yMax]}]] $edge]
        if {$gap < 0 || $gap > $slack} {
            lappend problems "not flush to the $edge edge ([microns $gap] um)"
        }
    }
    verdict "sram $name" [expr {![llength $problems]}] \
        "[$inst getName] [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]])[expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# Keep placement blockages and cells out of each SRAM's halo
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set blockages [$block getBlockages]
dict for {name inst} $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
    set covered 0
    foreach blockage $blockages {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$keepout xMin] && [$area yMin] <= [$keepout yMin]
                && [$area xMax] >= [$keepout xMax] && [$area yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        if {[overlaps [$cell getBBox] $keepout]} {
            incr intruders
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            incr rows
        }
    }
    verdict "halo $name" [expr {$covered && !$intruders && !$rows}] \
        "blockage [expr {$covered ? "covers" : "misses"}] the $::env(MACRO_HALO) um halo, $intruders cells and $rows rows inside"
}

# Keep every row segment beside the SRAMs wide enough for its taps
set narrow 0
foreach row [$block getRows] {
    if {[microns [[$row getBBox] dx]] < $::env(ROW_MIN_WIDTH)} {
        incr narrow
    }
}
verdict "row width" [expr {!$narrow}] "$narrow rows narrower than $::env(ROW_MIN_WIDTH) um"

# Put functional ports on the south edge and scan ports on the west edge below C0
set wrong {}
set c0_bottom [expr {[dict exists $macros C0] ? [[[dict get $macros C0] getBBox] yMin] : 0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[string match scan_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] < $c0_bottom}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$ok} {
        lappend wrong $name
    }
}
verdict "pin sides" [expr {![llength $wrong]}] \
    "[llength $wrong] ports off their edge [lrange $wrong 0 9]"

# Keep signals on M1 to M7, and M8 and M9 for the supplies
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
}
set signal_layers [lsort [dict keys $layers]]
set supply_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set supply_pins {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
set top_signal [lindex [lsort -dictionary [concat $signal_layers $::env(MAX_ROUTING_LAYER)]] end]
verdict "signal layers" [expr {$top_signal eq "M7" && ![llength [lsearch -all -regexp $signal_layers {^M[89]$}]]}] \
    "pins and wires on [join $signal_layers { }], routing up to $::env(MAX_ROUTING_LAYER)"
verdict "supply layers" [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]
        && [lsort [dict keys $supply_pins]] eq "M9"}] \
    "straps on [lsort -dictionary [dict keys $supply_layers]], supply pins on [lsort [dict keys $supply_pins]]"

# Find the next scan element behind a net, through repair buffers
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                return [list latch $inst]
            } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Trace each scan chain from its input port to its output port
set chain_lengths {}
set chained 0
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length < 100000} {
        lassign [next_in_chain $net] kind element
        if {$kind eq "flop"} {
            incr length
            set net [[$element findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$element findITerm Q] getNet]
        } else {
            set end $element
            break
        }
    }
    if {$end ne "scan_out\[$k\]"} {
        verdict "scan chain $k" 0 "scan_in\[$k\] reaches '$end' after $length flops, not scan_out\[$k\]"
    }
    lappend chain_lengths $length
    incr chained $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
verdict "scan chains" [expr {[llength $chain_lengths] == $::env(SCAN_CHAINS) && $longest - $shortest <= 1
        && $chained == $scan_flops}] \
    "[llength $chain_lengths] chains of $shortest to $longest flops, $chained of $scan_flops scan flops chained"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
