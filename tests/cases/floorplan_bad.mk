# Flow settings that break the floorplan targets: 60% utilization and signal routing up to M9.
export FLOORPLAN_UTILIZATION = 60
export FLOORPLAN_ASPECT = 4
export SCAN_CHAINS_CORE = 13
export SCAN_CHAINS_PKT = 3
export SCAN_CHAIN_LIMIT = 800
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
