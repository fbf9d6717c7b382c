set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunks and trees are routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own. Their clock pins are taken off now and joined to the
# register tree after it is built (cts_repair.tcl).
set ::cts_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 950 "Macro [$inst getName] has no clock"
    }
    lappend ::cts_macros [$inst getName]
    $pin disconnect
}
utl::info FLW 951 "Took [llength $::cts_macros] macro clock pins off their clocks"

# TRUNKS AND ARMS
# Each clock runs from its west pin along the north band to the centre of the strip, unloaded. There it drives
# one arm for each group of registers, and each arm drives the group's own tree. Trunk and arms are buffered
# often enough that their delay is mostly in cells, which the latency balance after the tree can match at every
# corner.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_y [expr {[$core yMax] - [ord::microns_to_dbu 1.5]}]
set trunk_step [ord::microns_to_dbu $::env(CTS_TRUNK_STEP)]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set ::cts_taps {}

proc trunk_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# GROUPS
# The table macros of each lane mark its span of the strip, and the lanes meet halfway between their macros. On
# core_clk each lane's span below the top of the macro row is one group and the north band another. On pkt_clk each
# lane's span is one group: the FIFO write side and the ingress logic placed above that lane.
set spans {}
set row_top 0
foreach inst [$block getInsts] {
    if {![regexp {^g_lane\[(\d+)\]\.u_lane/} [string map {\\ {}} [$inst getName]] -> lane]
        || ![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set row_top [expr {max($row_top, [$box yMax])}]
    if {[dict exists $spans $lane]} {
        lassign [dict get $spans $lane] left right
        dict set spans $lane [list [expr {min($left, [$box xMin])}] [expr {max($right, [$box xMax])}]]
    } else {
        dict set spans $lane [list [$box xMin] [$box xMax]]
    }
}
set lanes [lsort -integer [dict keys $spans]]
set borders {}
foreach lane [lrange $lanes 0 end-1] {
    lappend borders [expr {([lindex [dict get $spans $lane] 1] + [lindex [dict get $spans [expr {$lane + 1}]] 0]) / 2}]
}

proc lane_at {x borders} {
    set lane 0
    foreach border $borders {
        if {$x >= $border} {
            incr lane
        }
    }
    return $lane
}

foreach clock {core_clk pkt_clk} {
    set port [$block findBTerm $clock]
    set root [$port getNet]

    set members {}
    foreach iterm [$root getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$clock eq "core_clk" && $y > $row_top} {
            set group north
        } elseif {$clock eq "core_clk"} {
            set group lane[lane_at $x $borders]
        } else {
            set group fifo[lane_at $x $borders]
        }
        dict lappend members $group $iterm
    }

    # trunk from the pin to the centre
    set start [expr {[[$port getBBox] xMax] + [ord::microns_to_dbu 1]}]
    set stages [expr {int(ceil(double($centre_x - $start) / $trunk_step))}]
    set centre $root
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set x [expr {$start + ($centre_x - $start) * $stage / $stages}]
        set centre [trunk_buffer $trunk_master ${clock}_trunk$stage $x $trunk_y $centre]
    }

    # One arm for each group runs along the north band to above the group's centroid, and the group's tree is
    # driven from a tap at the centroid.
    dict for {group iterms} $members {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr sum_x $pin_x
            incr sum_y $pin_y
        }
        set group_x [expr {$sum_x / [llength $iterms]}]
        set group_y [expr {$sum_y / [llength $iterms]}]
        set stages [expr {max(1, int(ceil(abs(double($group_x - $centre_x)) / $trunk_step)))}]
        set net $centre
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set x [expr {$centre_x + ($group_x - $centre_x) * $stage / $stages}]
            set net [trunk_buffer $trunk_master ${clock}_arm_${group}_$stage $x $trunk_y $net]
        }
        set tap [trunk_buffer $trunk_master ${clock}_tap_$group $group_x $group_y $net]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $tap
        }
        dict set ::cts_taps [$tap getName] $clock
        utl::info FLW 953 [format "%s %s: %d sinks around (%.1f, %.1f) um, %d arm buffers" $clock $group \
            [llength $iterms] [ord::dbu_to_microns $group_x] [ord::dbu_to_microns $group_y] $stages]
    }
}

# TREE BUILDER
# Only the nets listed here get trees: every tap and every gated clock. CTS_ARGS replaces the flow's own arguments.
set tree_nets [dict keys $::cts_taps]
foreach tap [dict keys $::cts_taps] {
    foreach iterm [[$block findNet $tap] getITerms] {
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend tree_nets [[$gated getNet] getName]
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "] \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_TRUNK_BUFFER)]
utl::info FLW 954 "Tree builder on [llength $tree_nets] nets: [dict size $::cts_taps] taps and their gated clocks"
