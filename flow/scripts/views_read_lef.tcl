set design $::env(DESIGN_NAME)
set lef $::env(VIEWS_DIR)/$design.lef
read_lef $::env(TECH_LEF)
read_lef $lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$lef defines no macro $design"
}
set signals {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies "[$term getName] ([llength [[lindex [$term getMPins] 0] getGeometry]] shapes)"
    } else {
        lappend signals [$term getName]
    }
}
set layers {}
foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
}
if {![llength $signals] || ![llength $supplies]} {
    error "$lef: macro $design has [llength $signals] signal and [llength $supplies] supply pins"
}

set ports [open $::env(VIEWS_DIR)/ports/lef.txt w]
puts $ports [join [lsort -dictionary $signals] \n]
close $ports
set log [open $::env(VIEWS_DIR)/read_check.log a]
puts $log [format "PASS  %s: macro %s, %.3f x %.3f um, %d signal pins, supplies %s, obstructions on %s" $lef $design \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $signals] \
    [join $supplies ", "] [join [dict keys $layers] " "]]
close $log
