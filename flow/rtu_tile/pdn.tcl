source flow/rtu_tile/setup.tcl

load_stage floorplan SS

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails follow the rows. M5 and M6 straps form the mesh, and the M6
# straps become the pins that the top's M7 straps land on.
define_pdn_grid -name tile -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

save_stage pdn
