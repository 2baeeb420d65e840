source flow/rtu_top/setup.tcl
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
free_test_inputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / [llength $iterms] / $::dbu}] [expr {double($y) / [llength $iterms] / $::dbu}]]
}

proc output_net {cell} {
    get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]
}

# CLOCK GATES
# Every gate takes the strongest LVT gate. A gate of more than 32 registers
# is split into copies of at most 32 along the longer side of its group, each
# sharing the enable, test enable and clock, so that no gate needs a tree of
# its own behind it. Each gate then stands at the centre of its registers.
set gate_cell ICGx8DC_ASAP7_75t_L
set gate_loads 32
set gate_master [[ord::get_db] findMaster $gate_cell]
proc gate_loads {inst} {
    lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}
foreach gate [get_cells -filter "is_clock_gate==1" *] {
    replace_cell $gate $gate_cell
    set inst [$block findInst [get_full_name $gate]]
    set loads [gate_loads $inst]
    set parts [expr {([llength $loads] + $gate_loads - 1) / $gate_loads}]
    if {$parts > 1} {
        set xs [lmap iterm $loads { [[$iterm getInst] getBBox] xMin }]
        set ys [lmap iterm $loads { [[$iterm getInst] getBBox] yMin }]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set keyed [lmap iterm $loads x $xs y $ys { list [expr {$span_x > $span_y ? $x : $y}] $iterm }]
        set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
        set size [expr {([llength $sorted] + $parts - 1) / $parts}]
        for {set part 1} {$part < $parts} {incr part} {
            set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$part"]
            foreach term {CLK ENA SE} {
                [$copy findITerm $term] connect [[$inst findITerm $term] getNet]
            }
            set copy_net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_copy$part"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setPlacementStatus PLACED
            $copy setLocation {*}[lmap value [centre_of [gate_loads $copy]] { expr {round($value * $dbu)} }]
        }
    }
    lassign [centre_of [gate_loads $inst]] x y
    place_inst -name [get_full_name $gate] -location [list $x $y]
}
detailed_placement

# BAND TRUNK
# The clock enters on the west edge and runs east along the middle of the band,
# between the two rows of tiles, whose clock pins face the band. A root buffer
# at the pin and a repeater halfway drive the trunk to a driver at the middle
# of the columns of tiles. From there two arms run west and east to a pair
# driver in each column, on the band's centre line at the column's pin, so
# that the northern and the southern tile of a pair hang on stubs of equal
# length. Trunk and arms are routed twice as wide and twice as far apart as
# the layer's own rule.
set clock_buffer BUFx24_ASAP7_75t_L
set pair_buffer BUFx16f_ASAP7_75t_L
create_ndr -name clock_trunk -width *2 -spacing *2
set tile_pins [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction==input"] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} continue
    set pin
}]
set columns {}
foreach pin $tile_pins {
    set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
    lassign [centre_of [list $iterm]] x y
    dict lappend columns [format %.0f $x] $pin
    dict set pin_ys [get_full_name $pin] $y
}
set pair_ys {}
dict for {column pins} $columns {
    if {[llength $pins] == 2} {
        lappend pair_ys [expr {([dict get $pin_ys [get_full_name [lindex $pins 0]]] + [dict get $pin_ys [get_full_name [lindex $pins 1]]]) / 2}]
    }
}
set trunk_y [expr {[tcl::mathop::+ {*}$pair_ys] / [llength $pair_ys]}]
set column_xs [lsort -real [dict keys $columns]]
set middle_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
puts [format "cts: %d tile clock pins in %d columns, trunk at y %.1f um, middle at x %.1f um" \
    [llength $tile_pins] [llength $column_xs] $trunk_y $middle_x]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set loads [get_pins -of_objects [get_nets clk] -filter "direction==input"]
set middle [insert_buffer -buffer_cell $clock_buffer -load_pins $loads -location [list $middle_x $trunk_y] \
    -buffer_name clk_middle -net_name clk_arms]
set repeater [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins -of_objects $middle -filter "direction==input"] \
    -location [list [expr {($port_x + $middle_x) / 2}] $trunk_y] -buffer_name clk_repeater -net_name clk_trunk_east]
set root [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins -of_objects $repeater -filter "direction==input"] \
    -location [list $port_x $port_y] -buffer_name clk_root -net_name clk_trunk_west]
set designed [list $root $repeater $middle]
foreach column $column_xs {
    set pair [insert_buffer -buffer_cell $pair_buffer -load_pins [dict get $columns $column] \
        -location [list $column $trunk_y] -buffer_name clk_pair -net_name clk_pair]
    dict set pair_of $column $pair
    lappend designed $pair
}

# TOP FEED
# The top's own registers and gates hang on a feed buffer beside the middle
# driver, and the tree builder fills in the tree below it.
set top_loads [lmap pin [get_pins -of_objects [output_net $middle] -filter "direction==input"] {
    if {[get_cells -of_objects $pin] in $designed} continue
    set pin
}]
set feed [insert_buffer -buffer_cell $clock_buffer -load_pins $top_loads -location [list $middle_x [expr {$trunk_y + 1.0}]] \
    -buffer_name clk_feed -net_name clk_feed]
lappend designed $feed
foreach cell [list $root $repeater $middle] {
    assign_ndr -ndr clock_trunk -net [get_full_name [output_net $cell]]
}
detailed_placement
set_dont_touch $designed
foreach cell [lrange $designed 0 end-1] {
    set_dont_touch [output_net $cell]
}

# CLOCK TREE
# The skew bound keeps the builder from spending skew on data paths. The tool
# settings name the builder's option for it (CTS_SKEW_OPTION).
if {![info exists ::env(CTS_SKEW_OPTION)] || $::env(CTS_SKEW_OPTION) eq ""} {
    error "cts: the tool settings give no option for the skew bound (CTS_SKEW_OPTION)"
}
set max_skew 40
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [output_net $feed] [get_nets reg_clk]] \
    -buf_list BUFx12_ASAP7_75t_L $::env(CTS_SKEW_OPTION) $max_skew
set_propagated_clock [all_clocks]

# FEED BALANCE
# The tiles' registers follow their pins by the tile's own insertion, which
# the builder does not see behind the pair drivers. The timing model gives it
# as max_clock_tree_path. The feed gets delay buffers in front, one at a time,
# until the latest top register is within one step of the latest tile
# register.
set model [lsearch -inline -glob $::env(KIT_LIBS_SS) *rtu_tile*]
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> tile_insertion]} {
    error "cts: $model gives no max_clock_tree_path for the tile's clock pin"
}
proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
estimate_parasitics -placement
unset_dont_touch [output_net $middle]

# COLUMN BALANCE
# The arms' wire puts the middle column's tiles about 50 ps before the outer
# ones (u_tile0 and u_tile5 at 356.5 ps mean, u_tile2 and u_tile3 at 405.2 ps,
# flat timing of release 1.0 at SS). Every column gets delay buffers in front
# of its pair driver, one at a time, as long as each leaves its pins no later
# than the latest column's (a buffer that would is taken out again), so that
# the tiles are clocked closer together, the latest register stays where it
# was, and the mean over all the unit's registers, from which flat timing
# takes the port budgets, does not fall ahead of the top's own registers.
set delay_step 25
set column_slack 5
proc column_arrival {column} {
    latest_arrival [dict get $::columns $column]
}
set column_buffers 0
set before [lmap column $column_xs { column_arrival $column }]
set latest_column [tcl::mathfunc::max {*}$before]
foreach column $column_xs {
    set pair [dict get $pair_of $column]
    while {[column_arrival $column] < $latest_column - $delay_step / 2.0} {
        unset_dont_touch $pair
        set delay [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins -of_objects $pair -filter "direction==input"] \
            -buffer_name clk_column -net_name clk_column]
        set_dont_touch $pair
        estimate_parasitics -placement
        if {[column_arrival $column] > $latest_column + $column_slack} {
            if {[llength $delay] != 1} {
                error "cts: the delay buffer to take out is not one instance: '$delay'"
            }
            set inst [$block findInst [get_full_name $delay]]
            unset_dont_touch $pair
            set input_net [[$inst findITerm A] getNet]
            set output_net [[$inst findITerm Y] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $input_net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            set_dont_touch $pair
            estimate_parasitics -placement
            break
        }
        set_dont_touch $delay
        incr column_buffers
    }
}
puts "cts: column arrivals [lmap value $before { format %.1f $value }] ps, after [lmap column $column_xs { format %.1f [column_arrival $column] }] ps, $column_buffers delay buffers"

set tile_latest [expr {[latest_arrival $tile_pins] + $tile_insertion}]
set top_registers [all_registers -clock_pins -clock clk]
set delay_buffers 0
unset_dont_touch $feed
while {[latest_arrival $top_registers] < $tile_latest - $delay_step} {
    set delay [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins -of_objects $feed -filter "direction==input"] \
        -buffer_name clk_delay -net_name clk_delay]
    set_dont_touch $delay
    incr delay_buffers
    estimate_parasitics -placement
}
set_dont_touch $feed
set_dont_touch [output_net $middle]
detailed_placement
puts [format "cts: tiles' latest register at %.1f ps (%.1f ps inside), top's at %.1f ps after %d delay buffers" \
    $tile_latest $tile_insertion [latest_arrival $top_registers] $delay_buffers]

# SCAN ORDER
# The chains are stitched again along the clock leaves before any hold repair.
order_scan_chains $scan_strip_height $build_dir/scan_chains.json first_stage

# PORT BUDGETS BEHIND THE TREE
# With the tree built, the SDC puts each port budget on the register closest
# to the mean clock arrival, so it is read again before any repair.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc_at_fast_mean $sdc
free_test_inputs

# SETUP AND HOLD REPAIR
# HOLD_REPAIR_ARGS carries the router's own hold repair options, which the
# tool settings give.
set hold_margin 10
set hold_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : {}}]
estimate_parasitics -placement
repair_design
repair_timing -setup
set cells_before [llength [$block getInsts]]
repair_hold $hold_margin $hold_options
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
set report $build_dir/reports/cts
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > $report/latency_$corner.rpt
    report_clock_latency -corner $corner -include_internal_latency -digits 1 > $report/insertion_$corner.rpt
    report_clock_skew -corner $corner -digits 1 > $report/skew_$corner.rpt
}
report_power -corner slow > $report/power.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $report/hold_paths.rpt
report_checks -path_delay max -corner slow -from [all_inputs] -format full_clock_expanded -digits 1 > $report/input_paths.rpt
report_checks -path_delay max -corner slow -to [all_outputs] -format full_clock_expanded -digits 1 > $report/output_paths.rpt
puts [format "cts: %d cells, %d hold buffers, setup at SS %.1f ps (TNS %.1f ps), hold at FF %.1f ps, %d s" \
    [llength [$block getInsts]] $hold_buffers \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [expr {[clock seconds] - $started}]]

save_stage cts
