source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_named.odb
file delete $::env(RESULTS_DIR)/5_4_repair_placed.odb $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

proc timing_summary {label} {
    utl::info FLW 980 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
        %d slew violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# ROUTED TIMING
# The flow repairs hold and setup on estimated parasitics, and sign-off of run full-3 still read 18 hold misses of
# up to 4 ps at FF on short scan hops and one setup miss of 1.4 ps on out_ready. This stage repairs the routed
# database on its own extraction, so that the repairs see what sign-off sees, and routes only what they touched.
# The extraction comes from a session of its own (route_extract.tcl): extracted in this session, the detailed router
# read about 700,000 violations at 30% of its first pass, as the first ECO attempt had.
# The SPEF is read ahead of the SDC, because a port delay refers to the register nearest the clock's mean arrival
# when the SDC is read. Read the other way round, the register came from unextracted arrivals, and the ECO of run
# record-4 read out_ready[1] 12.4 ps better than sign-off did.
read_spef -corner slow $::env(RESULTS_DIR)/5_4_repair.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_repair.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
est::set_parasitics_src placement
timing_summary "Routed database, extracted"

# CLOCK TRANSITION
# Clock nets must meet 100 ps at both corners, and a clock pin far from its driver can miss that on the extraction
# although the tree met it on estimates. In run record-4 the input of the lane 1 table macro's clock buffer, 110 um
# from its driver, read 107.7 ps at SS, and sign-off's transition check passed it. Every clock net input pin is held
# to the aim here.
proc clock_pins_over {aim} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
            if {[get_property $pin slew_max] > $aim} {
                dict lappend over [$net getName] $iterm
            }
        }
    }
    return $over
}
set clock_over [clock_pins_over $::env(ROUTE_REPAIR_CLOCK_SLEW)]
dict for {name iterms} $clock_over {
    utl::info FLW 984 "Clock net $name: [llength $iterms] input pins over $::env(ROUTE_REPAIR_CLOCK_SLEW) ps"
}

# NOTHING TO REPAIR
# Where setup, hold and clock transition are met on the extraction, the routed database goes on as it is: another
# detailed route costs about two and a half hours on 14 threads at this size. The margins apply only once a repair
# is needed. This extraction read worse than sign-off's on full-3 (setup -5.7 against -1.4 ps, hold -5.6 against
# -4.1 ps).
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && ![dict size $clock_over]} {
    utl::info FLW 982 "Setup, hold and clock transition met on the extraction: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# STATE BEFORE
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

# CLOCK REPEATERS
# Each such net gets a repeater between its driver and the pins over the aim, which then hang on the repeater. It
# goes at the middle of the line from the driver to their centre, or at the nearest point along it that lies outside
# every macro and its halo.
proc outside_macros {x y} {
    set gap [ord::microns_to_dbu 1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set left [expr {[$box xMin] - $gap - ($halo eq "NULL" ? 0 : [$halo xMin])}]
        set bottom [expr {[$box yMin] - $gap - ($halo eq "NULL" ? 0 : [$halo yMin])}]
        set right [expr {[$box xMax] + $gap + ($halo eq "NULL" ? 0 : [$halo xMax])}]
        set top [expr {[$box yMax] + $gap + ($halo eq "NULL" ? 0 : [$halo yMax])}]
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}
set repeater_master [[ord::get_db] findMaster $::env(ROUTE_REPAIR_CLOCK_BUFFER)]
set repeater_index 0
dict for {name iterms} $clock_over {
    set net [$block findNet $name]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    set x [expr {($driver_x + $centre_x) / 2}]
    set y [expr {($driver_y + $centre_y) / 2}]
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
        set try_x [expr {round($driver_x + $fraction * ($centre_x - $driver_x))}]
        set try_y [expr {round($driver_y + $fraction * ($centre_y - $driver_y))}]
        if {[outside_macros $try_x $try_y]} {
            set x $try_x
            set y $try_y
            break
        }
    }
    set repeater [odb::dbInst_create $block $repeater_master clock_repeater[incr repeater_index]]
    $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] [expr {$y - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set repeated [odb::dbNet_create $block clock_repeater_net$repeater_index]
    $repeated setSigType CLOCK
    [$repeater findITerm Y] connect $repeated
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $repeated
    }
    utl::info FLW 985 [format "%s repeats %s for %d pins at (%.1f, %.1f) um" [$repeater getName] $name \
        [llength $iterms] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# REPAIR
# Setup first and last, since hold repair leaves alone the paths that miss setup, and its buffers can take setup
# slack from others. Buffer removal is left out, so that no routed cell goes away.
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_buffer_removal -verbose
}
timing_summary "After repair, touched nets estimated"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move. These keep two sites free on either side, so
# that they leave their neighbours' pin access as it was (a new neighbour took a pin's access point on full-3).
set locked {}
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $before_insts $name] 2]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend placed [string map {\\ {}} $name]
    }
}
if {[llength $placed]} {
    set_placement_padding -instances [get_cells $placed] -left 2 -right 2
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTING
# Every net whose pins changed, or whose instances were added, resized or moved, loses its wires.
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
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
        dict set touched $name 1
    }
}
utl::info FLW 981 "[expr {[llength [$block getInsts]] - [dict size $before_insts]}] instances added,\
    [dict size $touched] nets to route again"
proc destroy_wires {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
destroy_wires [dict keys $touched]
global_route -end_incremental

# DETAILED ROUTE
# The detailed route is eco/eco_route.py, as for the ECO: it routes the touched nets in a scratch session where every
# other net's wires stand as fixed special wires. On this routed database the router alone runs its passes over the
# whole design: in record-5 it stopped with DRT-1231 on pins of untouched registers far from the changes, in a new
# session each time, and read 1,916 violations after its first pass.
set names [open $::env(RESULTS_DIR)/5_4_repair_touched.txt w]
puts -nonewline $names [join [lmap name [lsort [dict keys $touched]] {string cat $name \n}] {}]
close $names
set session [open $::env(RESULTS_DIR)/5_4_repair_session.tcl w]
puts $session "# Written by flow/scripts/route_repair.tcl: the libraries and routing settings of the repair session."
puts $session [list set lefs [lsort -unique [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]]]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    puts $session [list set ::env($variable) $::env($variable)]
}
close $session
orfs_write_db $::env(RESULTS_DIR)/5_4_repair_placed.odb
write_def $::env(RESULTS_DIR)/5_4_repair_placed.def
write_guides $::env(RESULTS_DIR)/5_4_repair_placed.guide
