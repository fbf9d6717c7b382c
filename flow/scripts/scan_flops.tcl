set db [ord::get_db]
set block [ord::get_db_block]
if {[llength [all_clocks]]} {
    utl::error FLW 900 "Constraints were read before the scan flop swap (SDC_FILE must be synth.sdc)"
}

# FLOP SWAP
# Each DFFHQN flop becomes the SDFH flop of the same size and threshold. The masters differ in their pins, so the
# scan flop is a new instance that takes over the old one's nets and name. SE and SI stay open until the floorplan
# (scan_tie.tcl), so that floorplan repair neither buffers scan_en nor spreads the tie.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "No scan twin for [$inst getName]"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin scan_swap_$swapped]
    foreach pin {D CLK QN} {
        [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        utl::error FLW 902 "[$inst getName] ($name) has no scan twin"
    }
}
utl::info FLW 903 "Swapped $swapped flops for scan flops"

# CONSTRAINTS
# The SDC is read only now, because exceptions on the replaced flops would have lost their objects.
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
