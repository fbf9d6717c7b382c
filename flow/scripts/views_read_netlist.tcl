set design $::env(DESIGN_NAME)
set dir $::env(VIEWS_DIR)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $dir/$::env(VIEWS_NETLIST)
link_design $design

# PORTS AND CELLS
set block [ord::get_db_block]
set signals {}
set supplies {}
foreach term [$block getBTerms] {
    set supply 0
    foreach iterm [[$term getNet] getITerms] {
        set supply [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
        break
    }
    if {$supply} {
        lappend supplies [$term getName]
    } else {
        lappend signals [$term getName]
    }
}
set summary "[llength [$block getInsts]] cells, [llength $signals] signal ports, supply ports [list $supplies]"
set ports [open $dir/ports/netlist_[file rootname $::env(VIEWS_NETLIST)].txt w]
puts $ports [join [lsort -dictionary $signals] \n]
close $ports

# PARASITICS
# A driver whose net reaches no other pin, such as a clock tree's dummy load, has no wire to annotate.
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $dir/$::env(VIEWS_SPEF)
    sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\n((?: [^\n]*\n)*)} $annotation -> count listed]} {
        error "no annotation summary after reading $::env(VIEWS_SPEF)"
    }
    set missing {}
    set unloaded 0
    foreach name [split [string trim $listed] \n] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} [string trim $name]]]
        if {[llength $pin] != 1} {
            error "unannotated driver [string trim $name] is not a pin of the netlist"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing [string trim $name]
        } else {
            incr unloaded
        }
    }
    if {[llength $missing]} {
        error "$::env(VIEWS_SPEF) leaves [llength $missing] loaded drivers unannotated, first [lindex $missing 0]"
    }
    if {$unloaded != $count} {
        error "report_parasitic_annotation counts $count unannotated drivers but lists $unloaded"
    }
    append summary ", $::env(VIEWS_SPEF) annotates every loaded driver ($unloaded without a load)"
}

# CONSTRAINTS
if {$::env(VIEWS_SDC) ne ""} {
    read_sdc $dir/$::env(VIEWS_SDC)
    set clocks [lsort [lmap clock [all_clocks] {sta::get_name $clock}]]
    if {$clocks ne {core_clk pkt_clk}} {
        error "$::env(VIEWS_SDC) defines the clocks [list $clocks]"
    }
    append summary [format ", %s: clocks %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $::env(VIEWS_SDC) $clocks \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Hold at the ports, which the top must keep with its own drivers and loads: the worst path from a data input
    # and the worst path into an output, each with its port and the other end. A mode without a hold check on a
    # port reports no path there. The property is in the user's time unit, as time_sta_ui gives it above.
    foreach {side option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
        set ends [find_timing_paths $option $ports -path_delay min -group_path_count 1 -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq {} || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        if {$worst eq {}} {
            append summary ", no $side hold path"
        } else {
            append summary [format ", worst %s hold slack %.1f ps from %s to %s" $side {*}$worst]
        }
    }
}

set log [open $::env(VIEWS_DIR)/read_check.log a]
puts $log "PASS  $dir/$::env(VIEWS_NETLIST) with the [string map {WC SS BC FF} $::env(CORNER)] libraries: $summary"
close $log
