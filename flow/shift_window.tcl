# Shift-mode hold window between the clk and reg_clk trees, for the ECO
#
# Run by the ECO stage in a session of its own for each corner, with one
# corner loaded as sign-off times it. It reads the database and parasitics
# named by WINDOW_DATABASE and WINDOW_SPEF in shift mode, and writes to
# WINDOW_OUTPUT one line:
#
#   window CORNER INTO OUT STAGE COUNT
#
# INTO is the worst hold slack in ps of the paths captured by a reg_clk
# register from a clk register or an input port, OUT that of the paths
# launched by a reg_clk register into a clk register or an output port, STAGE
# the mean delay of one buffer of the reg_clk root chain and COUNT the number
# of buffers in the chain. Taking a root buffer out moves every reg_clk
# register earlier by STAGE: INTO grows by it and OUT shrinks by it.

source flow/route_setup.tcl
set corner $::env(WINDOW_CORNER)
open_corner_stage [file rootname [file tail $::env(WINDOW_DATABASE)]] [list $corner]
read_spef -corner $corner $::env(WINDOW_SPEF)
read_tree_constraints shift
set block [ord::get_db_block]

# The reg_clk registers: every register that the reg_clk port's tree reaches
# through buffers and clock gates
set port_registers [dict create]
set front [list [[$block findBTerm reg_clk] getNet]]
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            dict set port_registers [$inst getName] 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend front [$output getNet]
            }
        }
    }
}
if {[dict size $port_registers] == 0} {
    error "the reg_clk port reaches no register"
}

# Whether a path's start or end pin is on a reg_clk register; a port is not
proc on_port_register {pin} {
    global port_registers
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    return [dict exists $port_registers [$inst getName]]
}

# The worst hold slack of each direction, among paths within 300 ps of failing
set into 1e9
set out 1e9
set counted 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 300] {
    set slack [get_property $path_end slack]
    set from_port [on_port_register [get_property $path_end startpoint]]
    set to_port [on_port_register [get_property $path_end endpoint]]
    if {$to_port && !$from_port} {
        set into [expr {min($into, $slack)}]
        incr counted
    } elseif {$from_port && !$to_port} {
        set out [expr {min($out, $slack)}]
        incr counted
    }
}
if {$counted == 0} {
    error "no shift-mode hold path between the clk and reg_clk trees within 300 ps"
}

# The delay of one root buffer
set stages 0
while {[$block findInst reg_clk_root_delay_[expr {$stages + 1}]] ne "NULL"} {
    incr stages
}
if {$stages == 0} {
    error "the reg_clk root has no delay buffers"
}
set stage [expr {([get_property [get_pins reg_clk_root_delay_$stages/Y] arrival_max_rise]
    - [get_property [get_pins reg_clk_root_delay_1/A] arrival_max_rise]) / $stages}]

set handle [open $::env(WINDOW_OUTPUT) w]
puts $handle [format "window %s %.2f %.2f %.2f %d" $corner $into $out $stage $stages]
close $handle
puts [format "shift hold window at %s: into the register port %.1f ps, out of it %.1f ps, %d root buffers of %.1f ps" \
    $corner $into $out $stages $stage]
