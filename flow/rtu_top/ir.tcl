source flow/rtu_top/setup.tcl

load_stage place SS
set_kit_rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# POWER AT 1.25 TIMES PEAK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set watts_per_um2 [expr {$peak_density * 1e-6 * $ir_scale}]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isEndCap] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set power [expr {$area * $watts_per_um2}]
    } else {
        set power [expr {$area * $watts_per_um2 / $cell_utilization}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
puts [format "ir: %.1f mW at %.2f times the estimated peak" [expr {$total * 1e3}] $ir_scale]

# DROP
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build_dir/ir/$net.vsrc -voltage_file $build_dir/ir/${net}_voltage.csv
}
