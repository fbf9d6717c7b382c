# The synthesized netlist is read without constraints. scan_flops.tcl reads flow.sdc once the scan flops are in.
