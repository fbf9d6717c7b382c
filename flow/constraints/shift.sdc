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
# scan_en is left free, so that its paths from the scan input budget (common.sdc) to every scan-enable pin, the
# scan flops' muxes and the clock gates' test enables, are timed for setup and hold against both shift clocks.
# With scan_en free, the functional paths are timed at the shift period too.

# PORTS
# common.sdc budgets these port groups in this mode.
set ::timed_ports scan
