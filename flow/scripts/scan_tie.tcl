set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every scan input is tied low until scan_chains.tcl stitches the chains after placement.
lassign $::env(TIELO_CELL_AND_PORT) tie_name tie_pin
set tie [odb::dbInst_create $block [$db findMaster $tie_name] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $tie_net
        incr flops
    }
}
utl::info FLW 904 "Scan enable and tied scan input on $flops flops"
