source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The SDC is the mode's sign-off SDC without set_driving_cell, because the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# MODEL
# Once timing has run with parasitics, write_timing_model puts the SDC's 5 fF port load into every clock-to-output
# table on top of the load that the table is indexed by, and set_load 0 does not undo it. The SPEF is therefore read
# again right before the model is written (see views-model-trap).
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [current_design] $::env(VIEWS_MODEL)
