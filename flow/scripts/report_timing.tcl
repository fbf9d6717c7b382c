foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_REPORT_DB)
read_sdc $::env(FLOW_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_units
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# PATHS
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS
set cells 0
set flops 0
set buffers 0
set area 0.0
set threshold {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDFH* [$master getName]]} {
        incr flops
    }
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
        incr buffers
    }
    dict incr threshold [lindex [split [$master getName] _] end]
}
puts [format "Cells %d (flops %d, buffers %d), cell area %.1f um2, threshold flavours %s" $cells $flops $buffers $area $threshold]
