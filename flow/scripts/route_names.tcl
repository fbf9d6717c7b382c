read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# NET NAMES
# A net may not share its name with an instance: the written Verilog declares both in one scope, and a SPEF node
# net:N then reads as an instance pin. The scan_en tree's nets were named like their buffers.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
utl::info FLW 906 "$renamed nets renamed apart from the instances of the same name"
write_db $::env(RESULTS_DIR)/5_3_named.odb
