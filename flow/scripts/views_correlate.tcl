set design $::env(DESIGN_NAME)
set dir $::env(VIEWS_DIR)
set side $::env(CORRELATE_SIDE)
set out $::env(CORRELATE_OUT)
set load $::env(CORRELATE_LOAD)
set slew $::env(CORRELATE_SLEW)
read_lef $::env(TECH_LEF)

# FLAT NETLIST OR MODEL
# The flat side is timed with the very SDC that the model was written with. The model side is a wrapper with the
# model and its hold model as its only cell and gets the mode's clocks alone, since the models hold the block's
# exceptions.
if {$side eq "flat"} {
    source [file join [file dirname [info script]] views_libraries.tcl]
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $dir/$design.v
    link_design $design
    read_spef $dir/$::env(VIEWS_SPEF)
    # The port budgets are skipped as the SDC is read, because OpenSTA can't remove an input delay that refers to
    # a register's clock pin.
    set ::clock_tree_built 1
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::correlate_$command
        proc ::$command {args} {}
    }
    read_sdc $::env(CORRELATE_SDC)
    foreach command {set_input_delay set_output_delay} {
        rename ::$command {}
        rename ::correlate_$command ::$command
    }
} else {
    read_lef $dir/$design.lef
    read_liberty $::env(CORRELATE_MODEL)
    # The hold model serves the earliest arrivals, as a top reads it for its hold analysis.
    read_liberty -min $::env(CORRELATE_HOLD_MODEL)
    set channel [open $::env(CORRELATE_MODEL)]
    set text [read $channel]
    close $channel

    # Ports of the wrapper, from the model's pins
    set widths {}
    set directions {}
    foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            set top [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index) : $index}]
            dict set widths $base $top
        } else {
            set base $name
            dict set widths $base ""
        }
        dict set directions $base $direction
    }
    if {![dict size $directions]} {
        error "$::env(CORRELATE_MODEL) has no pins"
    }
    set wrapper ${design}_correlate
    set file [open $out/$wrapper.v w]
    puts $file "module $wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set top [dict get $widths $name]
        puts $file "  $direction [expr {$top eq "" ? "" : "\[$top:0\] "}]$name;"
    }
    puts $file "  $design u_model ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $out/$wrapper.v
    link_design $wrapper

    set ::clock_tree_built 1
    foreach sdc $::env(CORRELATE_MODE_SDC) {
        read_sdc $sdc
    }
}

# PORT CONDITIONS
# Every bound on a port path is removed, and each clock in turn gets zero delays on the data ports. A port that the
# mode bounds by set_max_delay is then timed as the clock check that the model holds for it.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {core_clk pkt_clk}} {
    error "the $side session defines the clocks [list $clocks]"
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
unset_path_exceptions -setup -from $inputs
unset_path_exceptions -setup -to $outputs
set_input_transition $slew [all_inputs]
set_load $load $outputs
write_sdc -no_timestamp $out/${side}_base.sdc
set channel [open $out/${side}_base.sdc]
set written [read $channel]
close $channel
foreach pattern {{^set_input_delay} {^set_output_delay} {^set_max_delay[^\n]*-(from|to) [^\n]*get_ports}} {
    if {[regexp -line $pattern $written line]} {
        error "a port condition is left after its removal: $line"
    }
}

# MEASUREMENTS
# One line per check: kind, port, clock, transition at the port, value in ps, the other end of the worst path.
# Setup and hold are the worst slack from the input into the clock's checks; clock-to-output is the latest and
# earliest arrival at the output from the clock's edge at its port.
proc record {kind port clock transition value other} {
    lappend ::lines [join [list $kind $port $clock $transition [format %.4f $value] $other] \t]
}

proc measure {table} {
    global clocks inputs outputs out
    set ::lines {}
    foreach clock $clocks {
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                foreach {delay kind} {max setup min hold} {
                    foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                            -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                        if {[get_name [get_property $end endpoint_clock]] ne $clock} {
                            continue
                        }
                        record $kind $name $clock $transition [get_property $end slack] \
                            [get_full_name [get_property $end endpoint]]
                    }
                }
            }
        }
        unset_input_delay -clock $clock $inputs

        set_output_delay 0 -clock $clock $outputs
        foreach port $outputs {
            set name [get_full_name $port]
            foreach transition {rise fall} {
                foreach delay {max min} {
                    foreach end [find_timing_paths -from [get_clocks $clock] -${transition}_to $port -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
                        set arrival [get_property [lindex [get_property $end points] end] arrival]
                        record output_$delay $name $clock $transition $arrival \
                            [get_full_name [get_property $end startpoint]]
                    }
                }
            }
        }

        # Combinational paths, timed with both port delays
        set_input_delay 0 -clock $clock $inputs
        foreach delay {max min} {
            foreach end [find_timing_paths -from $inputs -to $outputs -path_delay $delay -group_path_count 100000 \
                    -endpoint_path_count 1] {
                set points [get_property $end points]
                set value [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                record through_$delay [get_full_name [get_property $end endpoint]] $clock any $value \
                    [get_full_name [get_property $end startpoint]]
            }
        }
        unset_input_delay -clock $clock $inputs
        unset_output_delay -clock $clock $outputs
    }
    set file [open $out/$table.tsv w]
    puts $file [join $::lines \n]
    close $file
    puts "$table: [llength $::lines] measurements in $out/$table.tsv"
}

measure $side

# The flat side is timed again without its derates, as the model holds none of them.
if {$side eq "flat"} {
    unset_timing_derate
    measure flat_underated
}
