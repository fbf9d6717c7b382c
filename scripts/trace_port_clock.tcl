# Clock arrival at every register on a port path, and at each cell and net of its clock path, for comparing two
# revisions. Run through ORFS's run target with TRACE_DB, TRACE_SPEF, TRACE_SDC (files in order) and TRACE_OUT set.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
foreach sdc $::env(TRACE_SDC) {
    read_sdc $sdc
}
read_spef $::env(TRACE_SPEF)
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers that an input port reaches, or that reach an output port, through logic alone.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set registers {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property [get_property $path endpoint] full_name]
    lappend registers [get_cells -of_objects [get_pins $pin]]
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 100000] {
    set start [get_property [get_property $path startpoint] full_name]
    set pins [get_pins -quiet $start]
    if {[llength $pins]} {
        lappend registers [get_cells -of_objects $pins]
    }
}
set seen {}
set out [open $::env(TRACE_OUT) w]
puts $out "# Written by scripts/trace_port_clock.tcl from $::env(TRACE_DB)"
puts $out "register\tclock\tarrival_ps\tclock_path"
foreach cell $registers {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set pins [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pins] != 1} {
        continue
    }
    set clocks [get_property $pins clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set arrival [get_property $pins arrival_max_rise]

    # The clock path from the port: each driver pin with its arrival, and the net that it drives.
    set path {}
    set pin $pins
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set path [linsert $path 0 "[get_full_name $driver]=[format %.2f [get_property $driver arrival_max_rise]]:[get_full_name $net]"]
        set inst_pins [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set next {}
        foreach input $inst_pins {
            if {[llength [get_property -quiet $input clocks]]} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    puts $out "$name\t[get_full_name [lindex $clocks 0]]\t[format %.3f $arrival]\t[join $path { }]"
}
close $out
puts "registers on port paths: [dict size $seen]"
