set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set case $::env(TRAP_CASE)
read_verilog $case/small.v
link_design small
read_spef $case/small.spef
read_sdc $case/small.sdc

# fresh: the model is the session's first timing; updated: timing ran first, as for a report; mended: timing ran
# first and the SPEF was read again, as the views' model session does
set sequence $::env(TRAP_SEQUENCE)
if {$sequence ni {fresh updated mended}} {
    error "unknown sequence $sequence"
}
if {$sequence ne "fresh"} {
    report_worst_slack -max
}
if {$sequence eq "mended"} {
    read_spef $case/small.spef
}
write_timing_model -library_name small -cell_name small $::env(TRAP_OUT)/$sequence.lib
