source flow/rtu_tile/setup.tcl

# The faulty copies of the grid come as DEF, the routed tile as a database.
if {[info exists ::env(IR_DEF)]} {
    read_kit TT
    read_def $::env(IR_DEF)
} else {
    load_stage final TT
}
set_kit_rules

# DROP ANALYSIS
# The scale and supply are those of the top's analysis, so that the two drops add.
set ir_scale 1.25
set ir_supply 0.7
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# POWER AT 1.25 TIMES PEAK
# Each cell draws the tile's peak power in proportion to its area, unless a
# power file gives the cells' own peak power. Taps, fillers and end caps draw none.
set given [dict create]
if {[info exists ::env(IR_POWER_FILE)] && $::env(IR_POWER_FILE) ne ""} {
    set channel [open $::env(IR_POWER_FILE)]
    while {[gets $channel line] >= 0} {
        lassign $line name watts
        dict set given $name $watts
    }
    close $channel
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    lappend cells [$inst getName] $area
    set cell_area [expr {$cell_area + $area}]
}
set tile_watts [expr {$::env(TILE_POWER_MW) * 1e-3}]
set total 0.0
set matched 0
foreach {name area} $cells {
    if {[dict size $given]} {
        # The power file names instances without the escapes of the database,
        # and it leaves out those that draw nothing.
        set key [string map {\\ {}} $name]
        set power 0.0
        if {[dict exists $given $key]} {
            set power [expr {[dict get $given $key] * $ir_scale}]
            incr matched
        }
    } else {
        set power [expr {$tile_watts * $ir_scale * $area / $cell_area}]
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
}
if {[dict size $given] && $matched < [dict size $given]} {
    error "ir: [expr {[dict size $given] - $matched}] instances of the power file are not cells of the tile"
}
puts [format "ir: %.2f mW over %d cells at %.2f times peak, supply %.2f V" \
    [expr {$total * 1e3}] [expr {[llength $cells] / 2}] $ir_scale $ir_supply]

# DROP
# With no sources given, the analysis feeds each net over its block pins, which
# are the M6 straps that the top's M7 straps land on.
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $ir_dir/${net}_voltage.csv
}
