set block [ord::get_db_block]

# Follows a flop's clock back through clock gates and buffers to its clock port, and notes whether it passed a gate.
proc clock_path {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gated 1
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    utl::error FLW 930 "No clock port found for [$inst getName]"
}

# Removes a net that lost its port and has no loads, with the port buffer and tie cell that drove only it.
proc drop_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_net $input
    }
}

# Tells whether a net is driven only from input ports, ties and the flops in sources, through logic alone.
proc from_sources {net sources memo} {
    upvar 1 $memo clean_nets
    if {[dict exists $clean_nets $net]} {
        return [dict get $clean_nets $net]
    }
    dict set clean_nets $net 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set clean_nets $net 1
            return 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    if {[string match SDFH* [$master getName]]} {
        set clean [dict exists $sources $inst]
    } else {
        set clean 1
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![from_sources $input $sources clean_nets]} {
                set clean 0
                break
            }
        }
    }
    dict set clean_nets $net $clean
    return $clean
}

# FLOPS BY CLOCK
# A synchronizer's second stage follows its first stage in the chain, so no chain ends on a first stage.
set flops {}
set second_stage {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [regsub {\$_.*$} [$inst getName] ""] $inst
    }
}
dict for {name inst} $flops {
    if {[string match */meta_q* $name]} {
        set partner [string map {meta_q sync_q} $name]
        if {![dict exists $flops $partner]} {
            utl::error FLW 931 "Synchronizer stage $name has no $partner"
        }
        dict set second_stage [$inst getName] [dict get $flops $partner]
    }
}
set followers [lmap inst [dict values $second_stage] {$inst getName}]

set domains {}
set clocks {}
set ungated {}
foreach inst [dict values $flops] {
    lassign [clock_path $inst] clock gated
    dict set clocks $inst $clock
    if {!$gated} {
        lappend ungated $inst
    }
    if {[$inst getName] in $followers} {
        continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains $clock [list $x $y $inst]
}

# FLOPS SET BY RESET
# Every chain ends on a flop whose value is known after reset, so that no scan_out is unknown in functional mode.
# Both reset pins and scan_en are held low for three edges (two synchronizer stages, then the register) with every
# other input unknown, and a flop is reset when a constant reaches its D pin. The constants cross the flops as case
# values on QN, which are removed again before placement. Gated flops are left out, as the gate may be closed then.
set_case_analysis 0 [get_ports {core_rst_n pkt_rst_n scan_en}]
set reset_flops {}
for {set edge 0} {$edge < 3} {incr edge} {
    set loaded {}
    foreach inst $ungated {
        if {![dict exists $reset_flops $inst]} {
            set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
            if {$value eq "0" || $value eq "1"} {
                dict set loaded $inst [expr {1 - $value}]
            }
        }
    }
    dict for {inst value} $loaded {
        set pin [sta::find_pin "[$inst getName]/QN"]
        set_case_analysis $value $pin
        dict set reset_flops $inst $pin
    }
}
unset_case_analysis [get_ports {core_rst_n pkt_rst_n scan_en}]
foreach pin [dict values $reset_flops] {
    unset_case_analysis $pin
}

# FLOPS THAT STAY KNOWN
# An end flop must also load only from input ports and reset flops, never from a macro or a register without reset.
# Synchronizer stages count as reset flops here, and so do the flops that Yosys names with a synchronous reset
# ($_SDFF_, $_SDFFE_) where synthesis folded the reset into logic that the constant check cannot resolve. The rule
# looks one register back only, so the four-state simulation of the netlist remains the proof.
set sources $reset_flops
foreach inst [dict values $flops] {
    if {[regexp {\$_SDFFE?_|/meta_q|/sync_q} [$inst getName]]} {
        dict set sources $inst 1
    }
}
set clean_nets {}
set known {}
foreach inst [dict keys $reset_flops] {
    set input [[$inst findITerm D] getNet]
    if {![regexp {/meta_q|/sync_q} [$inst getName]] && [from_sources $input $sources clean_nets]} {
        dict set known $inst 1
    }
}
utl::info FLW 935 "[dict size $reset_flops] flops are set by reset, and [dict size $known] of them outside\
    synchronizers load only from ports and reset flops"

# CHAINS BY LOCATION
# Each clock's flops are split by y into stripes of equal count, one for each chain. A chain runs east along the
# upper half of its stripe and back west along the lower half, so that it starts and ends near the west edge, where
# its scan ports are. Chains that ran along columns ended up to 180 um from their ports.
set chain_counts [dict create core_clk $::env(SCAN_CHAINS_CORE) pkt_clk $::env(SCAN_CHAINS_PKT)]
set first_chain [dict create core_clk 0 pkt_clk $::env(SCAN_CHAINS_CORE)]
set limit $::env(SCAN_CHAIN_LIMIT)

set chains {}
set holder {}
dict for {clock members} $domains {
    set members [lsort -real -index 1 $members]
    set count [dict get $chain_counts $clock]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {[dict get $first_chain $clock] + $chain}]
        set stripe [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set outbound [lsort -real -index 0 [lrange $stripe $half end]]
        set inbound [lsort -real -decreasing -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
        set units {}
        foreach member [concat $outbound $inbound] {
            set inst [lindex $member 2]
            dict set holder $inst $port
            if {[dict exists $second_stage [$inst getName]]} {
                lappend units [list $inst [dict get $second_stage [$inst getName]]]
            } else {
                lappend units [list $inst]
            }
        }
        dict set chains $port [list $clock $units]
    }
}

# CHAIN ENDS
# Each chain ends on a known flop of its clock. The pairs of a chain and a flop are taken shortest first, counting the
# hop from the chain's last flop and the flop's distance from the west edge, where scan_out leaves, until every
# chain has its end. The end flop may come from a neighbouring chain, because a stripe's west end may hold no reset
# flop.
set core [$block getCoreArea]
set pairs {}
set original {}
dict for {port chain} $chains {
    lassign $chain clock units
    set last [lindex $units end end]
    dict set original $port $last
    lassign [$last getLocation] last_x last_y
    foreach inst [dict keys $known] {
        if {[dict get $clocks $inst] eq $clock} {
            lassign [$inst getLocation] x y
            lappend pairs [list [expr {abs($x - $last_x) + abs($y - $last_y) + $x - [$core xMin]}] $port $inst]
        }
    }
}
set ends {}
set used {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance port inst
    if {![dict exists $ends $port] && ![dict exists $used $inst]} {
        dict set ends $port $inst
        dict set used $inst 1
    }
}
dict for {port chain} $chains {
    if {![dict exists $ends $port]} {
        utl::error FLW 934 "No flop on [lindex $chain 0] is left to end chain $port with a known value"
    }
}
dict for {port inst} $ends {
    set donor [dict get $holder $inst]
    lassign [dict get $chains $donor] clock units
    set position [lsearch -exact $units $inst]
    dict set chains $donor [list $clock [lreplace $units $position $position]]
}
dict for {port inst} $ends {
    lassign [dict get $chains $port] clock units
    dict set chains $port [list $clock [concat {*}$units $inst]]
}

# STITCHING
# scan_in, each QN to the next SI, and the last QN to scan_out
set tie_net [$block findNet scan_tie_low]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {port chain} $chains {
    lassign $chain clock order
    if {[llength $order] > $limit} {
        utl::error FLW 932 "Chain $port on $clock holds [llength $order] flops, over $limit"
    }
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
        drop_net $old
    }
    set end [dict get $ends $port]
    set added 0
    if {$end ne [dict get $original $port]} {
        lassign [[lindex $order end-1] getLocation] before_x before_y
        lassign [$end getLocation] x y
        set added [expr {abs($x - $before_x) + abs($y - $before_y)}]
    }
    puts $report [format "%d %s %d %s %s, from chain %d, %.2f um added" $port $clock [llength $order] \
        [[lindex $order 0] getName] [$end getName] [dict get $holder $end] [ord::dbu_to_microns $added]]
}
close $report

# The tie is left without loads once every chain is stitched.
if {[llength [$tie_net getITerms]] != 1} {
    utl::error FLW 933 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net
