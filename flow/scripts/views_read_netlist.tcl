set design $::env(DESIGN_NAME)
# A bad input's session logs and lists its ports apart from the views' own.
set log_file [expr {[info exists ::env(VIEWS_LOG)] ? $::env(VIEWS_LOG) : "$::env(VIEWS_DIR)/read_check.log"}]
set ports_dir [expr {[info exists ::env(VIEWS_PORTS)] ? $::env(VIEWS_PORTS) : "$::env(VIEWS_DIR)/ports"}]
set dir $::env(VIEWS_DIR)
source [file join [file dirname [info script]] views_libraries.tcl]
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
set ports [open $ports_dir/netlist_[file rootname $::env(VIEWS_NETLIST)].txt w]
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

# TIMED PORTS
# Each data port's checks in this mode, with the clock at the register end, for the model's arcs to be counted
# against: an input's setup and hold checks, and the clocks that launch into an output.
proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [sta::get_name $clock]}]
}

if {[info exists ::env(VIEWS_TIMED)]} {
    set timed {}
    # One search per clock, because a port can reach registers of both clocks (a reset does) and the model has an
    # arc for each.
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach clock [all_clocks] {
                foreach path [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1] {
                    lappend timed "input $check $name [clock_name [get_property $path endpoint_clock]]"
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach clock [all_clocks] {
                foreach path [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1] {
                    lappend timed "output $check $name [clock_name [get_property $path startpoint_clock]]"
                }
            }
        }
    }
    set file [open $::env(VIEWS_TIMED) w]
    puts $file [join [lsort -unique $timed] \n]
    close $file
    append summary ", [llength [lsort -unique $timed]] port checks listed"
}

# SIGN-OFF AGREEMENT
# The worst setup and hold slack of paths from data inputs and of paths into outputs (bounds by set_max_delay
# included), each endpoint by its worst path as sign-off lists them, must equal sign-off's at this mode and corner
# within half a picosecond.
if {[info exists ::env(VIEWS_SIGNOFF)]} {
    set tolerance 0.5
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        dict set inputs [get_full_name $port] 1
    }
    set outputs {}
    foreach port [all_outputs] {
        dict set outputs [get_full_name $port] 1
    }

    set signoff {}
    set table $::env(VIEWS_SIGNOFF)/timing/$::env(VIEWS_MODE)/[string map {WC SS BC FF} $::env(CORNER)]/sta.tsv
    set file [open $table]
    set rows 0
    foreach line [split [read $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        lassign $fields - side kind - value endpoint startpoint
        if {![string is double -strict $value] || $side ni {max min}} {
            error "$table: unparsed slack line: $line"
        }
        incr rows
        if {$kind ni {setup hold "output setup" "output hold"}} {
            error "$table: unknown slack kind '$kind'"
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {[dict exists $outputs $endpoint]} {
            set class "output $check"
        } elseif {[dict exists $inputs $startpoint]} {
            set class "input $check"
        } else {
            continue
        }
        set value [expr {$value * 1000.0}]
        if {![dict exists $signoff $class] || $value < [dict get $signoff $class]} {
            dict set signoff $class $value
        }
    }
    close $file
    if {!$rows} {
        error "$table has no slack lines"
    }

    set ours {}
    foreach {side check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            if {[dict exists $outputs $end]} {
                set class "output $check"
            } elseif {[dict exists $inputs $start]} {
                set class "input $check"
            } else {
                continue
            }
            set value [get_property $path slack]
            if {![dict exists $ours $class] || $value < [dict get $ours $class]} {
                dict set ours $class $value
            }
        }
    }

    set misses {}
    foreach class {"input setup" "input hold" "output setup" "output hold"} {
        set mine [expr {[dict exists $ours $class] ? [format %.2f [dict get $ours $class]] : "none"}]
        set theirs [expr {[dict exists $signoff $class] ? [format %.2f [dict get $signoff $class]] : "none"}]
        append summary ", $class $mine ps (sign-off $theirs)"
        if {($mine eq "none") != ($theirs eq "none")
            || ($mine ne "none" && abs($mine - $theirs) > $tolerance)} {
            lappend misses "$class $mine ps against sign-off's $theirs ps"
        }
    }
    if {[llength $misses]} {
        set log [open $log_file a]
        puts $log "FAIL  $::env(VIEWS_SDC) at [string map {WC SS BC FF} $::env(CORNER)]: [join $misses {, }]\
            (tolerance $tolerance ps); $summary"
        close $log
        error "$::env(VIEWS_SDC) disagrees with sign-off: [join $misses {, }]"
    }
}

set log [open $log_file a]
puts $log "PASS  $dir/$::env(VIEWS_NETLIST) with the [string map {WC SS BC FF} $::env(CORNER)] libraries: $summary"
close $log
