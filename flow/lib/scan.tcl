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
