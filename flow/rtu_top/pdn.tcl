source flow/rtu_top/setup.tcl

load_stage floorplan SS
set_kit_rules
# M8 and M9 carry no resistance in the platform, which the drop analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails feed the band's rows and rise to M7 by via stacks. M7 straps land on
# the tiles' M6 pins and leave most M7 tracks to vertical buses. M8 carries each
# bump column's current sideways, and M9 lies only under the bump columns.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]

# M9 UNDER THE BUMPS
# Every strap under a bump column is on the column's net, so that a pad covers
# only straps of its own net.
set columns {}
set bumps [open $bump_map]
gets $bumps
while {[gets $bumps line] >= 0} {
    lassign [split $line ,] name net x
    dict set columns $x $net
}
close $bumps
dict for {x net} $columns {
    foreach offset $m9_offsets {
        add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch 1000 -number_of_straps 1 \
            -offset [expr {$x + $offset}] -nets $net
    }
}

# VIAS
# pdngen's default arrays above M6 set cuts closer than the deck allows (V6 cuts
# stand 34 nm apart where 45 are needed), in the rails' via stacks too, so every
# connection that reaches M7 or above gets a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tile -macro -cells rtu_tile -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/pdn_grid_$net.rpt
}
save_stage pdn
