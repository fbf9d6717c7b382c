# SCAN ENABLE TREE
# Placement buffers scan_en along one Steiner tree over the whole die, which gave a chain of about 60 buffers and
# 4.9 ns from the port to the last scan-enable pin. The chain is taken out and the pins are split by location into
# groups, each driven by its own buffer, in levels up to the port's input buffer. Repair then sizes the tree like
# any other net.
set block [ord::get_db_block]
set db [ord::get_db]
set leaf_group 32
set upper_group 8

set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
    set input_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$input_buffer getMaster] getName]]} {
        set root [[$input_buffer findITerm Y] getNet]
    }
}

# Sinks below the root, and the buffers between
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend old_buffers $inst
            set out [[$inst findITerm Y] getNet]
            lappend old_nets $out
            lappend pending $out
        } else {
            lappend sinks $iterm
        }
    }
}

foreach inst $old_buffers {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
}

proc scan_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size items {iterm x y}, split in halves across the wider spread
proc scan_tree_split {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_tree_split [lrange $sorted 0 $half-1] $size] \
        [scan_tree_split [lrange $sorted $half end] $size]]
}

# Each group's buffer stands on the site of the member nearest the group's centre, which is placeable.
set items [lmap iterm $sinks {list $iterm {*}[scan_tree_point $iterm]}]
set level 0
set buffers 0
set size $leaf_group
while {[llength $items] > $upper_group} {
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
    set next {}
    set index 0
    foreach group [scan_tree_split $items $size] {
        set count [llength $group]
        set cx [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double($count))}]
        set cy [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double($count))}]
        set nearest [lindex [lsort -integer -index 0 [lmap item $group {
            list [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}] [lindex $item 1] [lindex $item 2]
        }]] 0]
        set name "scan_en_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        $buffer setLocation [expr {[lindex $nearest 1] - [$master getWidth] / 2}] \
            [expr {[lindex $nearest 2] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        set input [$buffer findITerm A]
        lappend next [list $input {*}[scan_tree_point $input]]
        incr index
        incr buffers
    }
    set items $next
    set size $upper_group
    incr level
}
foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $root
}
utl::info FLW 905 "scan_en: [llength $old_buffers] placement buffers removed, [llength $sinks] pins under\
    $buffers buffers in $level levels"
