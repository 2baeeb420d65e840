# SET CONTENTS
# Cells of the RVT flavour of the design's registers, named after the set and
# kind (spare_3_nand2_1, spare_3_flop). AO22 serves as the two-to-one
# multiplexer, with an inverter of the set on its select, and AO21 as the AND
# gate of a synchronous reset.
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    andor AO21x1_ASAP7_75t_R 1
    flop SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LOGIC IN BINS
# Cells are counted in bins of 2 um, so that the reach of the sets is judged
# on a few thousand points rather than on every cell.
set bin [expr {2 * $dbu}]
set bins [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|TIE|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {![dict exists $bins $key]} {
        dict set bins $key [list $x $y]
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $spare_units} {
        dict lappend unit_cells $unit [list $x $y]
    }
}
set points [dict values $bins]

proc spare_nearest {points x y} {
    set best {}
    set best_distance -1
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc spare_far {anchors x y limit} {
    foreach anchor $anchors {
        lassign $anchor ax ay
        if {hypot($ax - $x, $ay - $y) < $limit} {
            return 0
        }
    }
    return 1
}

# ANCHORS
# The named units get a set at the cell nearest their centre first. The
# regular grid follows wherever it has logic within half a pitch, and any
# logic still beyond spare_reach then gets a set of its own, farthest first.
set pitch [expr {$spare_pitch * $dbu}]
set anchors {}
foreach unit $spare_units {
    if {![dict exists $unit_cells $unit]} {
        error "spares: no cell of $unit"
    }
    set cells [dict get $unit_cells $unit]
    set x [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 0}]] / [llength $cells]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
    lappend anchors [lindex [spare_nearest $cells $x $y] 0]
}

set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($width) / $pitch))}]
set rows [expr {int(ceil(double($height) / $pitch))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * $width / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * $height / $rows}]
        lassign [spare_nearest $points $x $y] point distance
        if {$distance > $pitch / 2 || ![spare_far $anchors {*}$point [expr {$pitch / 2}]]} continue
        lappend anchors $point
    }
}
set grid_sets [llength $anchors]

set reach [expr {$spare_reach * $dbu}]
set gaps [lmap point $points {
    lassign $point x y
    list $x $y [lindex [spare_nearest $anchors $x $y] 1]
}]
while 1 {
    set worst [lindex [lsort -real -decreasing -index 2 $gaps] 0]
    if {[lindex $worst 2] <= $reach} break
    lassign $worst x y
    lappend anchors [list $x $y]
    set gaps [lmap gap $gaps {
        lassign $gap gx gy distance
        list $gx $gy [expr {min($distance, hypot($gx - $x, $gy - $y))}]
    }]
}
puts [format "spares: %d sets, %d from the named units and the %d x %d grid, %d for logic beyond %.0f um" \
    [llength $anchors] $grid_sets $columns $rows [expr {[llength $anchors] - $grid_sets}] $spare_reach]

# SETS
# Every input of a set hangs on its own tie cell, the scan enable and scan
# input of the flop too, so the flop stays off the chains. The flop's clock
# pin joins the core clock, where the tree builder takes it as a sink. The
# cells start side by side at the anchor and are legalized with the rest.
set clock_net [[$block findBTerm clk] getNet]
set area 0.0
set cells 0
set index 0
foreach anchor $anchors {
    lassign $anchor x y
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${spare_prefix}${index}_tie]
    set low [odb::dbNet_create $block ${spare_prefix}${index}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {kind cell count} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell in the kit"
        }
        for {set n 0} {$n < $count} {incr n} {
            set name [expr {$kind eq "flop" ? "${spare_prefix}${index}_flop" : "${spare_prefix}${index}_${kind}_$n"}]
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $low}]
            }
            lappend members $inst
        }
    }
    set left [expr {$x - [tcl::mathop::+ {*}[lmap inst $members {[$inst getMaster] getWidth}]] / 2}]
    foreach inst $members {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
        incr cells
    }

    # Only the flop stays free here: the tree builder stops at a sink that
    # cannot be touched, so it is protected once the tree is built.
    foreach inst $members {
        if {![string match *_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr index
}
global_connect
puts [format "spares: %d cells in %d sets, %.2f um2" $cells $index $area]
