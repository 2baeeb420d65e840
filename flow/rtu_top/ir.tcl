source flow/rtu_top/setup.tcl

# The placed top until a routed one exists. Results go to IR_DIR where it is set.
set ir_stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "place"}]
set ir_dir [expr {[info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$build_dir/ir"}]
load_stage $ir_stage SS
set_kit_rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# POWER AT 1.25 TIMES PEAK
# A power file, where given, holds the peak power of some instances (such as
# each tile's from a sign-off run), and the estimate covers the others.
set given [dict create]
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
    set channel [open $::env(IR_POWER_FILE)]
    while {[gets $channel line] >= 0} {
        lassign $line name watts
        dict set given $name $watts
    }
    close $channel
}
set matched 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set watts_per_um2 [expr {$peak_density * 1e-6 * $ir_scale}]
set total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set key [string map {\\ {}} [$inst getName]]
    if {[dict exists $given $key]} {
        set power [expr {[dict get $given $key] * $ir_scale}]
        incr matched
    } elseif {[$master isBlock]} {
        set power [expr {$area * $watts_per_um2}]
    } else {
        set power [expr {$area * $watts_per_um2 / $cell_utilization}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
if {$matched < [dict size $given]} {
    error "ir: [expr {[dict size $given] - $matched}] instances of the power file are not in the top"
}
puts [format "ir: %.1f mW at %.2f times peak, %d instances from the power file and the rest estimated, supply %.2f V" \
    [expr {$total * 1e3}] $ir_scale $matched $ir_supply]

# DROP
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/${net}_voltage.csv
}
