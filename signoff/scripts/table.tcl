# Plain-text tables and verdicts

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Print one checked item and count it if it failed
proc verdict {name passed detail} {
    puts [format "%-4s %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Format rows as a reStructuredText simple table, the first row as header
proc rst_table {rows} {
    set widths {}
    foreach row $rows {
        for {set i 0} {$i < [llength $row]} {incr i} {
            set width [string length [lindex $row $i]]
            if {$i >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $i]} {
                lset widths $i $width
            }
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    set first 1
    foreach row $rows {
        set cells {}
        for {set i 0} {$i < [llength $widths]} {incr i} {
            set text [lindex $row $i]
            set width [lindex $widths $i]
            # Align figures right and words left
            if {$i > 0 && [regexp {^-?[0-9.]+%?$} $text]} {
                lappend cells [format "%${width}s" $text]
            } else {
                lappend cells [format "%-${width}s" $text]
            }
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$first} {
            lappend lines $rule
            set first 0
        }
    }
    lappend lines $rule
    return [join $lines \n]
}
