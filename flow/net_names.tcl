# Net names apart from instance names

# Rename the nets that share an instance's name, such as the reg_clk root
# chain and the SRAM clock chains. A SPEF names a net's inner nodes NET:N,
# which a reader takes for pin N of the instance of that name, so such a net
# is read without its wires (STA-1652).
proc rename_instance_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            $net rename ${name}_net
            incr renamed
        }
    }
    return $renamed
}
