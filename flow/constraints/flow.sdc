# The flow places and repairs functional and shift paths together, so scan_en stays free here.
set ::scan_en_free 1
source $::env(FLOW_CONSTRAINTS)/func.sdc
set ::timed_ports {ingress egress scan}
source $::env(FLOW_CONSTRAINTS)/common.sdc

# SCAN PORTS
# The scan ports carry data only at the shift clock, so their setup is left to shift mode, where the clocks are
# 10 ns. Their hold stays, except for the pairings of scan_en's input delay with the other clock, which are no paths.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks pkt_clk]
set_false_path -hold -from [get_clocks pkt_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
