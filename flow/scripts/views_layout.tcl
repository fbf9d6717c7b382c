foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEWS_OUT)

# ABSTRACT
# The obstructions follow the block's own shapes rather than covering each layer, because the supply pins are on M6
# and the top must reach them through the free tracks of M7.
write_abstract_lef $out/$design.lef

# NETLISTS
# The logical netlist leaves out every cell without a signal pin. The netlist with supplies keeps taps and decaps,
# which the top's LVS sees as devices, and leaves out only the fill cells.
set physical {}
set fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
        if {[string match FILLER* $name]} {
            lappend fill $name
        }
    }
}
puts "Physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill $out/${design}_pg.v

# PINS
set die [$block getDieArea]
set tolerance [ord::microns_to_dbu 0.5]
set names {}
foreach term [$block getBTerms] {
    lappend names [$term getName]
}
set pins [open $out/pins.txt w]
puts $pins [format "%-16s %-6s %-5s %10s %10s" port edge layer x_um y_um]
foreach name [lsort -dictionary $names] {
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$term getSigType] in {POWER GROUND}} {
                set edge supply
            } elseif {[$box xMin] - [$die xMin] < $tolerance} {
                set edge west
            } elseif {[$die xMax] - [$box xMax] < $tolerance} {
                set edge east
            } elseif {[$box yMin] - [$die yMin] < $tolerance} {
                set edge south
            } elseif {[$die yMax] - [$box yMax] < $tolerance} {
                set edge north
            } else {
                set edge inside
            }
            puts $pins [format "%-16s %-6s %-5s %10.3f %10.3f" $name $edge [[$box getTechLayer] getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
}
close $pins

# PARASITICS
# setRC.tcl gives the vias their resistance, in the units of the Liberty read above. ASAP7 has one rule set, so the
# same extraction serves both corners.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS FF} {
    write_spef $out/${design}_$corner.spef
}
