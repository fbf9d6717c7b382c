set block [ord::get_db_block]
estimate_parasitics -placement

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

# MACRO CLOCK PINS
# Each macro joins the leaf net that clocks most of the registers launching into it, so that its clock arrives
# with theirs.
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

foreach macro_name $::cts_macros {
    set macro [$block findInst $macro_name]
    set prefix [regsub {/u_(table|ram)/u_macro$} [string map {\\ {}} $macro_name] /]
    set leaf [leaf_of_registers $prefix]
    [$macro findITerm clk] connect [$block findNet $leaf]
    utl::info FLW 956 "[$macro getName] clocked by $leaf"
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
