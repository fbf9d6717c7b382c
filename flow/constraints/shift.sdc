# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pkt_clk -period 10000 [get_ports pkt_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks pkt_clk]
set_clock_uncertainty -hold 5 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Shift mode holds scan_en high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS
# common.sdc budgets these port groups in this mode.
set ::timed_ports scan
