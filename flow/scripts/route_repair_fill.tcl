source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_repair_route.odb

# FILL
check_antennas
filler_placement $::env(ROUTE_REPAIR_FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
