#!/usr/bin/env tclsh
# Hold buffers on the scan chains

# Run again inside OpenROAD on the database named on the command line
if {![namespace exists ::ord]} {
    set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
    set database [lindex $argv 0]
    if {$database eq "" || ![file exists $database]} {
        puts "FAIL missing input database '$database'"
        exit 1
    }
    set ::env(HOPS_DATABASE) [file join [pwd] $database]
    cd $root
    if {[catch {exec timeout 1800 openroad -no_init -no_splash -exit -threads 2 \
            signoff/scripts/scan_hops.tcl >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

source flow/scan_common.tcl
read_db $::env(HOPS_DATABASE)
set block [ord::get_db_block]
puts "read $::env(HOPS_DATABASE)"

# Name the driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find a flop's leaf buffer and its clock gate
proc clock_place {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf [driver_of $net]
    set gate none
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gate [$driver getName]
            break
        }
        set input [input_pin $driver]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return [list [expr {$leaf eq "NULL" ? "port" : [$leaf getName]}] $gate]
}

# Count the hold buffers of the whole block
set hold_buffers 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^(hold|sram_hold_)} [$inst getName]] && [is_buffer $inst]} {
        incr hold_buffers
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    puts "FAIL no scan flops in the database"
    exit 1
}

# Trace each scan input back to the element that drives it
set counts [dict create]
set total 0
set length 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        puts "FAIL [$inst getName] has no scan input"
        exit 1
    }
    set buffers 0
    set source NULL
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        if {![is_buffer $driver]} {
            set source $driver
            break
        }
        incr buffers
        set net [[input_pin $driver] getNet]
    }

    # Sort the hop by what its two ends share
    if {$source eq "NULL"} {
        set kind "from a scan input"
    } elseif {[string match DLL* [[$source getMaster] getName]]} {
        set kind "from a lockup latch"
    } elseif {![is_flop $source]} {
        puts "FAIL [$inst getName] is fed from [$source getName], not a flop, latch or port"
        exit 1
    } else {
        lassign [$inst getLocation] x y
        lassign [$source getLocation] source_x source_y
        incr length [expr {abs($x - $source_x) + abs($y - $source_y)}]
        lassign [clock_place $inst] leaf gate
        lassign [clock_place $source] source_leaf source_gate
        if {$leaf eq $source_leaf} {
            set kind "same leaf"
        } elseif {$gate eq $source_gate} {
            set kind "same gate, other leaf"
        } else {
            set kind "other gate"
        }
    }
    dict incr counts "$kind hops"
    dict incr counts "$kind buffers" $buffers
    incr total $buffers
}

# Report the hops and their buffers
puts [format "%-24s %8s %8s" "scan hop" "hops" "buffers"]
foreach kind {"same leaf" "same gate, other leaf" "other gate" "from a lockup latch" "from a scan input"} {
    if {![dict exists $counts "$kind hops"]} continue
    puts [format "%-24s %8d %8d" $kind [dict get $counts "$kind hops"] [dict get $counts "$kind buffers"]]
}
puts "figure scan_flops $scan_flops"
puts "figure scan_hold_buffers $total"
puts "figure hold_buffers $hold_buffers"
puts [format "figure scan_hop_length_um %.0f" [ord::dbu_to_microns $length]]
