# Classify the ECO route's violations: the nearest new cell and whether each
# net that a violation names joins a new cell. Writes one line a violation.
# Run as: DATABASE=build/eco/flow/7_2_clip_vt.odb REPORT=runs/026/round1_drc.rpt
#         openroad -no_init -exit runs/026/markers.tcl > runs/026/markers.txt
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set new {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_control.clip_* $name] && ![string match u_control.u_clip_gate* $name]
            && ![string match clip_* $name]} continue
    set box [$inst getBBox]
    lappend new [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set handle [open $::env(REPORT)]
set text [read $handle]
close $handle
set count 0
foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    incr count
    set bx0 [expr {$x0 * $dbu}]
    set by0 [expr {$y0 * $dbu}]
    set bx1 [expr {$x1 * $dbu}]
    set by1 [expr {$y1 * $dbu}]
    set best 1e9
    set nearest ""
    foreach cell $new {
        lassign $cell name cx0 cy0 cx1 cy1
        set dx [expr {max(0, max($cx0 - $bx1, $bx0 - $cx1))}]
        set dy [expr {max(0, max($cy0 - $by1, $by0 - $cy1))}]
        set distance [expr {hypot($dx, $dy) / $dbu}]
        if {$distance < $best} {
            set best $distance
            set nearest $name
        }
    }
    set nets {}
    foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} {
            lappend nets $source
            continue
        }
        set name [string range $source 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [regsub -all {(?:\\)?([][])} $name {\\\1}]]
        }
        if {$net eq "NULL"} {
            error "no net $name"
        }
        set joins 0
        foreach iterm [$net getITerms] {
            if {[string match *clip_* [string map {\\ {}} [[$iterm getInst] getName]]]} {
                set joins 1
            }
        }
        lappend nets "$name:[expr {$joins ? {new} : {release}}]"
    }
    puts [format "%-22s %-4s %6.2f um  %-36s %s" $type $layer $best $nearest [join $nets]]
}
if {$count == 0} {
    error "no violation read from $::env(REPORT)"
}
