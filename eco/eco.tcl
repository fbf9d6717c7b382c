source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# The base's database holds the RVT and LVT libraries, which the flow uses. The ECO runs with the SLVT libraries
# loaded too, for drivers that are LVT already; their LEF is read here.
if {[[ord::get_db] findMaster AO21x1_ASAP7_75t_SL] eq "NULL"} {
    set lefs [lsearch -all -inline $::env(ADDITIONAL_LEFS) *_SL_1x_*]
    if {[llength $lefs] != 1} {
        error "no single SLVT LEF among ADDITIONAL_LEFS: [list $lefs]"
    }
    read_lef -library [lindex $lefs 0]
}

proc timing_summary {label} {
    utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
        %d slew violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# PARASITICS AND CONSTRAINTS
# Sign-off's extraction of the start database. Every net that the repairs touch is estimated again from its
# placement, and the others keep the extracted values. The SPEF is read ahead of the SDC, because a port delay
# refers to the register nearest the clock's mean arrival when the SDC is read. Read the other way round, that
# register came from unextracted arrivals, and run record-4's ECO read out_ready[1] 12.4 ps better than sign-off.
# The flow's constraints and the ECO's targets on top go out as the variant's SDC, which the final report reads.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
read_sdc $::env(ECO_TARGETS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
est::set_parasitics_src placement
timing_summary "Start database at the ECO's targets"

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

# REPAIR
# Each step's new cells are written down with the step's name, for the list of changes.
set steps [open $::env(RESULTS_DIR)/6_1_eco_steps.tsv w]
set known $before_insts
proc record_step {step} {
    global block steps known
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $known $name]} {
            puts $steps "$name\t$step"
            dict set known $name 1
        }
    }
}

set targets [open $::env(ECO_TARGETS_SDC)]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $targets] -> max_transition]} {
    error "no set_max_transition on the design in $::env(ECO_TARGETS_SDC)"
}
close $targets
set drive_ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc stronger_master {master} {
    global drive_ladders
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
        return ""
    }
    foreach ladder $drive_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
            return [lindex $ladder [expr {$index + 1}]]$suffix
        }
    }
    return ""
}
proc slew_violator_drivers {} {
    global block
    tee -variable report -quiet {report_check_types -max_slew -violators -verbose}
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^Pin (\S+) } $line -> name]} {
            continue
        }
        # The report gives an instance's name without the database's escapes of its brackets.
        set slash [string last / $name]
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {[set bterm [$block findBTerm $name]] ne "NULL"} {
            set net [$bterm getNet]
        } elseif {$slash > 0 && $inst ne "NULL"
                  && [set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]] ne "NULL"} {
            set net [$iterm getNet]
        } else {
            error "transition report names $name, which is neither a port nor a pin"
        }
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    return $drivers
}
set_max_transition [expr {$max_transition * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]

# Threshold-voltage swaps come first. A cell's LVT and SLVT twins have its size and pin shapes, so a swapped cell
# keeps its place and its wires, where a buffer needs a new route and costs setup on its path: in probe vt-probe-1,
# swaps alone took clean-1's misses at 100 ps from 2,632 to 52. The driver of every pin over the target less the
# margin goes to its LVT twin; drivers still over it that are LVT then go to SLVT. Only what is left is buffered.
proc vt_twin {master from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
        return ""
    }
    set db [ord::get_db]
    set old [$db findMaster $master]
    set new [$db findMaster $twin]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        return ""
    }
    return $twin
}
set swaps [open $::env(RESULTS_DIR)/6_1_eco_swaps.tsv w]
foreach {from to} {R L L SL} {
    set count 0
    dict for {name master} [slew_violator_drivers] {
        if {[set twin [vt_twin $master $from $to]] ne ""} {
            replace_cell $name $twin
            puts $swaps "$name\ttransition"
            incr count
        }
    }
    utl::info FLW 989 "Transition: $count drivers from $from to $to threshold voltage"
}
close $swaps
timing_summary "After threshold-voltage swaps for transition"

# The slew margin leaves room for the difference between the placement estimate and the extracted wires.
set_max_transition $max_transition [current_design]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose

# repair_design left three transition misses in probe eco-probe-4: the scan_out ports of chains 13 to 15 (up to
# 103.6 ps at SS), whose port buffers stand 60 um from their pins and were not resized. Every pin still over the
# target less the margin gets a stronger driver, one size at a time, where the driver is a buffer or an inverter.
set_max_transition [expr {$max_transition * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
for {set round 1} {$round <= 6} {incr round} {
    set resized 0
    set drivers [slew_violator_drivers]
    utl::info FLW 995 "Transition round $round: [dict size $drivers] drivers of pins over the target less the margin"
    dict for {name master} $drivers {
        set stronger [stronger_master $master]
        if {$stronger ne "" && [[ord::get_db] findMaster $stronger] ne "NULL"} {
            replace_cell $name $stronger
            utl::info FLW 993 "Transition: $name from $master to $stronger"
            incr resized
        } else {
            utl::warn FLW 994 "Transition: no stronger driver than $master for $name"
        }
    }
    if {!$resized} {
        break
    }
}
set_max_transition $max_transition [current_design]
record_step transition
timing_summary "After transition repair"

# Setup is mended before and after hold repair: hold repair leaves paths that miss setup alone, and its buffers
# can take setup slack from others. Buffer removal is left out, since it would take cells of the start database away.
proc repair_setup {} {
    if {[sta::worst_slack_cmd max] < 0} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
        record_step setup
        timing_summary "After setup repair"
    }
}
repair_setup

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
record_step hold
timing_summary "After hold repair"

repair_setup
close $steps

# A cell whose master is only a threshold-voltage twin of its old one keeps its place and its wires.
proc same_cell {old new} {
    global block
    lassign $old old_location old_orient old_master
    lassign $new new_location new_orient new_master
    if {$old_location ne $new_location || $old_orient ne $new_orient} {
        return 0
    }
    set pattern {_ASAP7_75t_(R|L|SL)$}
    if {[regsub $pattern $old_master {} old_base] && [regsub $pattern $new_master {} new_base]
        && $old_base eq $new_base} {
        set db [ord::get_db]
        set a [$db findMaster $old_master]
        set b [$db findMaster $new_master]
        return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}]
    }
    return [expr {$old_master eq $new_master}]
}

# LEGALIZATION
# Unchanged cells, and cells that only changed threshold voltage, are locked, so that only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [same_cell [dict get $before_insts $name] [list [$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName]]]} {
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
# Every net whose pins changed, or whose instances were added, resized or moved, loses its wires; a swap to a
# threshold-voltage twin in place keeps them.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before_insts $name] || ![same_cell [dict get $before_insts $name] $state]} {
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
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
utl::info FLW 991 "ECO: $added instances added, [dict size $touched] nets to route again"

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# RESULT
# The detailed route is a stage of its own (eco/eco_route.py). It routes the touched nets in a scratch session read
# from this stage's DEF, where every other net's wires stand as fixed special wires, and copies their new wires into
# this stage's database, so that the nets that the ECO did not touch keep their wires shape for shape. It reads the
# touched nets' names, the global routes of every net, and the libraries and routing layers of this session.
set names [open $::env(RESULTS_DIR)/6_1_eco_touched.txt w]
puts -nonewline $names [join [lmap name [lsort [dict keys $touched]] {string cat $name \n}] {}]
close $names
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
if {[[ord::get_db] findMaster AO21x1_ASAP7_75t_SL] ne "NULL"} {
    lappend lefs {*}[lsearch -all -inline $::env(ADDITIONAL_LEFS) *_SL_1x_*]
}
set session [open $::env(RESULTS_DIR)/6_1_eco_session.tcl w]
puts $session "# Written by eco/eco.tcl: the libraries and routing settings of the ECO's repair session."
puts $session [list set lefs [lsort -unique $lefs]]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    puts $session [list set ::env($variable) $::env($variable)]
}
close $session
orfs_write_db $::env(RESULTS_DIR)/6_1_eco_placed.odb
write_def $::env(RESULTS_DIR)/6_1_eco_placed.def
write_guides $::env(RESULTS_DIR)/6_1_eco_placed.guide
