# REGISTER NAMES
# The canonical netlist is cleaned without -purge. With -purge, a register that drives a module port takes the
# port's name (table_wdata_q became table_data), and the constraints and the scan scripts find registers by their
# RTL names.
rename opt_clean orfs_opt_clean
proc opt_clean {args} {
    orfs_opt_clean {*}[lsearch -all -inline -not -exact $args -purge]
}
