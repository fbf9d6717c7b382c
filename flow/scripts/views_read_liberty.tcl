set design $::env(DESIGN_NAME)
# A bad input's session logs and lists its ports apart from the views' own.
set log_file [expr {[info exists ::env(VIEWS_LOG)] ? $::env(VIEWS_LOG) : "$::env(VIEWS_DIR)/read_check.log"}]
set ports_dir [expr {[info exists ::env(VIEWS_PORTS)] ? $::env(VIEWS_PORTS) : "$::env(VIEWS_DIR)/ports"}]
set liberty $::env(VIEWS_DIR)/${design}_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).lib
if {[info exists ::env(VIEWS_MODEL)]} {
    set liberty $::env(VIEWS_MODEL)
}
read_liberty $liberty

# The kit's nominal voltage at each corner
set voltages {SS 0.63 FF 0.77}

set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
    error "$liberty holds [llength $cell] cells named $design"
}
set library [[$cell liberty_library] name]
set channel [open $liberty]
if {[string match *.gz $liberty]} {
    zlib push gunzip $channel
}
set text [read $channel]
close $channel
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

# ARCS AGAINST THE MODE'S CHECKS
# Every input check and every clock that launches into an output, as the netlist's session of this mode and corner
# listed them, needs its arc in the model (setup_rising, hold_rising, rising_edge), and the model has no other.
set model {}
set pin ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;} $line -> type]} {
        set kind [dict get {setup_rising {input setup} hold_rising {input hold} rising_edge output} $type]
        dict set model "$kind $pin $related" 1
    }
}
set expected {}
set file [open $::env(VIEWS_TIMED)]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 4} {
        error "$::env(VIEWS_TIMED): unparsed line '$line'"
    }
    lassign $line side check port clock
    set kind [expr {$side eq "output" ? "output" : "$side $check"}]
    dict set expected "$kind $port $clock" 1
}
close $file
if {![dict size $expected]} {
    error "$::env(VIEWS_TIMED) lists no port checks"
}
set counts {}
set missing {}
foreach key [dict keys $expected] {
    set kind [lrange $key 0 end-2]
    dict incr counts "$kind timed"
    if {[dict exists $model $key]} {
        dict incr counts "$kind arcs"
    } else {
        lappend missing $key
    }
}
set extra {}
foreach key [dict keys $model] {
    if {![dict exists $expected $key]} {
        lappend extra $key
    }
}
set tally [join [lmap kind {{input setup} {input hold} output} {
    format "%s %d of %d" $kind [expr {[dict exists $counts "$kind arcs"] ? [dict get $counts "$kind arcs"] : 0}] \
        [expr {[dict exists $counts "$kind timed"] ? [dict get $counts "$kind timed"] : 0}]
}] ", "]
if {[llength $missing] || [llength $extra]} {
    set log [open $log_file a]
    puts $log "FAIL  $liberty: arcs for the mode's port checks $tally, [llength $missing] missing\
        (first [lrange [lsort -dictionary $missing] 0 2]), [llength $extra] without a check\
        (first [lrange [lsort -dictionary $extra] 0 2])"
    close $log
    error "$liberty lacks [llength $missing] arcs of the mode's port checks and has [llength $extra] others"
}

set ports [open $ports_dir/liberty_$::env(VIEWS_MODE)_$::env(VIEWS_CORNER).txt w]
puts $ports [join [lsort -dictionary $signals] \n]
close $ports
set log [open $log_file a]
puts $log "PASS  $liberty: library $library, cell $design at $voltage V, [llength $signals] signal pins,\
    supplies [list $supplies], arcs $arcs, arcs for the mode's port checks $tally"
close $log
