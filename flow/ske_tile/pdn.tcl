# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The M6 straps are the tile's supply pins, which the top's M7 straps cross.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $grid_rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing \
    -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid tile -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing \
    -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
