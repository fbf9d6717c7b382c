source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_named.odb

# setRC.tcl gives the vias their resistance, in the units of the Liberty read above. Without it the vias have none,
# and run record-4's repair read setup 11.5 ps better than sign-off did.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_repair.spef
