# ECO database with nets named apart from instances

source flow/stage_setup.tcl
read_db $build/6_2_eco.odb
set block [ord::get_db_block]

# Rename the nets that share an instance's name, as the final stage does,
# because sign-off's extraction leaves such a net without parasitics
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "figure 6_2_eco_named renamed_nets $renamed"
save_stage 6_2_eco_named
