set block [ord::get_db_block]

# SCAN PINS
# The pins are placed before global placement moves the chain ends and heads away from where the chains were
# stitched, which left scan_out pins up to 60 um along the west edge from their port buffers. Each scan pin now moves
# along the west edge to the height of the cells on its net, on the pin grid, clear of the other west pins.
set grid [ord::microns_to_dbu 0.096]
set core [$block getCoreArea]
set die [$block getDieArea]
set taken {}
set scan {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq "" || [$box xMin] != [$die xMin]} {
        continue
    }
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
        dict set taken [expr {[$box yMin] / $grid}] $name
        continue
    }
    set sum 0
    set count 0
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        incr sum $y
        incr count
    }
    if {!$count} {
        utl::error FLW 945 "Scan pin $name has no cell on its net"
    }
    lappend scan [list [expr {$sum / $count}] $name [[$box getTechLayer] getName] [$box getDX] [$box getDY]]
}

set low [expr {([$core yMin] + $grid - 1) / $grid}]
set high [expr {([$core yMax] - $grid) / $grid}]
foreach pin [lsort -integer -index 0 $scan] {
    lassign $pin target name layer width height
    set want [expr {max($low, min($high, round(double($target) / $grid)))}]
    for {set offset 0} {$offset <= $high - $low} {incr offset} {
        set slot [expr {$want + $offset}]
        if {$slot <= $high && ![dict exists $taken $slot]} {
            break
        }
        set slot [expr {$want - $offset}]
        if {$slot >= $low && ![dict exists $taken $slot]} {
            break
        }
    }
    dict set taken $slot $name
    set y [ord::dbu_to_microns [expr {$slot * $grid + $height / 2}]]
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns [expr {[$die xMin] + $width / 2}]] $y] \
        -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
}
utl::info FLW 946 "Moved [llength $scan] scan pins to the height of their cells"

source [file join [file dirname [info script]] global_connect.tcl]
