# HOLD UNCERTAINTY AFTER THE ECO
# Read ahead of the base's limits, so that for each clock these entries are the first that match and bind.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888             # 1.125 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pkt_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pkt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# DATA TRANSITION
# The base's limits already set max_slew_ns to 0.150, and an included file cannot set it again. The ECO's 100 ps
# stands in its SDC, whose set_max_transition the electrical check applies to every data net.
