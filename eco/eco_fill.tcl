# Fill and extraction of the ECO's routed database (the first round's last step).
# eco/eco.tcl writes its routed database before fill, so that a failure here does not cost the detailed route.
# The fill takes the fillers and decaps of every threshold voltage that the ECO may place, since the placer fills a
# gap beside an SLVT cell only with SLVT fillers (DPL-0050 without them).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FILL_START_DB)
set block [ord::get_db_block]

if {[[ord::get_db] findMaster AO21x1_ASAP7_75t_SL] eq "NULL"} {
    set lefs [lsearch -all -inline $::env(ADDITIONAL_LEFS) *_SL_1x_*]
    if {[llength $lefs] != 1} {
        error "no single SLVT LEF among ADDITIONAL_LEFS: [list $lefs]"
    }
    read_lef -library [lindex $lefs 0]
}

proc timing_summary {label} {
    utl::info FLW 990 [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
        %d slew violations" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}

# FILL
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# RESULT
# The database is written before the extraction: extract_parasitics encodes every wire again and drops the
# router's patch shapes (DEF RECT; 100,259 of them in clean-1's final database), whose metal the GDS then lacks.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_1_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# CONSTRAINTS
# As in the first round: the flow's constraints with the ECO's targets on top, read after the extraction.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/flow.sdc
read_sdc $::env(ECO_TARGETS_SDC)
timing_summary "After the ECO, extracted"
