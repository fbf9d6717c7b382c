# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition 100 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pkt_outside [at_mean_arrival pkt_clk]

set free_inputs {}
set free_outputs {}

# ingress on pkt_clk
set ingress_inputs [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
if {"ingress" in $::timed_ports} {
    set_input_delay {*}$pkt_outside -max 500 $ingress_inputs
    set_input_delay {*}$pkt_outside -min 0 $ingress_inputs
    set_output_delay {*}$pkt_outside -max 400 $ingress_outputs
    set_output_delay {*}$pkt_outside -min 0 $ingress_outputs
} else {
    lappend free_inputs {*}$ingress_inputs
    lappend free_outputs {*}$ingress_outputs
}

# egress on core_clk
set egress_inputs [get_ports -filter "direction == input" out_*]
set egress_outputs [get_ports -filter "direction == output" out_*]
if {"egress" in $::timed_ports} {
    set_input_delay {*}$core_outside -max 500 $egress_inputs
    set_input_delay {*}$core_outside -min 0 $egress_inputs
    set_output_delay {*}$core_outside -max 400 $egress_outputs
    set_output_delay {*}$core_outside -min 0 $egress_outputs
} else {
    lappend free_inputs {*}$egress_inputs
    lappend free_outputs {*}$egress_outputs
}

# scan, chains 0 to 12 on core_clk and 13 to 15 on pkt_clk
# The scan ports get half their clock's period, which is 5 ns in shift mode. scan_en reaches both domains, so its
# budget is given against both clocks.
if {"scan" in $::timed_ports} {
    foreach {clock first last} {core_clk 0 12 pkt_clk 13 15} {
        set outside [expr {$clock eq "core_clk" ? $core_outside : $pkt_outside}]
        set budget [expr {[get_property [get_clocks $clock] period] / 2}]
        for {set chain $first} {$chain <= $last} {incr chain} {
            set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
            set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
            set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
            set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
        }
        set_input_delay {*}$outside -max $budget -add_delay [get_ports scan_en]
        set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
    }
} else {
    lappend free_inputs {*}[get_ports scan_in*]
    lappend free_outputs {*}[get_ports scan_out*]
}

# Ports without a budget in this mode (ingress and egress in shift mode, scan data in functional mode) carry
# nothing that the mode times, so they are bounded like asynchronous pins, without a hold check.
if {[llength $free_inputs]} {
    set_max_delay 888.8 -ignore_clock_latency -from $free_inputs
    set_false_path -hold -from $free_inputs
}
if {[llength $free_outputs]} {
    set_max_delay 888.8 -ignore_clock_latency -to $free_outputs
    set_false_path -hold -to $free_outputs
}

# CROSSINGS
# Each synchronizer's first stage takes a Gray code or count from the other clock at its D pin. One core period
# bounds the skew between the bits, and hold has no meaning between the asynchronous clocks. The scan input of the
# same flop is an ordinary shift path and keeps both checks.
set first_stages [get_pins -hierarchical *_sync/meta_q*/D]
set_max_delay 888.8 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# The FIFO words are written on pkt_clk and read on core_clk only after the write pointer has passed two
# synchronizer stages, so their setup is bounded like the pointers and their hold is not checked.
set fifo_words [get_cells -hierarchical *u_fifo/g_entry*word_q*]
set_max_delay 888.8 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# The reset pins are asynchronous and feed only two-flop synchronizers in each domain.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports *_rst_n]
set_false_path -hold -from [get_ports *_rst_n]

# TABLE WRITE PORT
# lane_config holds table_wdata_q across every edge at which a table macro writes, the sweep included (an RTL assertion
# checks it), so the hold check from it to the macros' write data pins moves one cycle back. The address pins also
# sample at every read, so they keep their hold check and get hold buffers like the other macro inputs.
set table_data [get_cells -hierarchical *u_config/table_wdata_q*]
set table_data_pins [get_pins -hierarchical *u_table/u_macro/wd_in*]
set_multicycle_path -hold 1 -from $table_data -to $table_data_pins
