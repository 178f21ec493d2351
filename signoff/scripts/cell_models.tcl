# Simulation helpers and cell models

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Keep each level's results apart, release 1.1's under OWN_ROOT
set own [expr {[info exists ::env(OWN_ROOT)] ? $::env(OWN_ROOT) : "build/own"}]

# Print a verdict line and count the failures
set failures 0
proc verdict {name passed detail} {
    puts [format "%-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Stop on an input that is missing or a step that cannot run
proc abort {message} {
    puts "FAIL $message"
    exit 1
}

# Run a tool with a time-out, keeping its log, and stop when it fails
proc run_tool {log seconds args} {
    set tool [file tail [lindex [lsearch -all -inline -not -regexp $args {^(env|[A-Z_]+=.*)$}] 0]]
    puts "running $tool, log $log"
    if {[catch {exec timeout $seconds {*}$args > $log 2>@1} message]} {
        if {[file exists $log]} {
            puts [exec tail -n 15 $log]
        }
        abort "$tool did not finish: [lindex [split $message \n] 0]"
    }
}

# Write the Liberty functions of every Vt flavour as Verilog, once. Cells
# come from Liberty with no delay, so that every flop updates after all
# clock edges of a time step, however deep the clock tree.
proc liberty_models {folder} {
    global platform
    set models $folder/asap7_cells.v
    if {[file exists $models]} {
        return $models
    }
    file mkdir $folder
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_TT_nldm_2*.lib*]]
        if {[llength $found] != 5} {
            abort "expected 5 TT libraries of $flavour in $platform/lib/NLDM, found [llength $found]"
        }
        lappend libraries {*}$found
    }

    # Skip the clock gates, whose Liberty has no function for the latch
    set script ""
    foreach library $libraries {
        append script "read_liberty -ignore_miss_func $library; "
    }
    append script "write_verilog -noattr $models.tmp"
    run_tool $folder/yosys.log 600 yosys -q -p $script
    file rename -force $models.tmp $models
    return $models
}

# List the modules that a netlist instantiates
proc netlist_cells {netlist} {
    set cells [dict create]
    set handle [open $netlist]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
            dict incr cells $cell
        }
    }
    close $handle
    foreach keyword {module input output inout wire reg assign} {
        dict unset cells $keyword
    }
    return $cells
}

# Collect the model files of a netlist: Liberty functions, the project's
# macro and clock gate models, and empty physical cells.
proc netlist_models {netlist folder} {
    global platform
    set models [liberty_models $::own/cells]
    set defined [dict create]
    set handle [open $models]
    while {[gets $handle line] >= 0} {
        if {[regexp {^module\s+([A-Za-z0-9_]+)} $line -> name]} {
            dict set defined $name 1
        }
    }
    close $handle

    set files [list $models tb/macros/fakeram7_256x256.v tb/macros/fakeram_256x64.v]
    set extra $folder/extra_cells.v
    set handle [open $extra w]
    set gate_model [read [set source [open tb/unit/ICGx1_ASAP7_75t_R.v]]]
    close $source
    set missing {}
    dict for {cell count} [netlist_cells $netlist] {
        if {[dict exists $defined $cell] || [string match fakeram* $cell]} continue
        if {[regexp {^ICGx[0-9p]+_ASAP7_75t_(R|L|SL)$} $cell]} {
            puts $handle [string map [list ICGx1_ASAP7_75t_R $cell] $gate_model]
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            puts $handle "module $cell;\nendmodule\n"
        } elseif {![string match *_ASAP7_75t_* $cell]} {
            continue
        } else {
            lappend missing $cell
        }
    }
    close $handle
    if {[llength $missing]} {
        abort "no simulation model for [join $missing {, }]"
    }
    lappend files $extra
    return $files
}
