# The flow places and repairs functional and shift paths together, so scan_en stays free here.
set ::scan_en_free 1
source $::env(FLOW_CONSTRAINTS)/func.sdc
set ::timed_ports {ingress egress scan}
source $::env(FLOW_CONSTRAINTS)/common.sdc

# SCAN PORTS
# The scan ports carry data only at the shift clock, so their setup is left to shift mode, where the clocks are
# 10 ns. Their hold stays, for scan_en against both clocks as in shift mode: the functional clocks rise together at
# time zero, so each pairing's hold check is the one that shift mode makes.
set_false_path -setup -from [get_ports {scan_en scan_in*}]
set_false_path -setup -to [get_ports scan_out*]
