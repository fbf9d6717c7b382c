# SECOND SLEW REPAIR
# After the flow's repairs, hold buffers and the incremental routes left 25 to 39 pins at up to 160 ps on the global
# routes, mostly on wide nets of 20 to 25 loads in the feeder and the configuration logic. Slew is repaired once more
# on the final global routes, with the same margin. Its buffers cost up to 7 ps of setup, so timing is repaired
# again after it, and the moved cells are routed again.
estimate_parasitics -global_routing
utl::info FLW 947 "Before the second slew repair: [sta::max_slew_violation_count] slew violations"
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 948 [format "After the second slew repair: %d slew violations, setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 949 [format "After timing repair: %d slew violations, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
write_guides $::env(RESULTS_DIR)/route.guide
