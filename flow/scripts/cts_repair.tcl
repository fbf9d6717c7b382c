set block [ord::get_db_block]

# LEAF DRIVERS
# Where a tree's registers lie in two bands (the window registers of one literal), the tree builder leaves some leaf
# buffers at its branch points, up to 45 um from their registers, and their registers' clock slew rose to 62 ps at
# TT. Such a buffer is moved to the centre of its registers.
set leaf_limit [ord::microns_to_dbu 15]
set leaves_moved 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set count 0
            break
        }
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} {
        continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$driver getAvgXY] found x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $leaf_limit} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
        incr leaves_moved
    }
}
utl::info FLW 959 "Moved $leaves_moved leaf buffers to the centre of their registers"

# MACRO CLOCK DRIVERS
# Each macro gets a leaf buffer of its own beside its clock pin, so that hold repair after the tree sees the macro's
# real arrival. On the registers' leaf, the macro's 25 fF pin and a wire of up to 80 um took the pin to 167 ps at SS
# and 128 register clock pins over 75 ps. The buffer hangs on the net above the leaf that clocks most of the
# registers launching into the macro. Its own delay into the 25 fF pin and the longer wire above it made the macro
# up to 49 ps later than those registers, so a macro that is later than them by more than the tolerance moves one
# level up the tree, where it stays if that brings it closer.
proc leaf_of_registers {prefix} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] eq "NULL"} {
            dict incr counts [$net getName]
        }
    }
    if {![dict size $counts]} {
        utl::error FLW 955 "No register under $prefix on an ungated leaf"
    }
    return [lindex [lsort -integer -stride 2 -index 1 -decreasing $counts] 0]
}

proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return NULL
    }
    return [[[$driver getInst] findITerm A] getNet]
}

proc clock_arrival {inst pin} {
    return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] arrival_max_rise]
}

set macro_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_index 0
set macro_buffers {}
foreach macro_name $::cts_macros {
    set macro [$block findInst $macro_name]
    set prefix [regsub {/u_(table|ram)/u_macro$} [string map {\\ {}} $macro_name] /]
    set leaf [$block findNet [leaf_of_registers $prefix]]
    set registers {}
    foreach iterm [$leaf getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers [$iterm getInst]
        }
    }

    # beside the pin, outside the macro's halo
    set pin [$macro findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set halo [$macro getHalo]
    set gap [ord::microns_to_dbu 0.5]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - ($halo eq "NULL" ? 0 : [$halo xMin]) - $gap - [$macro_master getWidth]}]
    } else {
        set x [expr {[$box xMax] + ($halo eq "NULL" ? 0 : [$halo xMax]) + $gap}]
    }
    set buffer [odb::dbInst_create $block $macro_master clock_macro_buffer[incr macro_index]]
    $buffer setLocation $x [expr {$pin_y - [$macro_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set parent [net_above $leaf]
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block clock_macro_net$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    dict set macro_buffers $buffer [list $macro $registers $parent]
}

proc macro_lateness {macro registers} {
    set sum 0.0
    foreach inst $registers {
        set sum [expr {$sum + [clock_arrival $inst CLK]}]
    }
    return [expr {[clock_arrival $macro clk] - $sum / [llength $registers]}]
}

estimate_parasitics -placement
set moved {}
dict for {buffer entry} $macro_buffers {
    lassign $entry macro registers parent
    set late [macro_lateness $macro $registers]
    set above [net_above $parent]
    if {$late > $::env(CTS_BALANCE_TOLERANCE) && $above ne "NULL"} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $above
        dict set moved $buffer [list $late $parent $above]
    }
}
if {[dict size $moved]} {
    estimate_parasitics -placement
    set restored 0
    dict for {buffer entry} $moved {
        lassign $entry late parent above
        lassign [dict get $macro_buffers $buffer] macro registers
        if {abs([macro_lateness $macro $registers]) > abs($late)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $parent
            incr restored
        }
    }
    if {$restored} {
        estimate_parasitics -placement
    }
}
dict for {buffer entry} $macro_buffers {
    lassign $entry macro registers
    utl::info FLW 956 [format "%s clocked by %s from %s, %+.1f ps from its registers' mean" [$macro getName] \
        [$buffer getName] [[[$buffer findITerm A] getNet] getName] [macro_lateness $macro $registers]]
}

# LATENCY BALANCE
# The tree builder gives the clock gates and the free registers of each tap trees of their own, and balances
# neither against the other taps. Each tree root on a tap gets delay buffers in front of it, until the mean late
# arrival of its registers is within half a buffer of the latest root of its clock.
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {![$master isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins {*}[registers_below [$output getNet]]
                }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc delay_in_front {iterm name} {
    set block [ord::get_db_block]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
    lassign [$iterm getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$delay findITerm Y] connect $net
    $iterm connect $net
}

# Tree roots, their registers and the latest mean arrival of each clock
set roots {}
set means {}
dict for {tap clock} $::cts_taps {
    foreach iterm [[$block findNet $tap] getITerms] {
        if {![$iterm isOutputSignal]} {
            set pins [registers_below [[[$iterm getInst] findITerm Y] getNet]]
            dict set roots $iterm [list $clock $pins]
            dict set means $iterm [mean_arrival $pins]
        }
    }
}
set latest {}
dict for {iterm root} $roots {
    set clock [lindex $root 0]
    if {![dict exists $latest $clock] || [dict get $means $iterm] > [dict get $latest $clock]} {
        dict set latest $clock [dict get $means $iterm]
    }
}

# One buffer in front of the root furthest behind measures the step, and every root then gets its count at once.
set deficits [dict map {iterm mean} $means {expr {[dict get $latest [lindex [dict get $roots $iterm] 0]] - $mean}}]
set earliest [lindex [lsort -stride 2 -index 1 -real -decreasing $deficits] 0]
set earliest_clock [lindex [dict get $roots $earliest] 0]
set delay_count 0
set added {}
if {[dict get $latest $earliest_clock] - [dict get $means $earliest] > $::env(CTS_BALANCE_TOLERANCE)} {
    delay_in_front $earliest ${earliest_clock}_delay[incr delay_count]
    dict incr added $earliest
    estimate_parasitics -placement
    set step [expr {[mean_arrival [lindex [dict get $roots $earliest] 1]] - [dict get $means $earliest]}]
    dict set means $earliest [expr {[dict get $means $earliest] + $step}]
    utl::info FLW 958 [format "Delay buffer step %.1f ps" $step]
    dict for {iterm root} $roots {
        lassign $root clock pins
        set count [expr {round(([dict get $latest $clock] - [dict get $means $iterm]) / $step)}]
        for {set index 0} {$index < $count} {incr index} {
            delay_in_front $iterm ${clock}_delay[incr delay_count]
            dict incr added $iterm
        }
    }
    estimate_parasitics -placement
}
dict for {iterm root} $roots {
    lassign $root clock pins
    set count [expr {[dict exists $added $iterm] ? [dict get $added $iterm] : 0}]
    utl::info FLW 957 [format "%s: %d registers below %s, %d delay buffers, mean arrival %.1f (latest %.1f before)" \
        $clock [llength $pins] [[$iterm getInst] getName] $count [mean_arrival $pins] [dict get $latest $clock]]
}

# EGRESS PORT REGISTERS
# The egress budgets count from the mean arrival of every core_clk register. The out_ready paths into the queue's
# output registers are the block's shortest (500 ps of input delay, then the queue's pop logic), and missed setup by
# 3 to 14 ps at global route, while the paths from the same registers to out_valid and out_record have hundreds of
# ps to spare. The egress registers of each lane (those that capture out_ready or drive out_valid and out_record) are
# therefore aimed CTS_EGRESS_LATE after the mean, well inside the port skew limit: their pins on each leaf get delay
# buffers of their own, a stage at a time. A leaf stage adds about 37 ps, more than a root's step, so each stage is
# measured and taken out again when it leaves the registers further from their aim than they were.
set core_pins {}
dict for {iterm root} $roots {
    lassign $root clock pins
    if {$clock eq "core_clk"} {
        lappend core_pins {*}$pins
    }
}
set core_mean [mean_arrival $core_pins]

proc remove_delay {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set egress_index 0
for {set lane 0} {[llength [get_ports -quiet "out_ready\[$lane\]"]]} {incr lane} {
    set ports [get_ports [list "out_valid\[[expr {2 * $lane}]\]" "out_valid\[[expr {2 * $lane + 1}]\]"]]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend ports [get_ports "out_record\[$bit\]"]
    }
    set cells [concat [get_fanin -to $ports -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_ports "out_ready\[$lane\]"] -endpoints_only -only_cells -flat]]
    set pins {}
    foreach cell $cells {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend pins [get_pins [get_full_name $cell]/CLK]
        }
    }
    # Sorted by name, because the pin objects' own names are addresses, and their order set the delay buffers'
    # names and net order, so that two builds routed differently.
    set named [lsort -unique -dictionary -index 0 [lmap pin $pins {list [get_full_name $pin] $pin}]]
    set pins [lmap entry $named {lindex $entry 1}]
    set aim [expr {$core_mean + $::env(CTS_EGRESS_LATE)}]
    set offset [expr {[mean_arrival $pins] - $aim}]
    set short [expr {-$offset}]

    # egress clock pins by leaf net
    set leaves {}
    foreach pin $pins {
        dict lappend leaves [get_nets -of_objects $pin] $pin
    }
    set stages 0
    while {$offset < 0} {
        set next {}
        set inserted {}
        dict for {leaf loads} $leaves {
            incr egress_index
            set sum_x 0
            set sum_y 0
            foreach pin $loads {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]
            set y [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]
            insert_buffer -buffer_cell [$delay_master getName] -net $leaf -load_pins $loads \
                -location [list $x $y] -buffer_name clock_egress_delay$egress_index -net_name clock_egress_net$egress_index
            set net [get_nets -of_objects [lindex $loads 0]]
            [sta::sta_to_db_net $net] setSigType CLOCK
            foreach iterm [[sta::sta_to_db_net $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend inserted [[$iterm getInst] getName]
                }
            }
            dict set next $net $loads
        }
        estimate_parasitics -placement
        set measured [expr {[mean_arrival $pins] - $aim}]
        if {abs($measured) >= abs($offset)} {
            foreach name $inserted {
                remove_delay $name
            }
            estimate_parasitics -placement
            break
        }
        set offset $measured
        set leaves $next
        incr stages
    }
    utl::info FLW 960 [format "egress lane %d: %d registers %.1f ps short of their aim, %d delay stages on %d leaves, now %+.1f ps from the core_clk mean" \
        $lane [llength $pins] $short $stages [dict size $leaves] [expr {[mean_arrival $pins] - $core_mean}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc

# TIMING REPAIR
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
