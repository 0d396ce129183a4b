source flow/settings.tcl

read_db $build_dir/pdn/svc.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# group mix
# the kinds and sizes that the netlist uses most, with the drive of a long net and the design's scan
# flop. a metal-only change cannot add a diode, so each group holds one for a rerouted gate.
set group_cells {
    flop sg13g2_sdfrbpq_1
    mux sg13g2_mux2_1
    buffer sg13g2_buf_8
    xor sg13g2_xor2_1
    xnor sg13g2_xnor2_1
    aoi sg13g2_a21oi_1
    oai sg13g2_o21ai_1
    nand_0 sg13g2_nand2_1
    nand_1 sg13g2_nand2_1
    nor_0 sg13g2_nor2_1
    nor_1 sg13g2_nor2_1
    inv_0 sg13g2_inv_2
    inv_1 sg13g2_inv_2
    diode sg13g2_antennanp
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout 8

# the cells of a group stand in two rows, the wider ones first, each cell in the shorter row
set inputs 0
dict for {kind name} $group_cells {
    foreach mterm [[$db findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
set members {}
dict for {kind name} $group_cells {
    lappend members [list $kind [$db findMaster $name]]
}
for {set tie 0} {$tie < $ties} {incr tie} {
    lappend members [list tie_$tie $tie_master]
}
set layout {}
set row_widths {0 0}
foreach member [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    lappend layout [list {*}$member [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $member 1] getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {2 * $row_height}]
puts [format "spare group: %d cells and %d tie cells for %d inputs, %.2f x %.2f um" \
    [dict size $group_cells] $ties $inputs [expr {$group_width / double($dbu)}] [expr {$group_height / double($dbu)}]]

# keep-outs
# groups stay off the macros, their keep-outs and the 45 um in front of the SRAM pins, where the
# placement stage packs the pin registers and bank buffers up to 42 um deep (bank a0, run spares-1).
# the channels between the banks take groups, since no point at the bottom of a channel is within
# reach of a group outside it.
set pin_rows [expr {round(45.0 * $dbu)}]
set clearance [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $pin_rows}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $pin_rows}]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# lower left corner of a group centred near (x, y), on the site and row grid, or {} where it cannot stand
proc group_origin {x y} {
    set x [expr {$x - $::group_width / 2}]
    set y [expr {$y - $::group_height / 2}]
    set x [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$::core yMin] + round(double($y - [$::core yMin]) / $::row_height) * $::row_height}]
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - $::group_width))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::group_height))}]
    if {[overlaps $x $y [expr {$x + $::group_width}] [expr {$y + $::group_height}]]} {
        return {}
    }
    return [list $x $y]
}

# the nearest free origin to (x, y), searched outward in steps of a row
proc free_origin {x y} {
    set step $::row_height
    for {set ring 0} {$ring <= 40} {incr ring} {
        set best {}
        set best_distance 0
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set origin [group_origin [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
                if {$origin eq {}} continue
                set distance [expr {abs($dx) + abs($dy)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best $origin
                    set best_distance $distance
                }
            }
        }
        if {$best ne {}} {
            return $best
        }
    }
    return {}
}

# a placed group keeps the next one a site away
proc keep_out {origin} {
    lassign $origin x y
    lappend ::keepouts [list [expr {$x - $::site_width}] $y [expr {$x + $::group_width + $::site_width}] [expr {$y + $::group_height}]]
}

# Manhattan reach of a group from a point is the distance to its farthest cell. the four sums below
# give that maximum for any point without a loop over the cells.
proc group_reach {origin} {
    lassign $origin x y
    set sums {}
    foreach sx {1 -1} {
        foreach sy {1 -1} {
            set low {}
            foreach cell $::layout {
                lassign $cell - master offset row
                set cx [expr {$x + $offset + [$master getWidth] / 2}]
                set cy [expr {$y + $row * $::row_height + $::row_height / 2}]
                set sum [expr {$sx * $cx + $sy * $cy}]
                if {$low eq {} || $sum < $low} {
                    set low $sum
                }
            }
            lappend sums $low
        }
    }
    return $sums
}

proc farthest_cell {px py reach} {
    lassign $reach pp pm mp mm
    return [expr {max($px + $py - $pp, $px - $py - $pm, -$px + $py - $mp, -$px - $py - $mm)}]
}

# group sites
# a checkerboard lattice at a pitch of 125 um reaches every point within 125 um of a group's centre,
# which leaves 25 um for the extent of the group itself. lattice points under a keep-out move to the
# nearest free place.
set pitch [expr {round(125.0 * $dbu)}]
set origins {}
for {set row 0} {[$core yMin] + $row * $pitch <= [$core yMax]} {incr row} {
    for {set column [expr {$row % 2}]} {[$core xMin] + $column * $pitch <= [$core xMax]} {incr column 2} {
        set x [expr {min([$core xMin] + $pitch / 2 + $column * $pitch, [$core xMax])}]
        set y [expr {min([$core yMin] + $pitch / 2 + $row * $pitch, [$core yMax])}]
        set origin [free_origin $x $y]
        if {$origin ne {}} {
            lappend origins $origin
            keep_out $origin
        }
    }
}
puts "spare groups on the lattice: [llength $origins]"

# coverage of the rows
# every site of a row outside the macros and their keep-outs, its last site included, must reach a
# whole group within the specification's 150 um less 4 um for the sample step. a point still out of
# reach gets a group of its own.
set reach_limit [expr {round(146.0 * $dbu)}]
set sample [expr {round(8.0 * $dbu)}]
set hard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend hard [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
set points {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set xs {}
    for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
        lappend xs $x
    }
    lappend xs [expr {[$box xMax] - $site_width / 2}]
    foreach x $xs {
        set inside 0
        foreach area $hard {
            if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend points [list $x $y]
        }
    }
}
set reaches [lmap origin $origins {group_reach $origin}]
proc uncovered {points} {
    set left {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach reach $::reaches {
            if {[farthest_cell $x $y $reach] <= $::reach_limit} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend left $point
        }
    }
    return $left
}
set left [uncovered $points]
puts "row points: [llength $points], out of reach of the lattice groups: [llength $left]"
set added 0
while {[llength $left] > 0} {
    lassign [lindex $left 0] x y
    set origin [free_origin $x $y]
    if {$origin eq {} || [farthest_cell $x $y [group_reach $origin]] > $reach_limit} {
        error [format "no spare group can reach the row point (%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend origins $origin
    keep_out $origin
    lappend reaches [group_reach $origin]
    incr added
    set left [uncovered $left]
}
puts "spare groups added for coverage: $added"

# spare cells
# every input is tied low through the group's shared tie cells, and the outputs stay open. the cells
# are fixed and marked dont_touch, so that no placement, repair or fill step moves, sizes or removes them.
set group 0
foreach origin [lsort -integer -index 1 [lsort -integer -index 0 $origins]] {
    lassign $origin x y
    set tie_nets {}
    foreach cell $layout {
        lassign $cell kind master offset row
        if {[string match tie_* $kind]} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            set net [odb::dbNet_create $block spare_${group}_${kind}_net]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
        }
    }
    set pin 0
    foreach cell $layout {
        lassign $cell kind master offset row
        set name spare_${group}_$kind
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block $master $name]
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK} || [[$term getMTerm] getIoType] ne "INPUT"} continue
                $term connect [lindex $tie_nets [expr {$pin / $tie_fanout}]]
                incr pin
            }
        }
        set row_y [expr {$y + $row * $row_height}]
        set orient [[lindex [$block getRows] 0] getOrient]
        foreach db_row [$block getRows] {
            if {[[$db_row getBBox] yMin] == $row_y} {
                set orient [$db_row getOrient]
                break
            }
        }
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset}] $row_y
        $inst setPlacementStatus FIRM
    }
    incr group
}
puts "spare groups: $group, spare cells: [expr {$group * [llength $layout]}]"

# supplies first, since global_connect skips cells that are dont_touch
global_connect
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

file mkdir $build_dir/spares
write_db $build_dir/spares/svc.odb
