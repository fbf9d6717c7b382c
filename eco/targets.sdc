# HOLD UNCERTAINTY
set_clock_uncertainty -hold 10 [all_clocks]

# DESIGN RULES
set_max_transition 100 [current_design]
