# First detailed routing pass, for diagnosis

source flow/route_setup.tcl
open_stage $::env(PROBE_DATABASE)
set out $::env(PROBE_OUT)
file mkdir $out

# Run the router's first pass only and keep its violations, unless only
# the cells are asked for
if {![info exists ::env(PROBE_CELLS_ONLY)]} {
    set_route_layers
    detailed_route -output_drc $out/iteration0_drc.rpt -droute_end_iter 0 -verbose 1
}

# Write each standard cell's box and pin count, for the density map
set cells [open $out/cells.tsv w]
puts $cells "name\tmaster\tx0\ty0\tx1\ty1\tpins"
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
            set type [[$iterm getNet] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                incr pins
            }
        }
    }
    set box [$inst getBBox]
    puts $cells [join [list [$inst getName] [$master getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins] "\t"]
}
close $cells
puts "wrote $out/cells.tsv"
