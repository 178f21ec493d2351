# Scan helpers

# Test for buffers and inverters, which a trace passes through
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(DFFHQN|SDFH)x} [[$inst getMaster] getName]]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find what drives a net through buffers and inverters: {port NAME}, {inst INST} or nothing
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        if {![is_buffer $driver]} {
            return [list inst $driver]
        }
        set net [[input_pin $driver] getNet]
    }
    return {}
}

# Name the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [net_source $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind ne "inst" || ![string match ICG* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm CLK] getNet]
    }
    return ""
}

# Find the flops of the reset synchronizers, which stay off the chains:
# the flops whose data comes from a reset port, and the flops they feed.
proc reset_synchronizer_flops {block} {
    set first {}
    foreach port {rst_n reg_rst_n} {
        set net [[$block findBTerm $port] getNet]
        foreach inst [fanout_flops $net] {
            lappend first $inst
        }
    }
    set flops $first
    foreach inst $first {
        foreach next [fanout_flops [[$inst findITerm QN] getNet]] {
            lappend flops $next
        }
    }
    return [lsort -unique $flops]
}

# List the flops whose data pin a net reaches through buffers and inverters
proc fanout_flops {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[is_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}
