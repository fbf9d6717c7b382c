# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M7 straps cross the slices' M6 supply pins, M8 and M9 carry the supply across the top, and the top's supply
# pins are its M9 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.32 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 43.2 -offset 10.8 -extend_to_boundary
add_pdn_connect -grid top -layers {M7 M8}
# The stock via arrays break the kit's V8 spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# TOP_GRID_INSTANCES narrows the grid to the instances named, so that the supply check can be run on a grid that
# misses one.
if {[info exists ::env(TOP_GRID_INSTANCES)] && $::env(TOP_GRID_INSTANCES) != ""} {
  define_pdn_grid -name slices -macro -instances $::env(TOP_GRID_INSTANCES) -grid_over_boundary
} else {
  define_pdn_grid -name slices -macro -cells $::env(TOP_BLOCK) -grid_over_boundary
}
# Only the connection from the slices' M6 pins to the top's M7 straps. The stock V6 arrays stand 34 nm apart,
# where the kit wants 45, so the cut pitch is set.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
