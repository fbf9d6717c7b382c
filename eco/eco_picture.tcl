# Run as: QT_QPA_PLATFORM=offscreen openroad -exit eco/eco_picture.tcl, with LAYOUT_DB, ECO_CHANGES and LAYOUT_PNG set.
read_db $::env(LAYOUT_DB)

# Highlight groups by reason: hold buffers, transition buffers, setup and resized cells, and the second round's threshold-voltage swaps
set groups {hold 0 transition 1 setup 2 resize 3}
set changes {}
set csv [open $::env(ECO_CHANGES)]
gets $csv
gets $csv
while {[gets $csv line] >= 0} {
    lassign [split $line ,] name master x y orient change reason
    if {[dict exists $groups $reason]} {
        lappend changes $name [dict get $groups $reason]
    } elseif {[string match "*VT swap*" $reason]} {
        lappend changes $name 4
    }
}
close $csv

set picture_commands {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach {name group} $changes {
        gui::highlight_inst $name $group
    }
    save_image -width 1600 $::env(LAYOUT_PNG)
}
gui::show $picture_commands false
