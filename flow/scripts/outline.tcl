if {[env_var_exists_and_non_empty CORE_AREA]} {
    puts "Outline fixed by CORE_AREA: $::env(CORE_AREA)"
    return
}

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

# OUTLINE
# Taps do not exist yet. Each row segment gets two endcaps and a tap about every 100 um, and the rows beside the
# macros have seven segments (six pair channels and the context channel).
set util [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {$cell_area / $util + $macro_area}]
set width [expr {sqrt($core_area * $aspect)}]
set rows [expr {$width / $aspect / $row_height}]
set macro_rows [expr {42.0 / $row_height}]
set tap_count [expr {$rows * (2 + $width / 100.0) + $macro_rows * 2 * 6}]
set core_area [expr {($cell_area + $tap_count * $tap_area) / $util + $macro_area}]

# Height on a 2.16 um grid, the common multiple of the rows and the macros' M4 pin pitch.
set grid 2.16
set height [expr {$grid * round(sqrt($core_area / $aspect) / $grid)}]
set width [expr {0.432 * round($core_area / $height / 0.432)}]
set margin $::env(CORE_MARGIN)

puts [format "Cells %.0f um2 with scan flops, taps about %.0f um2, macros %.0f um2" \
    $cell_area [expr {$tap_count * $tap_area}] $macro_area]
puts [format "Core %.3f x %.3f um at %.0f%% utilization" $width $height $::env(FLOORPLAN_UTILIZATION)]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
