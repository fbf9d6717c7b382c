source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc timing_summary {label} {
    utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
        %d slew violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# CONSTRAINTS
# The flow's constraints and the ECO's targets on top. They go out as the variant's SDC, which the final report reads.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
read_sdc $::env(ECO_TARGETS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# PARASITICS
# Sign-off's extraction of the start database. Every net that the repairs touch is estimated again from its
# placement, and the others keep the extracted values.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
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

# The slew margin leaves room for the difference between the placement estimate and the extracted wires.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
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

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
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
set added [expr {[llength [$block getInsts]] - [dict size $before_insts]}]
utl::info FLW 991 "ECO: $added instances added, [dict size $touched] nets to route again"

proc destroy_wires {names} {
    set block [ord::get_db_block]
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
# The options are those of the flow's route step for this platform. A pin that loses its access point to a new
# neighbour stops the router with DRT-1231, on a net that was not touched: its wires go too and the router runs again.
set_thread_count $::env(ECO_ROUTE_THREADS)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -verbose 1 -drc_report_iter_step 5]
set route_log $::env(REPORTS_DIR)/6_1_eco_route.log
for {set attempt 1} {[catch {tee -file $route_log [list detailed_route {*}$route_args]} error]} {incr attempt} {
    set names {}
    set log [open $route_log]
    foreach line [split [read $log] \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {[^\s(),]+} $line] {
            if {[set net [$block findNet $word]] ne "NULL"} {
                lappend names $word
            } elseif {[set iterm [$block findITerm $word]] ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    close $log
    set names [lsort -unique $names]
    if {![llength $names] || $attempt >= 3} {
        error $error
    }
    utl::warn FLW 992 "Detailed route stopped on [llength $names] nets without pin access; their wires go too"
    destroy_wires $names
}
check_antennas

# FILL
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
timing_summary "After the ECO, extracted"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
