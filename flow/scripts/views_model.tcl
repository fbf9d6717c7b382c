source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The SDC is the mode's sign-off SDC without set_driving_cell, because the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [current_design] $::env(VIEWS_MODEL)
