source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC_FILES) {
    read_sdc $sdc
}
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)

set report [open $::env(VIEWS_CLOCKS) w]
puts $report "mode $::env(VIEWS_MODE), corner $::env(VIEWS_CORNER), $::env(VIEWS_DB)"
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# REGISTER CLOCK PINS
# A register's latency is the rising edge's arrival at its clock pin, midway between early and late, counted from
# the edge at the clock port. A register without an arrival is counted and stops the session, since the SDC's port
# references would then be picked from part of the registers.
set clock_of {}
set early {}
set late {}
set untimed {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    set name [sta::get_full_name [$pin instance]]
    set clock [sta::get_name [lindex $clocks 0]]
    set first [get_property $pin arrival_min_rise]
    set last [get_property $pin arrival_max_rise]
    if {![string is double -strict $first] || ![string is double -strict $last]
        || abs($first) > 1e6 || abs($last) > 1e6} {
        dict incr untimed $clock
        continue
    }
    dict set clock_of $name $clock
    dict set early $name $first
    dict set late $name $last
}

# PORT REGISTERS
set groups {
    ingress {in_valid in_data* in_keep* in_sop in_eop in_lane* in_context* in_config} {in_ready*}
    egress {out_ready*} {out_valid* out_record*}
    scan {scan_in*} {scan_out*}
}
set port_registers {}
foreach {group inputs outputs} $groups {
    if {$group ni $::timed_ports} {
        continue
    }
    set pins [get_fanout -flat -endpoints_only -trace_arcs enabled -from [get_ports $inputs]]
    lappend pins {*}[get_fanin -flat -startpoints_only -trace_arcs enabled -to [get_ports $outputs]]
    foreach pin $pins {
        set name [sta::get_full_name [$pin instance]]
        if {[dict exists $clock_of $name]} {
            dict set port_registers $name 1
        }
    }
}

# LATENCY AND SKEW
# The port budgets count from the mean latency of all the clock's registers, so the port registers are measured
# against that mean too.
foreach clock [lsort [lmap clock [all_clocks] {sta::get_name $clock}]] {
    set all {}
    set ports {}
    dict for {name owner} $clock_of {
        if {$owner ne $clock} {
            continue
        }
        set middle [expr {([dict get $early $name] + [dict get $late $name]) / 2}]
        lappend all [list $name $middle [dict get $early $name] [dict get $late $name]]
        if {[dict exists $port_registers $name]} {
            lappend ports $middle
        }
    }
    if {![llength $all]} {
        error "$clock reaches no register"
    }
    set middles [lmap item $all {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    puts $report [format \
        "%s: %d registers, latency %.1f ps mean, %.1f to %.1f ps (early to late), spread of the means %.1f ps" \
        $clock [llength $all] $mean [tcl::mathfunc::min {*}[lmap item $all {lindex $item 2}]] \
        [tcl::mathfunc::max {*}[lmap item $all {lindex $item 3}]] \
        [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
    if {[dict exists $untimed $clock]} {
        puts $report "$clock: [dict get $untimed $clock] registers without an arrival"
        close $report
        error "$clock: [dict get $untimed $clock] registers without an arrival"
    }
    if {![llength $ports]} {
        continue
    }
    set furthest [tcl::mathfunc::max {*}[lmap value $ports {expr {abs($value - $mean)}}]]
    puts $report [format \
        "%s port registers: %d, latency %.1f to %.1f ps, spread %.1f ps, furthest from the mean %.1f ps" \
        $clock [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
        [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] $furthest]
}
close $report
