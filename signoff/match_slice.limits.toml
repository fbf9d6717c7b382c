kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0           # each table macro
fakeram7_256x34 = 1.0          # context macro

[timing]
max_slew_ns = 0.150            # data nets; clock nets 100 ps in the SDC
max_delay_ns = 0.8888          # Gray pointers and asynchronous inputs

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.005, 0.035]

# SCAN SHIFT CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "pkt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# INGRESS AND EGRESS
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.4]

# SCAN PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_gbps"          # sustained workload, three lanes
min = 26.5

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"        # 316.224 x 82.08 um, about 4:1
min = 25955.0
max = 25956.5
