# The channel density caps (macros.tcl) serve global placement only. The detailed placer takes a partial blockage
# for a full one and would push every cell out of the channels, endcaps included, so the caps go before it runs.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 1.0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
utl::info FLW 905 "Removed $removed channel density caps"
