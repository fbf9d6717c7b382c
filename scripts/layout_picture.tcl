# Run as: QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl, with LAYOUT_DB and LAYOUT_PNG set.
read_db $::env(LAYOUT_DB)

set picture_commands {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1600 $::env(LAYOUT_PNG)
}
gui::show $picture_commands false
