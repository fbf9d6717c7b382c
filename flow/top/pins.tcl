read_db $::env(TOP_RESULTS)/1_floorplan.odb

# PIN REGIONS
# The ports face the neighbours of the processor's stack: ingress on the north edge towards the payload buffer,
# egress on the south edge towards the rule evaluator, clocks, resets and scan on the west edge as in the block.
set_io_pin_constraint -pin_names [get_ports {u*_in_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {u*_out_*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {u*_core_* u*_pkt_* u*_scan_*}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks

# PORT SIDES
set block [ord::get_db_block]
set sides [dict create]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin == "" || [$pin getPlacementStatus] == "NONE"} {
    utl::error FLW 10 "port [$bterm getName] has no placed pin"
  }
  set box [$pin getBBox]
  set die [$block getDieArea]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  dict incr sides $edge
}
puts "top pins by edge: $sides"

write_db $::env(TOP_RESULTS)/2_pins.odb
