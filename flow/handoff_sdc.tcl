# Hand-off constraints of one mode

source flow/route_setup.tcl
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
set corners {slow typical fast}
set failures 0

proc verdict {name passed detail} {
    puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Open the final database with each corner's parasitics
read_corner_libraries $corners
read_db $build/6_final.odb
foreach corner $corners {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# Write the mode's constraints as the tool holds them, with the port budgets
# as numbers. They are read after the parasitics, so that each budget counts
# from the register nearest the clock's mean arrival at every corner.
if {$::env(HANDOFF_STEP) eq "write"} {
    read_tree_constraints $mode
    file mkdir [file dirname $written]
    write_sdc -no_timestamp $written
    puts "wrote $written"
} else {
    # Read the written file alone, as the block's user will
    set handle [open $written r]
    set text [read $handle]
    close $handle
    set helpers [regexp -all -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]
    verdict "$mode without helpers" [expr {$helpers == 0}] "$helpers lines name a helper"
    read_sdc $written
    set alone [expr {![namespace exists ::clock_arrival]}]
    verdict "$mode read alone" $alone \
        [expr {$alone ? "no clock arrival helper in the session" : "the file loaded the clock arrival helpers"}]

    # Write the constraints again, since a query that matched nothing drops its line
    set again $figures.sdc
    write_sdc -no_timestamp $again
    set handle [open $again r]
    set rewritten [read $handle]
    close $handle
    verdict "$mode written again" [expr {$rewritten eq $text}] \
        [expr {$rewritten eq $text ? "equal to $written" : "differs from $written, see $again"}]
}

# Record the worst slack and the setup warnings
set lines {}
foreach corner $corners {
    foreach {check side} {setup -max hold -min} {
        lappend lines [format "%s_%s_ps %.3f" $check $corner [sta::worst_slack $side -scene $corner]]
    }
}
sta::redirect_string_begin
check_setup -verbose
set warnings [regexp -all -line {^Warning} [sta::redirect_string_end]]
lappend lines "setup_warnings $warnings"
puts [join $lines \n]

# Hold the read-back to the writing session's figures
if {$::env(HANDOFF_STEP) ne "write"} {
    set handle [open $::env(HANDOFF_REFERENCE) r]
    set reference [split [string trim [read $handle]] \n]
    close $handle
    verdict "$mode figures" [expr {$reference eq $lines}] \
        [expr {$reference eq $lines ? "[llength $lines] figures equal to the SDC's own" : \
            "read back: [join $lines {, }]; from the SDC: [join $reference {, }]"}]
}
if {$failures} {
    puts "handoff_sdc: FAIL"
    exit 1
}
set handle [open $figures w]
puts $handle [join $lines \n]
close $handle
puts "figures: $figures"
