set block [ord::get_db_block]

# Follows a flop's clock back through clock gates and buffers to its clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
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

# Removes a net that lost its port, with the tie cells that drove only it.
proc drop_net {net} {
    foreach iterm [$net getITerms] {
        if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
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
foreach inst [dict values $flops] {
    if {[$inst getName] in $followers} {
        continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains [clock_port $inst] [list $x $y $inst]
}

# CHAINS BY LOCATION
# Each clock's flops are split into chains of equal length by x, and each chain runs up and down columns 6 um wide.
set chain_counts [dict create core_clk $::env(SCAN_CHAINS_CORE) pkt_clk $::env(SCAN_CHAINS_PKT)]
set first_chain [dict create core_clk 0 pkt_clk $::env(SCAN_CHAINS_CORE)]
set limit $::env(SCAN_CHAIN_LIMIT)
set tie_net [$block findNet scan_tie_low]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

dict for {clock members} $domains {
    set members [lsort -real -index 0 $members]
    set count [dict get $chain_counts $clock]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set start [expr {$chain * $total / $count}]
        set end [expr {($chain + 1) * $total / $count - 1}]
        set column_order {}
        foreach member [lrange $members $start $end] {
            lassign $member x y inst
            set column [expr {int(floor($x / 6.0))}]
            lappend column_order [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set order {}
        foreach member [lsort -integer -index 0 [lsort -real -index 1 $column_order]] {
            set inst [lindex $member 2]
            lappend order $inst
            if {[dict exists $second_stage [$inst getName]]} {
                lappend order [dict get $second_stage [$inst getName]]
            }
        }
        if {[llength $order] > $limit} {
            utl::error FLW 932 "Chain on $clock holds [llength $order] flops, over $limit"
        }

        # stitch scan_in, each QN to the next SI, and the last QN to scan_out
        set port [expr {[dict get $first_chain $clock] + $chain}]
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
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            drop_net $old
        }
        puts $report "$port $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
}
close $report

# The tie is left without loads once every chain is stitched.
if {[llength [$tie_net getITerms]] != 1} {
    utl::error FLW 933 "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net
