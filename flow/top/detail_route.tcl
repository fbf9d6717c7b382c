read_db $::env(TOP_RESULTS)/3_global_route.odb
set_thread_count $::env(TOP_THREADS)

set_routing_layers -signal M4-M9
detailed_route -output_drc $::env(TOP_REPORTS)/route_drc.rpt -verbose 1

# ROUTED NETS
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] == "NULL" || [$net getWire] == ""} {
    incr unrouted
    puts "unrouted: [$net getName]"
  }
}
puts "signal nets without wires: $unrouted"
check_antennas -report_file $::env(TOP_REPORTS)/antennas.rpt

write_db $::env(TOP_RESULTS)/4_route.odb
write_def $::env(TOP_RESULTS)/4_route.def
if {$unrouted > 0} {
  utl::error FLW 20 "$unrouted signal nets have no wires"
}
