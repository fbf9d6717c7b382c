proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

# INPUTS
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set limit $::env(CHECK_LIMIT)
if {![file exists $database]} {
    fail "no database $database"
}
set handle [open $database rb]
set magic [read $handle 8]
close $handle
if {$magic ne "EHTABDAN"} {
    fail "$database is not an OpenROAD database"
}
if {$corner ni {SS FF}} {
    fail "corner $corner is not SS or FF"
}
read_db $database
puts "database $database, corner $corner"

# Liberty of this corner alone for every Vt that the database uses, and the macros' typical views.
set library [file join $::env(FLOW_HOME) platforms/asap7/lib/NLDM]
set thresholds {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict set thresholds $vt 1
    }
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    if {[dict exists $thresholds $vt]} {
        foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${name}_${corner}_nldm_2*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    read_liberty $library/$macro.lib
}

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# A routed database must come with its SPEF: estimated parasitics would understate the long clock wires.
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
    fail "no SPEF for $database"
}
read_spef $::env(CHECK_SPEF)
puts "parasitics $::env(CHECK_SPEF)"
report_checks -path_delay max -group_path_count 1 > /dev/null

# CLOCK PINS
# Every input pin on a clock net: the register, clock gate and macro clock pins, and the inputs of the tree's own
# buffers and inverters.
set pins 0
set over {}
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set pin [get_pins $name]
        if {$pin eq ""} {
            fail "timer has no pin $name"
        }
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        if {$slew eq ""} {
            fail "no slew at $name"
        }
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} {
            lappend over $name
        }
    }
}
if {!$pins} {
    fail "no clock pins found on clock nets"
}
puts [format "%d clock pins, worst %.1f ps at %s" $pins $worst $worst_pin]
if {[llength $over]} {
    fail [format "clock transition at %s: %d of %d clock pins over %s ps, first %s" $corner [llength $over] $pins \
        $limit [lrange $over 0 4]]
}
puts [format "PASS  clock transition at %s: %d clock pins, worst %.1f ps, at most %s ps" $corner $pins $worst $limit]
