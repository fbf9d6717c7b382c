# Second round of the ECO, on its routed and extracted database: threshold-voltage swaps only.
#
# The first round repairs on placement estimates for the nets that it touches. Routed and extracted, its buffers on
# long wires came out slower than estimated (run eco-1: setup -24.4 ps and 28 transition misses in the script's
# view). A cell and its LVT twin have the same footprint and the same pin shapes, so a swap keeps every wire as
# routed: no new route, and the extraction stays that of the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_VT_START_DB)
set block [ord::get_db_block]

proc timing_summary {label} {
    utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
        %d slew violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# PARASITICS AND CONSTRAINTS
# As in the first round: the first round's extraction, then the flow's constraints with the ECO's targets on top.
read_spef -corner slow $::env(ECO_VT_SPEF)
read_spef -corner fast $::env(ECO_VT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
read_sdc $::env(ECO_TARGETS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
timing_summary "Routed ECO database, extracted"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# SLVT MASTERS
# The database holds the RVT and LVT libraries, which the flow uses. The stage runs with the SLVT libraries loaded
# too, for drivers that are LVT already; their LEF is read here.
if {[[ord::get_db] findMaster AO21x1_ASAP7_75t_SL] eq "NULL"} {
    set lefs [lsearch -all -inline $::env(ADDITIONAL_LEFS) *_SL_1x_*]
    if {[llength $lefs] != 1} {
        error "no single SLVT LEF among ADDITIONAL_LEFS: [list $lefs]"
    }
    read_lef -library [lindex $lefs 0]
}

# The twin of a cell at the next faster threshold voltage (RVT to LVT, LVT to SLVT) with the same footprint, or ""
# where there is none
proc faster_twin {master} {
    if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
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
proc lvt_twin {master} {
    if {![string match *_ASAP7_75t_R $master]} {
        return ""
    }
    return [faster_twin $master]
}

# TRANSITION
# The driver of every pin over the target less the margin goes to its LVT twin. The report gives an instance's
# name without the database's escapes of its brackets.
set targets [open $::env(ECO_TARGETS_SDC)]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $targets] -> max_transition]} {
    error "no set_max_transition on the design in $::env(ECO_TARGETS_SDC)"
}
close $targets
proc slew_violator_drivers {} {
    global block
    tee -variable report -quiet {report_check_types -max_slew -violators -verbose}
    set drivers {}
    foreach line [split $report \n] {
        if {![regexp {^Pin (\S+) } $line -> name]} {
            continue
        }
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
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$net getSigType]
            }
        }
    }
    return $drivers
}
set_max_transition [expr {$max_transition * (1 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}] [current_design]
set swaps [open $::env(RESULTS_DIR)/6_1_eco_vt_swaps.tsv w]
set swapped {}
dict for {name type} [slew_violator_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$type eq "CLOCK"} {
        utl::warn FLW 996 "Transition: $name drives a clock net of the frozen tree and stays $master"
    } elseif {[set twin [lvt_twin $master]] ne ""} {
        replace_cell $name $twin
        dict set swapped $name transition
        utl::info FLW 993 "Transition: $name from $master to $twin"
    } else {
        # A driver that is LVT already gets faster input edges: the drivers of its inputs go to LVT.
        utl::warn FLW 994 "Transition: $name is $master, with no LVT twin; its input drivers go to LVT"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} {
                    continue
                }
                set driver [$source getInst]
                set driver_master [[$driver getMaster] getName]
                if {[set twin [lvt_twin $driver_master]] ne ""} {
                    replace_cell [$driver getName] $twin
                    dict set swapped [$driver getName] transition
                    utl::info FLW 993 "Transition: [$driver getName] from $driver_master to $twin"
                }
            }
        }
    }
}
# Drivers still over the target, all LVT now, go to SLVT.
dict for {name type} [slew_violator_drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$type ne "CLOCK" && [string match *_ASAP7_75t_L $master] && [set twin [faster_twin $master]] ne ""} {
        replace_cell $name $twin
        dict set swapped $name transition
        utl::info FLW 993 "Transition: $name from $master to $twin"
    }
}
set_max_transition $max_transition [current_design]
timing_summary "After swaps for transition"

# SETUP
# Every RVT cell on a path whose slack is below the margin goes to its LVT twin, round by round, until no such
# path has an RVT cell left. repair_timing's own swap move crashed here (signal 11 in the global router's callback
# on swapMaster, with no global routes loaded), so the paths are walked by hand. The margin is in ps.
proc swap_setup_paths {margin} {
    global block swapped
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[set twin [lvt_twin $master]] ne ""} {
                replace_cell $name $twin
                dict set swapped $name setup
                incr count
            }
        }
    }
    return $count
}
for {set round 1} {$round <= 10} {incr round} {
    set count [swap_setup_paths $::env(ECO_VT_SETUP_MARGIN)]
    utl::info FLW 995 "Setup round $round: $count cells to LVT"
    if {!$count} {
        break
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        error "$name ($master) is new, and would need a new route"
    }
}
timing_summary "After swaps for setup"

# HOLD
# A swap to a faster cell takes hold slack, and this round adds no cells. On each path that misses hold, the cells
# swapped for setup go back to RVT one by one, and each return is kept only if setup stays met.
for {set round 1} {$round <= 10 && [sta::worst_slack_cmd min] < 0} {incr round} {
    set returned 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] != 1} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            set name [$inst getName]
            if {![dict exists $swapped $name] || [dict get $swapped $name] ne "setup"} {
                continue
            }
            set lvt [[$inst getMaster] getName]
            replace_cell $name [dict get $before $name]
            if {[sta::worst_slack_cmd max] < 0} {
                replace_cell $name $lvt
            } else {
                dict unset swapped $name
                utl::info FLW 999 "Hold: $name back to [dict get $before $name]"
                incr returned
            }
        }
    }
    timing_summary "Hold round $round, $returned cells back to RVT"
    if {!$returned} {
        break
    }
}

# The swaps keep every pin shape, so the routed wires stand.
if {[sta::worst_slack_cmd min] < 0} {
    error "hold is missed after the swaps"
}
set changed 0
dict for {name master} $before {
    if {[[[$block findInst $name] getMaster] getName] ne $master} {
        incr changed
        puts $swaps "$name\t[dict get $swapped $name]"
    }
}
close $swaps
utl::info FLW 998 "Threshold-voltage swaps: $changed cells"

# FILL AGAIN
# The placer fills a gap beside an SLVT cell only with SLVT fillers (DPL-0050 without them), so a filler's threshold
# voltage follows its neighbour's, and a swap changes the neighbour's. The fill goes and comes again as in the
# first round; fillers carry no signal, so no wire changes. This step has not yet run on a routed ECO database.
if {$changed} {
    remove_fillers
    filler_placement $::env(ECO_FILL_CELLS)
    check_placement
    global_connect
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
