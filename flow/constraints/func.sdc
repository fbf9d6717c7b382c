# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name pkt_clk -period 1250 [get_ports pkt_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks pkt_clk]
set_clock_uncertainty -hold 5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {![info exists ::scan_en_free]} {
    # Functional mode holds scan_en low. The flow sets scan_en_free instead, so that the shift paths are placed and repaired too.
    set_case_analysis 0 [get_ports scan_en]
}

# PORTS
# common.sdc budgets these port groups in this mode.
set ::timed_ports {ingress egress}
