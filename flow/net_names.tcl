# Nets that share a name with an instance

# The clock stages name a buffer and its output net alike, which a Verilog netlist
# cannot hold (yosys stops on the second declaration), so such nets get a suffix.
proc rename_clashing_nets {block} {
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}
