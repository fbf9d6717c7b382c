set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {$names eq {}} {
        utl::error FLW 920 "No port matches $pattern"
    }
    return $names
}

# INGRESS
# The ingress pins take the middle third of the north edge, above the demux.
set left [expr {$die_width / 3}]
set right [expr {2 * $die_width / 3}]
set_io_pin_constraint -region top:$left-$right -pin_names [port_names in_*]
set sided [port_names in_*]

# EGRESS
# Each lane's egress pins sit on the south edge below that lane's table macros.
set lane_span {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_lane\[(\d+)\]\.u_lane/} $name -> lane] || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[dict exists $lane_span $lane]} {
        lassign [dict get $lane_span $lane] left right
        dict set lane_span $lane [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
    } else {
        dict set lane_span $lane [list [$box xMin] [$box xMax]]
    }
}
# The region is kept half a micron inside the lane's macros, because the pin placer may set a pin's edge, not its
# centre, on the region's end, and the pin would then overhang the lane.
dict for {lane span} $lane_span {
    lassign [lmap edge $span {ord::dbu_to_microns $edge}] left right
    set left [expr {$left + 0.5}]
    set right [expr {$right - 0.5}]
    set names [list "out_ready\[$lane\]" "out_valid\[[expr {2 * $lane}]\]" "out_valid\[[expr {2 * $lane + 1}]\]"]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names "out_record\[$bit\]"
    }
    set_io_pin_constraint -region bottom:$left-$right -pin_names $names
    lappend sided {*}$names
}

# CLOCKS, RESETS AND SCAN
set west [concat [port_names *_clk] [port_names *_rst_n] [port_names scan_*]]
set_io_pin_constraint -region left:* -pin_names $west
lappend sided {*}$west

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {[llength [lsort -unique $sided]] != $signals} {
    utl::error FLW 921 "$signals signal ports, but [llength [lsort -unique $sided]] have an edge"
}
