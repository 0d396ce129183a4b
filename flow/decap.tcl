# decap cells in the free sites of the rows
# decap goes in after the clock tree and before each detailed route, so that the router draws every
# wire around it. a legalization after routing may need the sites of some decap cells: all of them are
# lifted for it, and each is put back where no cell has taken its sites, since the wires that pass it
# were drawn with it in place.
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

# keep-outs in front of the bank pins
# the keep-outs hold the placer off the pins, for the routes into them on Metal2 and above. from the
# first decap on, each shrinks to the 5 um next to its bank, and decap fills the rows that it frees.
# a cell's nwell reaches past its row, and NW.b1 needs 1.8 um of pwell to the bank's nwell at its
# edge. without decap in the keep-outs, tile (8, 5) of the decap map, in front of bank b0's pins,
# held none (run clean-1.2c). the decap of the freed rows is never lifted, so that no later
# legalization puts logic there, where the spare groups do not reach.
set decap_clearance 5.0
proc shrink_keepouts {} {
    set block [ord::get_db_block]
    set clearance [expr {round($::decap_clearance * [$block getDbUnitsPerMicron])}]
    set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set shrunk 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach bank $banks {
            if {[$box xMin] != [$bank xMin] || [$box xMax] != [$bank xMax]} continue
            if {[$box yMax] == [$bank yMin] && [$box getDY] > $clearance} {
                set strip [list [$box xMin] [expr {[$box yMax] - $clearance}] [$box xMax] [$box yMax]]
            } elseif {[$box yMin] == [$bank yMax] && [$box getDY] > $clearance} {
                set strip [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $clearance}]]
            } else {
                continue
            }
            odb::dbBlockage_destroy $blockage
            odb::dbBlockage_create $block {*}$strip
            incr shrunk
            break
        }
    }
    return $shrunk
}

# occupied spans of every row by its lower edge, from the cells and the hard blockages
proc row_spans {} {
    set block [ord::get_db_block]
    set spans [dict create]
    foreach row [$block getRows] {
        dict set spans [[$row getBBox] yMin] {}
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core_y [[$block getCoreArea] yMin]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {$core_y + (($y0 - $core_y + $height) / $height) * $height - $height}]
        if {$first + $height <= $y0} {
            incr first $height
        }
        for {set y $first} {$y < $y1} {incr y $height} {
            if {[dict exists $spans $y]} {
                dict lappend spans $y [list $x0 $x1]
            }
        }
    }
    return $spans
}

# decap cells of the largest total width in each free span of the rows
proc insert_decap {} {
    puts "keep-outs shrunk for decap: [shrink_keepouts]"
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set large [$db findMaster [lindex $::decap_masters 0]]
    set small [$db findMaster [lindex $::decap_masters 1]]
    set large_sites [expr {[$large getWidth] / $site_width}]
    set small_sites [expr {[$small getWidth] / $site_width}]
    set spans [row_spans]
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set row_spans [lsort -integer -index 0 [dict get $spans $y]]
        lappend row_spans [list [$box xMax] [$box xMax]]
        foreach span $row_spans {
            lassign $span x0 x1
            set free [expr {(min($x0, [$box xMax]) - $x) / $site_width}]
            if {$free >= $small_sites} {
                set best {0 0}
                set best_width 0
                for {set large_count [expr {$free / $large_sites}]} {$large_count >= max(0, $free / $large_sites - 3)} {incr large_count -1} {
                    set small_count [expr {($free - $large_count * $large_sites) / $small_sites}]
                    set width [expr {$large_count * $large_sites + $small_count * $small_sites}]
                    if {$width > $best_width} {
                        set best [list $large_count $small_count]
                        set best_width $width
                    }
                }
                set cell_x $x
                lassign $best large_count small_count
                foreach {master number} [list $large $large_count $small $small_count] {
                    for {set i 0} {$i < $number} {incr i} {
                        set inst [odb::dbInst_create $block $master decap_$::decap_index]
                        incr ::decap_index
                        $inst setOrient [$row getOrient]
                        $inst setLocation $cell_x $y
                        $inst setPlacementStatus FIRM
                        set cell_x [expr {$cell_x + [$master getWidth]}]
                        incr count
                    }
                }
            }
            if {$x1 > $x} {
                set x [expr {[$box xMin] + ($x1 - [$box xMin] + $site_width - 1) / $site_width * $site_width}]
            }
        }
    }
    global_connect
    check_placement
    return $count
}
set decap_index 0

proc is_decap {inst} {
    return [expr {[[$inst getMaster] getName] in $::decap_masters}]
}

# rows freed from the keep-outs, by bank
proc decap_bands {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::macro_halo * $dbu)}]
    set clearance [expr {round($::decap_clearance * $dbu)}]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set bank [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend bands [list [$bank xMin] [expr {[$bank yMin] - $halo}] [$bank xMax] [expr {[$bank yMin] - $clearance}]]
        } else {
            lappend bands [list [$bank xMin] [expr {[$bank yMax] + $clearance}] [$bank xMax] [expr {[$bank yMax] + $halo}]]
        }
    }
    return $bands
}

proc in_band {inst bands} {
    set box [$inst getBBox]
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# lift every decap cell outside the freed rows, keeping its place
proc lift_decap {} {
    set lifted {}
    set bands [decap_bands]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_decap $inst] || [in_band $inst $bands]} continue
        lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        odb::dbInst_destroy $inst
    }
    return $lifted
}

# put back each lifted decap cell whose sites are still free
proc restore_decap {lifted} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spans [row_spans]
    set restored 0
    foreach entry $lifted {
        lassign $entry name master orient x y
        set master [$db findMaster $master]
        set x1 [expr {$x + [$master getWidth]}]
        set free 1
        foreach span [dict get $spans $y] {
            if {[lindex $span 0] < $x1 && $x < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {!$free} continue
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr restored
    }
    global_connect
    puts "decap cells put back: $restored of [llength $lifted]"

    # the legalizer keeps the cell list of its last run, in which the decap was lifted, and the filler
    # step would place fill over every decap cell put back (85,380 overlaps, run clean-1.2-first).
    # check_placement reads the database again.
    check_placement
    return $restored
}

# plain fill only, so that the decap cells stay
proc remove_plain_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}
