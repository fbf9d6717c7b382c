set design $::env(DESIGN_NAME)
set liberty $::env(VIEWS_DIR)/${design}_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).lib
read_liberty $liberty

# The kit's nominal voltage at each corner
set voltages {SS 0.63 FF 0.77}

set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
    error "$liberty holds [llength $cell] cells named $design"
}
set library [[$cell liberty_library] name]
set text [read [open $liberty]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || $voltage != [dict get $voltages $::env(VIEWS_CORNER)]} {
    error "$liberty is not at $::env(VIEWS_CORNER) ([dict get $voltages $::env(VIEWS_CORNER)] V)"
}
# write_timing_model gives the supplies as plain input pins without arcs.
set signals {}
set supplies {}
set arcs {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd] || [$port name] in {VDD VSS}} {
        lappend supplies [$port name]
    } elseif {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend signals [[$members next] bus_name]
        }
        $members finish
    } else {
        lappend signals [$port bus_name]
    }
}
$iterator finish
foreach type {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path} {
    dict set arcs $type [regexp -all "timing_type\\s*:\\s*$type;" $text]
}
if {![dict get $arcs setup_rising] || ![dict get $arcs rising_edge]} {
    error "$liberty has no setup or no clock-to-output arc"
}

set ports [open $::env(VIEWS_DIR)/ports/liberty_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).txt w]
puts $ports [join [lsort -dictionary $signals] \n]
close $ports
set log [open $::env(VIEWS_DIR)/read_check.log a]
puts $log "PASS  $liberty: library $library, cell $design at $voltage V, [llength $signals] signal pins,\
    supplies [list $supplies], arcs $arcs"
close $log
