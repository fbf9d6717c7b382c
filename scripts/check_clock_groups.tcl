proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INPUTS
set database $::env(CHECK_DB)
if {![file exists $database]} {
    fail "no database $database"
}
set handle [open $database rb]
set magic [read $handle 8]
close $handle
if {$magic ne "EHTABDAN"} {
    fail "$database is not an OpenROAD database"
}
read_db $database
puts "database $database"

# Slow corner Liberty for every Vt that the database uses, and the macros.
set library [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
set thresholds {}
set tree 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict set thresholds $vt 1
    }
    if {[regexp {^(BUF|INV)} $master]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                incr tree
            }
        }
    }
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    if {[dict exists $thresholds $vt]} {
        foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${name}_SS_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    read_liberty $library/$macro.lib
}

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# Parasitics from the routed SPEF where there is one, else estimated from placement.
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics $::env(CHECK_SPEF)"
} else {
    source [file join $::env(FLOW_HOME) platforms/asap7/setRC.tcl]
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}
if {$tree} {
    puts "clock tree of $tree buffers and inverters"
} else {
    puts "note: no clock tree yet, so these arrivals are over unbuffered clock nets"
}

# The timer fills in its arrivals at the first report.
report_checks -path_delay max -group_path_count 1 > /dev/null

# ARRIVALS
# The late arrival of the rising edge at each clock pin, in ps (the timer works in seconds).
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {[$path arrival] * 1e12}]
}

proc registers {cells} {
    set found {}
    foreach cell $cells {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend found $cell
        }
    }
    return $found
}

proc clock_pins {cells} {
    return [lmap cell $cells {get_pins [get_full_name $cell]/CLK}]
}

set groups 0
proc report_group {name pins} {
    if {![llength $pins]} {
        fail "group $name is empty"
    }
    set times [lmap pin $pins {arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off [tcl::mathfunc::max [expr {$high - $mean}] [expr {$mean - $low}]]
    puts [format "%-34s %5d  min %7.1f  max %7.1f  mean %7.1f  spread %6.1f  off mean %6.1f" \
        $name [llength $pins] $low $high $mean [expr {$high - $low}] $off]
    incr ::groups
    return $mean
}

puts [format "%-34s %5s  %s" group pins "late arrival of the rising edge, ps"]

# PORT REGISTERS
set egress {}
for {set lane 0} {$lane < 3} {incr lane} {
    set ports [get_ports [list "out_valid\[[expr {2 * $lane}]\]" "out_valid\[[expr {2 * $lane + 1}]\]"]]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend ports [get_ports "out_record\[$bit\]"]
    }
    set flops [registers [get_fanin -to $ports -startpoints_only -only_cells -flat]]
    report_group "egress lane $lane" [clock_pins $flops]
    lappend egress {*}$flops
}
report_group "egress, all lanes" [clock_pins $egress]

set inputs [get_ports -filter "direction == input" in_*]
set captured [registers [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
report_group "ingress, capturing in_*" [clock_pins $captured]
set launching [registers [get_fanin -to [get_ports in_ready*] -startpoints_only -only_cells -flat]]
report_group "ingress, launching in_ready" [clock_pins $launching]

# TABLE MACROS
# Each macro's clock pin against the flops that launch into its address and write data pins.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $macros] != 12} {
    fail "[llength $macros] table macros found, 12 expected"
}
foreach macro $macros {
    set name [get_full_name $macro]
    regexp {g_lane\[(\d)\].*g_machine\[(\d)\]} $name -> lane machine
    set launch [registers [get_fanin -to [get_pins "$name/addr_in* $name/wd_in*"] -startpoints_only -only_cells -flat]]
    set mean [report_group "table lane $lane machine $machine" [clock_pins $launch]]
    set clock [arrival [get_pins $name/clk]]
    puts [format "%-34s        macro clk %7.1f, %+6.1f from the mean above" "" $clock [expr {$clock - $mean}]]
}

# FIFO WRITE SIDES
for {set lane 0} {$lane < 3} {incr lane} {
    set write {}
    foreach cell [all_registers -clock pkt_clk -cells] {
        if {[string first "g_lane\[$lane\].u_fifo/" [get_full_name $cell]] == 0} {
            lappend write $cell
        }
    }
    report_group "FIFO write side lane $lane" [clock_pins $write]
}

puts "PASS  $groups groups reported; the limit on port registers is the sign-off clocks check's"
