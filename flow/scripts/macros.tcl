set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# MACROS BY NAME
set tables {}
set context ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram_256x64"
        && [regexp {^g_lane\[(\d+)\]\.u_lane/g_machine\[(\d+)\]\.u_machine/u_table/u_macro$} $name -> lane machine]} {
        dict set tables $lane $machine $inst
    } elseif {$master eq "fakeram7_256x34" && $name eq "u_context/u_ram/u_macro"} {
        set context $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 910 "Macro $name ($master) has no place in the floorplan"
    }
}
set lanes [lsort -integer [dict keys $tables]]
if {$context eq "" || [llength $lanes] < 2} {
    utl::error FLW 911 "Expected the context macro and the table macros of every lane"
}
foreach lane $lanes {
    if {[lsort -integer [dict keys [dict get $tables $lane]]] ne {0 1 2 3}} {
        utl::error FLW 912 "Lane $lane does not have four table macros"
    }
}

# ROW OF MACROS
# West to east, each lane holds two facing pairs (MY then R0), so both macros of a pair put their pins into one
# channel. The context macro sits between the pairs of the middle lane, its pins facing west into a channel of its own.
set table_width [ord::dbu_to_microns [[[dict get $tables [lindex $lanes 0] 0] getMaster] getWidth]]
set context_width [ord::dbu_to_microns [[$context getMaster] getWidth]]
set macro_height [ord::dbu_to_microns [[$context getMaster] getHeight]]
set channel $::env(MACRO_CHANNEL)
set context_channel $::env(MACRO_CONTEXT_CHANNEL)
set middle [lindex $lanes [expr {[llength $lanes] / 2}]]

# Width left over after the narrowest channels widens the pair channels to their limit, then the context channel,
# and the rest opens gaps between the lanes. One um covers the snapping of thirteen macros to the site grid.
set pairs [expr {2 * [llength $lanes]}]
set used [expr {$pairs * (2 * $table_width + $channel) + $context_channel + $context_width + 1.0}]
set spare [expr {$core_right - $core_left - $used}]
if {$spare < 0} {
    utl::error FLW 913 [format "The macro row needs %.2f um more width" [expr {-$spare}]]
}
set widen [expr {min($spare / $pairs, $::env(MACRO_CHANNEL_MAX) - $channel)}]
set channel [expr {$channel + $widen}]
set spare [expr {$spare - $pairs * $widen}]
set widen [expr {min($spare, $::env(MACRO_CONTEXT_CHANNEL_MAX) - $context_channel)}]
set context_channel [expr {$context_channel + $widen}]
set lane_gap [expr {($spare - $widen) / ([llength $lanes] - 1)}]

# The north band holds the ingress, the lane buffers and the context logic, the south band and the channels hold
# the rest of each lane. The band heights give both sides the same density at the start.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set north_area 0.0
set south_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[\d+\]\.u_lane/(g_machine|u_filter|u_encoder|u_queue|u_config)} $name]} {
        set south_area [expr {$south_area + $area}]
    } else {
        set north_area [expr {$north_area + $area}]
    }
}
set core_width [expr {$core_right - $core_left}]
set band_height [expr {$core_top - $core_bottom - $macro_height - 2 * $halo_y}]
set channel_area [expr {($pairs * ($channel - 2 * $halo_x) + $context_channel - 2 * $halo_x) * $macro_height}]
set density [expr {($north_area + $south_area) / ($core_width * $band_height + $channel_area)}]
set north_height [expr {$north_area / $density / $core_width}]
set grid 2.16
set row_bottom [expr {$core_bottom + $grid * round(($band_height - $north_height + $halo_y) / $grid)}]
utl::info FLW 914 [format "Cells north %.0f um2, south and channels %.0f um2, %.0f%% of the rows; macro row at y = %.2f um" \
    $north_area $south_area [expr {100 * $density}] $row_bottom]

# Each macro goes on the site grid, and place_macro puts its pins on the M4 tracks. The next one starts at its
# east edge.
proc place_macro_at {inst x y orient} {
    set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
    set site 0.054
    set x [expr {$core_left + $site * ceil(($x - $core_left) / $site - 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

set x $core_left
set channels {}
foreach lane $lanes {
    foreach pair {0 1} {
        if {$lane == $middle && $pair == 1} {
            lappend channels [list $x [expr {$x + $context_channel}]]
            set x [place_macro_at $context [expr {$x + $context_channel}] $row_bottom R0]
        }
        set x [place_macro_at [dict get $tables $lane [expr {2 * $pair}]] $x $row_bottom MY]
        lappend channels [list $x [expr {$x + $channel}]]
        set x [place_macro_at [dict get $tables $lane [expr {2 * $pair + 1}]] [expr {$x + $channel}] $row_bottom R0]
    }
    set x [expr {$x + $lane_gap}]
}
if {$x - $lane_gap > $core_right + 1e-3} {
    utl::error FLW 915 "The macro row runs past the core"
}

# HALOS
# Halos keep cells about 2 um off the pin edges, and tapcell cuts the rows to match on both sides of every macro.
# The halo is one site short of the row cut, because tapcell rounds the cut onto the site grid and the endcaps must
# stay outside the halo. The channels carry no density cap: global placement counts a blockage with a density cap
# as a full one, so in run full-1 it took the channels out of the free area (13,933 um2 fixed against 8,801 um2 of
# macros), raised its target density from 0.60 to 0.80 and left the bands at 80 to 97% and the channels at 1 to 5%.
set halo [ord::microns_to_dbu [expr {$halo_x - 0.054}]]
foreach inst [concat $context [concat {*}[lmap lane $lanes {dict values [dict get $tables $lane]}]]] {
    $inst setHalo $halo [ord::microns_to_dbu $halo_y] $halo [ord::microns_to_dbu $halo_y] 0
}
