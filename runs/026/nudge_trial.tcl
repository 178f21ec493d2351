# Trial of run 026, run once on build/eco/flow/7_3_clip_route_checked.odb (the route stage's database after
# round 3, 64 violations) from the checkout of commit 11f7bf0, with FLOW_BUILD=<scratch folder>
# PLATFORM_DIR MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 FLOW_THREADS=14 ROUTE_INPUT=<that database>
# DRC_REPORT=runs/026/round1_drc.rpt NUDGE_REACH=0.5 OUT=<scratch folder>; flow/clip_route.tcl now does the same after each round.
# Dev experiment: move the new cells at the violations that two rounds gave
# back unchanged, and route their nets and the named nets again
source flow/route_setup.tcl
source flow/eco_wires.tcl
open_stage $::env(ROUTE_INPUT)
set block [ord::get_db_block]
set_route_layers
set dbu [[$block getTech] getDbUnitsPerMicron]
set handle [open $::env(DRC_REPORT)]; set text [read $handle]; close $handle
set new_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_control.clip_* $name] || [string match u_control.u_clip_gate* $name] || [string match clip_* $name]} { lappend new_cells $inst }
}
set near [dict create]
set named [dict create]
set reach [ord::microns_to_dbu $::env(NUDGE_REACH)]
foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    set bx0 [expr {round($x0*$dbu)}]; set by0 [expr {round($y0*$dbu)}]; set bx1 [expr {round($x1*$dbu)}]; set by1 [expr {round($y1*$dbu)}]
    foreach inst $new_cells {
        set b [$inst getBBox]
        set dx [expr {max(0, max([$b xMin]-$bx1, $bx0-[$b xMax]))}]; set dy [expr {max(0, max([$b yMin]-$by1, $by0-[$b yMax]))}]
        if {$dx <= $reach && $dy <= $reach} { dict set near [$inst getName] $inst }
    }
    foreach source [split [string trim $sources]] {
        if {![string match net:* $source]} continue
        set n [string range $source 4 end]
        set net [$block findNet $n]
        if {$net eq "NULL"} { set net [$block findNet [regsub -all {(?:\\)?([][])} $n {\\\1}]] }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set named [$net getName] $net }
    }
}
puts "nudge: [dict size $near] new cells within $::env(NUDGE_REACH) um of a violation, [dict size $named] named nets"
global_route -start_incremental
set touched [dict create]
dict for {name inst} $near { foreach it [$inst getITerms] { set net [$it getNet]; if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net } } }
set m2_index [index_wires $block M2 $touched]
lassign [place_off_m2 $block [dict values $near] $m2_index 4 2 3 1] moved before after
puts "nudge: moved $moved cells, crossings $before to $after"
check_placement -verbose
set freed 0
foreach d [list $touched $named] { dict for {name net} $d { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr freed } } }
puts "nudge: freed $freed nets"
global_route -end_incremental
for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(OUT)/nudge_drc.rpt -droute_end_iter 8 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $output]]
    if {$pins eq {}} { error $message }
    foreach words $pins {
        set pin [lindex [split $words] 1]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 $slash-1]]
        set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
        puts "nudge: attempt $attempt: $pin has no access point, net [$net getName] freed"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
set markers [$block findMarkerCategory DRC]
puts "nudge: RESULT violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]"
write_db $::env(OUT)/nudge.odb
