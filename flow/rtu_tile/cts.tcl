source flow/rtu_tile/setup.tcl
set started [clock seconds]

# SLOW AND FAST CORNERS
define_corners slow fast
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(KIT_LIBS_SS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(KIT_LIBS_FF) {
    read_liberty -corner fast $lib
}
read_db $build_dir/place.odb
read_sdc $sdc
set_kit_rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set spine_x [expr {$core_left + $core_width / 2}]

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# CLOCK GATES
# Every gate takes the strongest LVT gate, since the RTL's x1 gate needs some
# 280 ps at SS to drive 40 registers. A gate of more than 32 registers is split
# into as many copies as that takes, each sharing the enable, test enable and
# clock: its registers are cut into columns and each column into rows, so that
# the copies' groups are about square. With 64 registers a gate's clock slew
# reached 117 ps at TT, against the limit of 60. A gate or copy of at most 19
# registers then takes the x5 gate, whose slew at that load is the x8 gate's at
# 32, for less than half the area. Splitting every gate into x5 copies of 19
# took more area than it saved, in the tree above the copies and in hold
# buffers. Each gate stands at the centre of its own registers.
set gate_cell ICGx8DC_ASAP7_75t_L
set gate_loads 32
set small_gate_cell ICGx5_ASAP7_75t_L
set small_gate_loads 19
set gate_master [[ord::get_db] findMaster $gate_cell]
set split_gates 0
set gate_copies 0

proc sorted_by {iterms axis} {
    set keyed [lmap iterm $iterms {
        set box [[$iterm getInst] getBBox]
        list [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}] $iterm
    }]
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

proc chunks {items count} {
    set size [expr {int(ceil([llength $items] / double($count)))}]
    set result {}
    for {set first 0} {$first < [llength $items]} {incr first $size} {
        lappend result [lrange $items $first [expr {$first + $size - 1}]]
    }
    return $result
}

foreach gate [get_cells -filter "is_clock_gate==1" *] {
    set inst [$block findInst [get_full_name $gate]]
    replace_cell $gate $gate_cell
    set loads [clock_loads $inst]
    set count [expr {int(ceil([llength $loads] / double($gate_loads)))}]
    if {$count > 1} {
        set xs [lmap iterm $loads { [[$iterm getInst] getBBox] xMin }]
        set ys [lmap iterm $loads { [[$iterm getInst] getBBox] yMin }]
        set span_x [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
        set span_y [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
        set columns [expr {min($count, max(1, round(sqrt($count * double($span_x) / $span_y))))}]
        set rows [expr {int(ceil($count / double($columns)))}]
        set groups {}
        foreach column [chunks [sorted_by $loads x] $columns] {
            lappend groups {*}[chunks [sorted_by $column y] $rows]
        }
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set suffix [expr {$index == 1 ? "_copy" : "_copy$index"}]
            set copy [odb::dbInst_create $block $gate_master "[$inst getName]$suffix"]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
            }
            set copy_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]$suffix"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setPlacementStatus PLACED
            $copy setLocation {*}[centre_of [clock_loads $copy]]
            incr gate_copies
        }
        incr split_gates
    }
    $inst setLocation {*}[centre_of [clock_loads $inst]]
}
set small_master [[ord::get_db] findMaster $small_gate_cell]
set small_gates 0
foreach gate [get_cells -filter "is_clock_gate==1" *] {
    set inst [$block findInst [get_full_name $gate]]
    if {[llength [clock_loads $inst]] <= $small_gate_loads} {
        $inst swapMaster $small_master
        incr small_gates
    }
}
detailed_placement
puts "cts: [llength [get_cells -filter "is_clock_gate==1" *]] clock gates, $split_gates of them split into $gate_copies more, $small_gates of them x5"

# CLOCK SPINE
# The root buffer stands under the clock pin and feeds a buffer at the core's
# centre, which drives the spine up and down the middle of the tile. A branch
# buffer on the spine at the centre of each of eight bands drives every
# register and clock gate in its band, and the tree builder fills in the
# leaves below each branch. Fed from the centre, the spine's far branches lag
# its near ones by about 15 ps at SS, where a spine fed from the pin lagged
# by about 50 ps.
set clock_buffer BUFx16f_ASAP7_75t_L
set branches 8
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $clock_buffer -net [get_nets clk] \
    -location [list $pin_x [expr {$core_bottom + $core_height - 1.0}]] -buffer_name clk_root -net_name clk_feed]
set middle [insert_buffer -buffer_cell $clock_buffer -net [get_nets -of_objects [get_pins -of_objects $root -filter "direction==output"]] \
    -location [list $spine_x [expr {$core_bottom + $core_height / 2}]] -buffer_name clk_middle -net_name clk_spine]
set spine [get_nets -of_objects [get_pins -of_objects $middle -filter "direction==output"]]

set sinks [get_pins -of_objects $spine -filter "direction==input"]
set band_height [expr {$core_height / $branches}]
set branch_nets {}
for {set band 0} {$band < $branches} {incr band} {
    set low [expr {$core_bottom + $band * $band_height}]
    set loads [lmap pin $sinks {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$y < $low || $y >= $low + $band_height} continue
        set pin
    }]
    set branch [insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
        -location [list $spine_x [expr {$low + $band_height / 2}]] -buffer_name clk_branch_$band -net_name clk_branch_$band]
    lappend branch_nets [get_nets -of_objects [get_pins -of_objects $branch -filter "direction==output"]]
}
detailed_placement
set_dont_touch [list $root $middle]
set_dont_touch [get_cells -of_objects [get_pins -of_objects $branch_nets -filter "direction==output"]]
set_dont_touch [get_nets -of_objects [get_pins -of_objects [list $root $middle] -filter "direction==output"]]

# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on data paths, so
# that the port registers stay close to the mean arrival. The tool settings
# name the builder's option for it (CTS_SKEW_OPTION).
if {![info exists ::env(CTS_SKEW_OPTION)] || $::env(CTS_SKEW_OPTION) eq ""} {
    error "cts: the tool settings give no option for the skew bound (CTS_SKEW_OPTION)"
}
set max_skew 40
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $branch_nets -buf_list BUFx12_ASAP7_75t_L $::env(CTS_SKEW_OPTION) $max_skew
set_propagated_clock [all_clocks]

# BAND BALANCE
# Bands without clock gates come out of the builder one level shallower than
# the others, up to 45 ps ahead at SS. Each band whose latest register is more
# than one step ahead of the tile's latest gets delay buffers in front of its
# branch buffer, one step at a time, to keep hold buffers off the paths
# between bands.
proc band_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [lindex [lmap term [$inst getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
        if {$output eq "" || [[$inst getMaster] isSequential] && ![get_property [get_cells [$inst getName]] is_clock_gate]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
            lappend pins {*}[band_registers [$output getNet]]
        }
    }
    return $pins
}

proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}

set delay_step 25
set delay_buffers 0
set designed [get_cells -of_objects [get_pins -of_objects $branch_nets -filter "direction==output"]]
unset_dont_touch $designed
unset_dont_touch $spine
estimate_parasitics -placement
set latest [latest_arrival [all_registers -clock_pins]]
foreach net $branch_nets {
    set branch [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set registers [band_registers [$block findNet [get_full_name $net]]]
    while {[latest_arrival $registers] < $latest - $delay_step} {
        set input [get_pins -of_objects $branch -filter "direction==input"]
        set delay [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $input -buffer_name clk_delay -net_name clk_delay]
        set_dont_touch $delay
        incr delay_buffers
        estimate_parasitics -placement
    }
}
set_dont_touch $designed
set_dont_touch $spine
detailed_placement
puts "cts: $delay_buffers delay buffers in front of the branches"

# SCAN ORDER
# The chains are stitched again along the clock leaves before any hold repair.
order_scan_chains $scan_strip_height $build_dir/scan_chains.json

# PORT BUDGETS BEHIND THE TREE
# With the tree built, the SDC puts each port budget on the register closest
# to the mean clock arrival, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
unset_case_analysis [get_ports test_mode]

# SETUP AND HOLD REPAIR
# HOLD_REPAIR_ARGS carries the router's own hold repair options, which the
# tool settings give.
set hold_margin 10
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
estimate_parasitics -placement
repair_design
repair_timing -setup
set buffers_before [llength [[ord::get_db_block] getInsts]]
repair_hold $hold_margin $hold_options
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $buffers_before}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
set report $build_dir/reports/cts
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $report/latency_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $report/skew_$corner.rpt
}
report_power -corner slow > $report/power.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_checks -path_delay max -corner slow -from [all_inputs] -format full_clock_expanded -digits 1 > $report/input_paths.rpt
report_checks -path_delay max -corner slow -to [all_outputs] -format full_clock_expanded -digits 1 > $report/output_paths.rpt
puts [format "cts: %d cells, %d hold buffers, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [llength [[ord::get_db_block] getInsts]] $hold_buffers \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]

save_stage cts
