set mode $::env(FLOW_CHECK_MODE)
set constraints $::env(FLOW_CONSTRAINTS)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_CHECK_DB)

# STRICT QUERIES
# A query in the SDC that finds nothing, or an exception left without objects, stops the check.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {$id in {101 143 349 351 353 354 355 356 357 359 361 363 366 471 472 473}} {
        utl::error FLW 940 "SDC: $message"
    }
    ::sta::sta_warn_plain $id $message
}

switch $mode {
    flow {
        read_sdc $constraints/flow.sdc
    }
    func - shift {
        read_sdc $constraints/$mode.sdc
        read_sdc $constraints/common.sdc
    }
}

# CONSTRAINED ENDPOINTS
# Every mode is held to every item.
utl::redirectStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [utl::redirectStringEnd]
puts $setup_report
puts $endpoint_report
if {[string trim $setup_report] ne ""} {
    utl::error FLW 941 "check_setup is not clean in $mode mode"
}

# OpenSTA lists an endpoint that only an unclocked input reaches, such as a reset synchronizer's first stage, even
# when a set_max_delay from that input times it. Such an endpoint passes if it has a path with a finite slack.
set unconstrained {}
foreach line [lrange [split $endpoint_report \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e6} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained]} {
    utl::error FLW 945 "[llength $unconstrained] unconstrained endpoints in $mode mode: [lrange $unconstrained 0 9]"
}
utl::info FLW 942 "$mode mode: every SDC query matched, no endpoint left unconstrained"
