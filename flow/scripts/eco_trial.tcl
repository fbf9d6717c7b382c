source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# CONSTRAINTS
# The base constraints, then the ECO's targets: 10 ps of hold uncertainty and 100 ps on data nets.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. A database that has no SPEF yet is
# estimated from its placement.
if {[env_var_exists_and_non_empty ECO_SPEF]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
} else {
    estimate_parasitics -placement
    utl::warn FLW 972 "No SPEF: parasitics estimated from placement"
}

proc timing_summary {label} {
    utl::info FLW 970 [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d hold and %d slew violations" \
        $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}
timing_summary "Routed database at the ECO's targets"

# STATE BEFORE
set before {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    incr placed
}

# REPAIR
# Unchanged cells are locked while the legalizer runs, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
set locked {}
repair_design -verbose
repair_timing -hold -hold_margin 0 -verbose
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getName] eq [lindex [dict get $before [$inst getName]] 2]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "After the ECO, new and moved nets on global routes"

# CHANGES
set added 0
set added_area 0.0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {![dict exists $before [$inst getName]]} {
        incr added
        set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * \
            [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    lassign [dict get $before [$inst getName]] location orient old_master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
    if {$old_master ne [$master getName]} {
        incr resized
    }
}
set removed [llength [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
utl::info FLW 971 [format "ECO: %d cells added (%.1f um2), %d resized, %d moved, %d removed of %d placed;\
    added and moved are %.2f%% of the placed instances" $added $added_area $resized $moved $removed $placed \
    [expr {100.0 * ($added + $moved) / $placed}]]
