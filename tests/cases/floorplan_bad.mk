# Flow settings that break the floorplan targets: 60% utilization, a die 10 um wider than the fixed outline and
# signal routing up to M9.
export FLOORPLAN_UTILIZATION = 60
export DIE_AREA = 0 0 326.224 82.08
export CORE_AREA = 2.16 2.16 324.064 79.92
export SCAN_CHAINS_CORE = 13
export SCAN_CHAINS_PKT = 3
export SCAN_CHAIN_LIMIT = 800
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
