set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}

# START UTILIZATION
# The outline is fixed, so a netlist change shows here as a change of utilization. Taps do not exist yet: each row
# segment gets two endcaps and a tap about every 100 um, and the rows beside the macros have seven segments.
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set tap_count [expr {$height / $row_height * (2 + $width / 100.0) + 42.0 / $row_height * 2 * 6}]
set free_area [expr {$width * $height - $macro_area}]
set utilization [expr {100.0 * ($cell_area + $tap_count * $tap_area) / $free_area}]
utl::info FLW 940 [format "Core %.3f x %.3f um (fixed), cells %.0f um2 with scan flops, taps about %.0f um2, macros %.0f um2" \
    $width $height $cell_area [expr {$tap_count * $tap_area}] $macro_area]
utl::info FLW 941 [format "Utilization at the start %.2f%% against %d%%" $utilization $::env(FLOORPLAN_UTILIZATION)]
