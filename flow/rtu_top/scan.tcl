# TOP SCAN CHAINS
# The top's own chains close test bus 2. Chain c takes over from u_tile5's
# scan_out[c] and ends at the top's scan_out[8 + c], so the tiles' pins keep the
# wiring of the RTL. The register-clock flops form one segment in the middle of
# the last chain, between two lockup latches, so that every chain ends on a core
# flop and its scan_out stays in the core clock's domain.

# The port or pin that clocks a flop, through clock gates, buffers and inverters.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} {
            error "scan: no clock input on [$inst getName] ([[$inst getMaster] getName])"
        }
        set net [$input getNet]
    }
    error "scan: the clock of [[$iterm getInst] getName] leads to no port"
}

# Serpentine order in horizontal strips, north strip first.
proc strip_order {flops strip} {
    set flops [lsort -integer -decreasing -index 2 $flops]
    set top [lindex $flops 0 2]
    set ordered {}
    foreach flop $flops {
        set row [expr {($top - [lindex $flop 2]) / $strip}]
        set x [lindex $flop 1]
        lappend ordered [list [lindex $flop 0] $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    return [lmap flop $ordered { lindex $flop 0 }]
}

# A synchronizer's first stage must not end a chain, where its output would
# reach a port unsynchronized.
proc first_stage {inst} {
    string match *_sync.stage1* [$inst getName]
}

# Placement may have buffered the wire from a tile's scan output to its port.
# Those buffers are removed with the wire, down to the port's own net.
proc remove_port_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            error "scan: [$net getName] also feeds [$inst getName]"
        }
        set output [$inst findITerm Y]
        set next [$output getNet]
        odb::dbInst_destroy $inst
        if {$next ne "NULL"} {
            remove_port_buffers $next
        }
    }
    if {![llength [$net getBTerms]] && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

proc stitch_top_chains {json_path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set strip [expr {round($::scan_strip_height * $dbu)}]

    # SCAN FLOPS BY CLOCK
    set core {}
    set register {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set clock [clock_source [$inst findITerm CLK]]
        switch -- $clock {
            clk { lappend core [list $inst $x $y] }
            reg_clk { lappend register [list $inst $x $y] }
            default { error "scan: [$inst getName] is clocked from $clock" }
        }
    }

    # CHAIN LENGTHS
    # The core flops are cut into bands of one chain each, north first, and the
    # last chain gives up as many core flops as the register segment holds.
    set chains $::scan_chains
    set total [expr {[llength $core] + [llength $register]}]
    set core [lsort -integer -decreasing -index 2 $core]
    set first 0
    set members {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        if {$chain == $chains - 1} {
            set length [expr {[llength $core] - $first}]
        }
        set band [lrange $core $first [expr {$first + $length - 1}]]
        incr first $length
        lappend members [strip_order $band $strip]
    }
    if {[llength [lindex $members end]] + [llength $register] < 2} {
        error "scan: the last chain holds too few flops"
    }
    set segment [strip_order $register $strip]
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $segment $index]]} break
    }
    if {$index < 0} {
        error "scan: every register-clock flop is a synchronizer's first stage"
    }
    set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]

    # STITCH
    set latch_master [$db findMaster $::scan_lockup_latch]
    set buffer_master [$db findMaster $::scan_out_buffer]
    set tile [$block findInst $::scan_tile]
    set records {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [expr {$::scan_first_line + $chain}]
        set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        set tile_pin [$tile findITerm "scan_out\[$chain\]"]
        set tile_net [$tile_pin getNet]
        $tile_pin disconnect
        remove_port_buffers $tile_net
        if {[llength [$port_net getITerms]]} {
            error "scan: scan_out\[$port\] is driven from elsewhere than $::scan_tile/scan_out\[$chain\]"
        }
        set previous [odb::dbNet_create $block "${::scan_tile}_scan_out_$chain"]
        $tile_pin connect $previous

        set flops [lindex $members $chain]
        set latches {}
        if {$chain == $chains - 1} {
            set half [expr {[llength $flops] / 2}]
            set flops [concat [lrange $flops 0 [expr {$half - 1}]] $segment [lrange $flops $half end]]
        }
        # A synchronizer's first stage at the end of a chain trades places
        # with the nearest flop before it that is not one.
        for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
            if {![first_stage [lindex $flops $index]]} break
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
        if {[first_stage [lindex $flops end]]} {
            error "scan: chain $chain would end on [[lindex $flops end] getName]"
        }
        set previous_clock clk
        foreach inst $flops {
            set clock [clock_source [$inst findITerm CLK]]
            if {$clock ne $previous_clock} {
                # Lockup latch on the launching flop's clock: it opens while that
                # clock is low and holds the bit through the next rising edge.
                set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_[llength $latches]"]
                [$latch findITerm CLK] connect [[$launching findITerm CLK] getNet]
                [$latch findITerm D] connect $previous
                set previous [odb::dbNet_create $block "[$latch getName]_q"]
                [$latch findITerm Q] connect $previous
                lassign [$inst getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                lappend latches [$latch getName]
                set previous_clock $clock
            }
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
            set launching $inst
        }

        set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $port_net
        lassign [[lindex $flops end] getLocation] x y
        $out_buffer setLocation $x $y
        $out_buffer setPlacementStatus PLACED
        puts "scan stitch: chain $chain holds [llength $flops] flops and [llength $latches] lockup latches"

        set names [lmap inst $flops {json_string [$inst getName]}]
        lappend records [format {{"name": %s, "scan_in": %s, "scan_out": %s, "flops": [%s], "latches": [%s]}} \
            [json_string top_$chain] [json_string "$::scan_tile/scan_out\[$chain\]"] [json_string "scan_out\[$port\]"] \
            [join $names ", "] [join [lmap name $latches {json_string $name}] ", "]]
    }

    set channel [open $json_path w]
    puts $channel "{\"chains\": \[\n[join $records ",\n"]\n\]}"
    close $channel
}

