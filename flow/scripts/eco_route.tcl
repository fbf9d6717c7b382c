# NOT IN THE FLOW YET. Its first run (run full-2, see runs/full_pass_2.rst) stopped in detailed routing, which read
# 725,682 violations at 30% of its first pass, so no make target calls it. The flow places fill only after detailed
# routing; this script places it before, which is the first suspect.
#
# ECO on the routed database, meant as the hook after the fill step (POST_DENSITY_FILL_TCL): the design in memory is
# 5_route.odb with its SDC, and the result replaces 6_1_fill.odb, which the final step reads. The fill step erases
# the flow's own variables of earlier stages, so fill cells and the hold margin come as ECO_ variables.
#
# It mends what the whole sign-off run of full-2 found on the routed database:
# - the clock pins of the table and context macros, up to 167 ps of slew at SS on the long wires of the register
#   leaves that cts_repair.tcl hung them on: each macro gets a clock buffer of its own beside its clock pin;
# - register clock pins over the clock slew limit at TT: every register leaf whose sinks exceed
#   ECO_CLOCK_SLEW at SS gets a stronger driver of the same footprint family;
# - data nets over 150 ps: repair_design at ECO_MAX_TRANSITION, below the limit;
# then setup and hold repair at the flow's margins, legalization with the unchanged cells locked, and the router
# on the nets whose pins changed or moved.
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

proc timing_summary {label} {
    utl::info FLW 980 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d hold and %d slew violations" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# PARASITICS
# Extracted from the routed wires, read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
timing_summary "Routed database"

# STATE BEFORE
# Each instance's place and master, and each signal net's pins, so that the nets to reroute can be found after.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}
remove_fillers
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
source $::env(FLOW_CONSTRAINTS)/../scripts/route_layers.tcl
global_route -start_incremental

# REGISTER LEAVES
# The drivers of register leaves whose clock pins exceed the limit at SS, from the extracted wires, before the
# macros leave them.
set weak_leaves {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set weak_leaves [[$driver getInst] getName] 1
        }
    }
}

# MACRO CLOCK BUFFERS
# Each macro's clock pin is taken off its leaf and driven by a buffer of its own, placed beside the pin outside the
# halo, so that the long wire from the leaf carries one buffer input instead of the macro's pin.
set macro_buffer [$db findMaster $::env(ECO_MACRO_CLOCK_BUFFER)]
set halo [ord::microns_to_dbu $::env(ECO_MACRO_HALO)]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clk [$inst findITerm clk]
    set leaf [$clk getNet]
    lassign [$clk getAvgXY] found x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo - [$macro_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    set buffer [odb::dbInst_create $block $macro_buffer eco_macro_clkbuf[incr count]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    set net [odb::dbNet_create $block eco_macro_clk$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clk disconnect
    $clk connect $net
    utl::info FLW 981 "[$inst getName]: clock from [$leaf getName] through [$buffer getName]"
}

# Stronger leaf drivers
set resized 0
foreach name [dict keys $weak_leaves] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set stronger [$db findMaster [regsub {^BUFx\d+f?_} [$master getName] $::env(ECO_LEAF_BUFFER)_]]
    if {$stronger ne "NULL" && $stronger ne $master && [string match BUF* [$master getName]]} {
        $inst swapMaster $stronger
        incr resized
        utl::info FLW 982 "$name: [$master getName] to [$stronger getName]"
    }
}
utl::info FLW 983 "$count macro clock buffers, $resized of [dict size $weak_leaves] register leaf drivers made stronger"
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# DATA SLEW, SETUP AND HOLD
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
repair_design -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEGALIZATION
# The unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $before_insts $name] 2]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# Every net whose pins changed, or whose instances were added, resized or moved, loses its wires and is routed
# again; the others keep theirs.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
utl::info FLW 984 "ECO: $added instances added, [dict size $touched] nets to route again"
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
filler_placement $::env(ECO_FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_eco_output.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
timing_summary "After the ECO, extracted"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
