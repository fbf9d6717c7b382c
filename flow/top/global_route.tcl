read_db $::env(TOP_RESULTS)/2_pins.odb
set_thread_count $::env(TOP_THREADS)

# M4 to M9: the slices block M1 to M6 and most of M7, so the routes to the far edge cross them on M8 and M9.
set_routing_layers -signal M4-M9
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose

write_db $::env(TOP_RESULTS)/3_global_route.odb
