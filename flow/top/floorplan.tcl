set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_LEF)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_DESIGN)

# OUTLINE
# Both instances and the die corners sit on a grid of 8.64 um, the common multiple of the site (0.054 x 0.27 um)
# and of every layer's track pitch. The block was built at the origin with the same tracks, so its pins then
# fall on the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round($::env(TOP_GRID) * $dbu)}]
set margin [expr {round($::env(TOP_MARGIN) * $dbu)}]
set channel [expr {round($::env(TOP_CHANNEL) * $dbu)}]
set master [[$block findInst u0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {2 * $height + $channel + 2 * $margin}]
set lower_y $margin
set upper_y [expr {$margin + $height + $channel}]
foreach value [list $margin $upper_y] {
  if {$value % $grid != 0} {
    utl::error FLW 1 "origin [expr {double($value) / $dbu}] um is off the [expr {double($grid) / $dbu}] um grid"
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $platform/openRoad/make_tracks.tcl

# INSTANCES
# u0 is the northern slice. Both are placed R0, so that each slice's ingress faces north and its egress south.
place_macro -macro_name u0 -location [list [expr {double($margin) / $dbu}] [expr {double($upper_y) / $dbu}]] \
  -orientation R0 -exact
place_macro -macro_name u1 -location [list [expr {double($margin) / $dbu}] [expr {double($lower_y) / $dbu}]] \
  -orientation R0 -exact
foreach {name y} [list u0 $upper_y u1 $lower_y] {
  set location [[$block findInst $name] getLocation]
  if {[lindex $location 0] != $margin || [lindex $location 1] != $y} {
    utl::error FLW 2 "$name placed at $location, expected $margin $y"
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS ON TRACK
# Every signal pin centre of both instances must lie on a preferred-direction track of its layer.
set off_track 0
set on_track 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] != "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set rect [$iterm getBBox]
    set track_grid [$block findTrackGrid $layer]
    if {[$layer getDirection] == "HORIZONTAL"} {
      set tracks [$track_grid getGridY]
      set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
    } else {
      set tracks [$track_grid getGridX]
      set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr off_track
      if {$off_track <= 5} {
        puts "off track: [$inst getName]/[[$iterm getMTerm] getName] [$layer getName] at $centre"
      }
    } else {
      incr on_track
    }
  }
}
puts "instance signal pins on track: $on_track, off track: $off_track"
if {$off_track > 0} {
  utl::error FLW 3 "$off_track instance pin shapes are off the top's tracks"
}

# POWER GRID
source $::env(TOP_SCRIPTS)/pdn.tcl

write_db $::env(TOP_RESULTS)/1_floorplan.odb
