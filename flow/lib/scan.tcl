# SCAN SWAP
# Each rising-edge flop DFFHQNxN becomes its mux-D twin SDFHxN of the same
# threshold flavour, under the same instance name, with SE on the scan enable.
# SI stays open until the chains are stitched after placement.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            error "scan swap: $master_name has no scan twin"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan swap: $swapped flops replaced by scan flops"
    return $swapped
}

# SCAN STITCH
# The scan flops are cut into horizontal bands of equal count, north first, one
# chain a band, and each band is walked in strips of strip_height um, alternating
# east and west. A chain starts at scan_in[k] and ends through a buffer at
# scan_out[k], whose tie cell from synthesis is removed. The chains are written
# to json_path in shift order.
proc stitch_scan_chains {chain_count strip_height buffer_master json_path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($strip_height * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -decreasing -index 2 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan stitch: $total scan flops for $chain_count chains"
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set band [lrange $flops $first $last]
        set top [lindex $band 0 2]
        set ordered {}
        foreach flop $band {
            set row [expr {($top - [lindex $flop 2]) / $strip}]
            set x [lindex $flop 1]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list [lindex $flop 0] $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        lappend chains [lmap flop $ordered { lindex $flop 0 }]
    }

    set buffer [$db findMaster $buffer_master]
    set records {}
    set chain 0
    foreach members $chains {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }

        set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
                $iterm disconnect
                odb::dbInst_destroy $tie
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $port_net
        lassign [[lindex $members end] getLocation] x y
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED
        puts "scan stitch: chain $chain holds [llength $members] flops"
        set names [lmap inst $members {json_string [$inst getName]}]
        lappend records [format {{"name": %s, "scan_in": %s, "scan_out": %s, "flops": [%s], "latches": []}} \
            [json_string chain_$chain] [json_string "scan_in\[$chain\]"] [json_string "scan_out\[$chain\]"] \
            [join $names ", "]]
        incr chain
    }

    set channel [open $json_path w]
    puts $channel "{\"chains\": \[\n[join $records ",\n"]\n\]}"
    close $channel
    return $chains
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# SCAN ORDER ALONG THE CLOCK LEAVES
# Run between the clock tree and hold repair. The flops of the chains are
# stitched again leaf by leaf, so that a QN-to-SI link rarely joins two clock
# leaves, where derates on the unshared clock paths would call for hold
# buffers. Leaves are taken in serpentine strips of strip_height um by their
# centroid, and the flops of a leaf by nearest neighbour. Every run keeps its
# length, its head net and its tail. Runs between two lockup latches are in
# another clock domain and are ordered on their own, and each latch moves to the
# clock net and the place of the flop that now launches into it. No run ends on a flop for
# which the command prefix must_not_end returns true.
proc order_scan_chains {strip_height json_path {must_not_end {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($strip_height * $dbu)}]

    # TRACE THE CHAINS
    # A chain is found from its scan_out port back through buffers and
    # inverters, which repair may have put on any of its links. Its tail is the
    # input that the last flop drives.
    set spare_buffers {}
    set chains {}
    foreach port [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> line]} continue
        lassign [scan_trace_back [$port getNet]] driver buffers tail
        if {$driver eq "NULL" || $tail eq "" || ![scan_is_member [$driver getInst]]} continue

        # The cells between the last flop and the port may also serve the
        # function (an inverter of the flop's output with other loads). Such a
        # tail is never wired anew, so the last flop keeps its place.
        set shared 0
        foreach buffer $buffers {
            set output [[$buffer findITerm Y] getNet]
            if {[llength [$output getITerms]] + [llength [$output getBTerms]] > 2} {
                set shared 1
            }
        }
        set items {}
        while {$driver ne "NULL" && [scan_is_member [$driver getInst]]} {
            set inst [$driver getInst]
            lappend items $inst
            lappend spare_buffers {*}$buffers
            set input [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
            lassign [scan_trace_back [$input getNet]] driver buffers
        }
        set items [lreverse $items]
        set head_net [[[lindex $items 0] findITerm SI] getNet]
        lappend chains [list $line $tail $head_net $items [scan_source $head_net] [$port getName] $shared]
    }
    if {![llength $chains]} {
        error "scan order: no scan_out port is driven by a chain"
    }
    set chains [lsort -integer -index 0 $chains]

    # RUNS BETWEEN LOCKUP LATCHES
    # Each run is {head_net tail flops}, where the tail is a latch's D or the
    # input that the chain's last flop drives.
    set pool_runs {}
    set own_runs {}
    foreach chain $chains {
        lassign $chain line tail head_net items source port shared
        set flops {}
        set latches 0
        foreach inst $items {
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set run [list $head_net [$inst findITerm D] $flops 0]
                if {$latches == 0} { lappend pool_runs $run } else { lappend own_runs $run }
                set head_net [[$inst findITerm Q] getNet]
                set flops {}
                incr latches
            } else {
                lappend flops $inst
            }
        }
        lappend pool_runs [list $head_net $tail $flops $shared]
    }

    # NEW ORDER
    set runs {}
    set pool {}
    foreach run $pool_runs {
        lassign $run head_net tail flops shared
        lappend pool {*}[expr {$shared ? [lrange $flops 0 end-1] : $flops}]
    }
    set pool [scan_leaf_order $pool $strip]
    set first 0
    foreach run $pool_runs {
        lassign $run head_net tail flops shared
        set length [expr {[llength $flops] - $shared}]
        set ordered [lrange $pool $first [expr {$first + $length - 1}]]
        if {$shared} {
            lappend ordered [lindex $flops end]
        }
        lappend runs [lreplace $run 2 2 $ordered]
        incr first $length
    }
    foreach run $own_runs {
        lappend runs [lreplace $run 2 2 [scan_leaf_order [lindex $run 2] $strip]]
    }

    # STITCH AGAIN
    set moved 0
    set orders {}
    foreach run $runs {
        lassign $run head_net tail flops shared
        if {!$shared && $must_not_end ne "" && [{*}$must_not_end [lindex $flops end]]} {
            for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
                if {![{*}$must_not_end [lindex $flops $index]]} break
            }
            if {$index < 0} {
                error "scan order: every flop of a run must not end it"
            }
            set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        }
        set previous $head_net
        foreach inst $flops {
            set input [$inst findITerm SI]
            if {[$input getNet] ne $previous} {
                $input disconnect
                $input connect $previous
                incr moved
            }
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
        }
        $tail disconnect
        $tail connect $previous
        # A latch that takes a new launching flop moves beside it, or its new
        # clock net would reach back to where the old one ran.
        set tail_inst [$tail getInst]
        if {[scan_is_member $tail_inst]} {
            set last [lindex $flops end]
            set clock [$tail_inst findITerm CLK]
            $clock disconnect
            $clock connect [[$last findITerm CLK] getNet]
            $tail_inst setLocation {*}[$last getLocation]
            $tail_inst setPlacementStatus PLACED
        }
        dict set orders $tail $flops
    }

    # BUFFERS LEFT WITHOUT LOADS
    set spare_buffers [lsort -unique $spare_buffers]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach buffer $spare_buffers {
            set output [[$buffer findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
                lappend kept $buffer
                continue
            }
            odb::dbInst_destroy $buffer
            if {$output ne "NULL" && ![llength [$output getITerms]]} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
        set spare_buffers $kept
    }

    # RECORD
    set records {}
    set breaks 0
    set total 0
    foreach chain $chains {
        lassign $chain line tail head_net items source port
        set flops {}
        set latches {}
        foreach inst $items {
            if {[string match DLL* [[$inst getMaster] getName]]} {
                lappend latches [$inst getName]
                lappend flops {*}[dict get $orders [$inst findITerm D]]
            }
        }
        lappend flops {*}[dict get $orders $tail]
        set previous_leaf {}
        foreach inst $flops {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr breaks
            }
            set previous_leaf $leaf
        }
        incr total [llength $flops]
        set names [lmap inst $flops {json_string [$inst getName]}]
        lappend records [format {{"name": %s, "scan_in": %s, "scan_out": %s, "flops": [%s], "latches": [%s]}} \
            [json_string chain_$line] [json_string $source] [json_string $port] \
            [join $names ", "] [join [lmap name $latches {json_string $name}] ", "]]
        puts "scan order: chain to $port holds [llength $flops] flops and [llength $latches] lockup latches"
    }
    puts "scan order: $total flops, $moved scan inputs moved, $breaks changes of clock leaf, $removed buffers removed"

    set channel [open $json_path w]
    puts $channel "{\"chains\": \[\n[join $records ",\n"]\n\]}"
    close $channel
}

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc scan_is_member {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match SDFH* $master] || ([string match DLL* $master] && [string match scan_lockup_* [$inst getName]])}
}

# The driver of a net through buffers and inverters, the buffers passed, and
# the input of the one nearest to that driver.
proc scan_trace_back {net} {
    set buffers {}
    set input {}
    while 1 {
        set driver [scan_net_driver $net]
        if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} {
            return [list $driver $buffers $input]
        }
        lappend buffers [$driver getInst]
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
    }
}

proc scan_net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port or block pin that feeds a chain, through buffers.
proc scan_source {net} {
    while 1 {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [scan_net_driver $net]
        if {$driver eq "NULL"} {
            error "scan order: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![scan_is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Flops grouped by the net on their clock pin, the groups in serpentine strips
# by centroid, north first, and each group by nearest neighbour.
proc scan_leaf_order {flops strip} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set centroids {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend centroids [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set top [tcl::mathfunc::max {*}[lmap centroid $centroids {lindex $centroid 2}]]
    set keyed {}
    foreach centroid $centroids {
        lassign $centroid leaf x y
        set row [expr {($top - $y) / $strip}]
        lappend keyed [list $leaf $row [expr {$row % 2 ? -$x : $x}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]

    set ordered {}
    set here {}
    foreach entry $keyed {
        set remaining {}
        foreach inst [dict get $leaves [lindex $entry 0]] {
            lappend remaining [list $inst {*}[$inst getLocation]]
        }
        if {$here eq ""} {
            set here [lrange [lindex [lsort -integer -index 1 $remaining] 0] 1 2]
        }
        while {[llength $remaining]} {
            lassign $here x y
            set best 0
            set best_distance -1
            set index 0
            foreach candidate $remaining {
                set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set chosen [lindex $remaining $best]
            lappend ordered [lindex $chosen 0]
            set here [lrange $chosen 1 2]
            set remaining [lreplace $remaining $best $best]
        }
    }
    return $ordered
}
