source [file join [file dirname [info script]] views_libraries.tcl]
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The SDC is the mode's sign-off SDC without set_driving_cell, because the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max
report_worst_slack -min

# OUTPUT ARRIVALS
# Earliest and latest arrival at each output from each clock, for the hold model. write_timing_model leaves the
# derates out of every arc, so they are unset here too. The arrivals are read at the port's vertex, so that an
# output whose hold the mode does not check still gets its earliest arrival.
unset_timing_derate
report_worst_slack -max
set clock_port {}
foreach clock [all_clocks] {
    dict set clock_port [get_name $clock] [get_full_name [get_property $clock sources]]
}
set arrivals {}
foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                # Only paths launched by a register's clock pin; an input's delay would otherwise count too
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] \
                        -> clock edge launch] || $launch eq "NULL"} {
                    continue
                }
                set key [list [get_full_name $port] [dict get $clock_port $clock] \
                    [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}] $transition]
                set time [expr {[$path arrival] * 1e12}]
                if {[dict exists $arrivals $key $side]} {
                    set time [tcl::mathfunc::$side $time [dict get $arrivals $key $side]]
                }
                dict set arrivals $key $side $time
            }
            $paths finish
        }
    }
}
if {![dict size $arrivals]} {
    error "no output has an arrival from a register"
}
set file [open $::env(VIEWS_ARRIVALS) w]
dict for {key times} $arrivals {
    if {![dict exists $times min] || ![dict exists $times max]} {
        error "[lrange $key 0 1] [lindex $key 3] has only a [dict keys $times] arrival"
    }
    puts $file [join [list {*}$key [format %.4f [dict get $times min]] [format %.4f [dict get $times max]]] \t]
}
close $file
puts "[dict size $arrivals] output arrivals in $::env(VIEWS_ARRIVALS)"

# MODEL
# Once timing has run with parasitics, write_timing_model puts the SDC's 5 fF port load into every clock-to-output
# table on top of the load that the table is indexed by, and set_load 0 does not undo it. The SPEF is therefore read
# again right before the model is written (see views-model-trap).
read_spef $::env(VIEWS_SPEF)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [current_design] $::env(VIEWS_MODEL)
