source flow/settings.tcl

set spares_db [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build_dir/final/svc.odb"}]
set report_dir [expr {[info exists ::env(SPARES_REPORT_DIR)] ? $::env(SPARES_REPORT_DIR) : "$build_dir/spares_check"}]
set report_file $report_dir/check_spares.txt
set reach_limit 150.0
set decap_target 0.40
set shown 20
set lines {}
set faults [dict create]

proc report {line} {
    puts $line
    lappend ::lines $line
}

# every fault goes into the report file, the first ones of an item to the log as well
proc fail {item message} {
    dict incr ::faults $item
    set line "FAIL $item: $message"
    lappend ::lines $line
    if {[dict get $::faults $item] <= $::shown} {
        puts $line
    } elseif {[dict get $::faults $item] == $::shown + 1} {
        puts "($item: further faults in $::report_file only)"
    }
}

proc verdict {item} {
    if {[dict exists $::faults $item]} {
        set count [dict get $::faults $item]
        report "FAIL $item: $count [expr {$count == 1 ? "fault" : "faults"}]"
    } else {
        report "PASS $item"
    }
}

proc finish {} {
    if {[dict size $::faults] > 0} {
        report "check_spares: failed, [join [dict keys $::faults] {, }]"
    } else {
        report "check_spares: passed"
    }
    file mkdir $::report_dir
    set file [open $::report_file w]
    puts $file [join $::lines \n]
    close $file
    puts "written to $::report_file"
    exit [expr {[dict size $::faults] > 0}]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

file delete $report_file
if {![file isfile $spares_db]} {
    fail database "no database $spares_db"
    finish
}
read_db $spares_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
report "spares in $spares_db"

# group mix of the spare stage
set file [open flow/spares.tcl]
set spares_text [read $file]
close $file
if {![regexp {set group_cells \{([^\}]*)\}} $spares_text -> group_cells]
        || ![regexp {set tie_master \[\$db findMaster (\S+)\]} $spares_text -> tie_name]
        || ![regexp {set tie_fanout (\d+)} $spares_text -> tie_fanout]} {
    fail groups "no group_cells, tie_master or tie_fanout in flow/spares.tcl"
    finish
}
set mix [dict create]
set members {}
set inputs 0
dict for {suffix name} $group_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail groups "no master $name for the group mix"
        finish
    }
    dict set mix $suffix $name
    lappend members [list $suffix $master]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
set tie_master [$db findMaster $tie_name]
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set tie 0} {$tie < $ties} {incr tie} {
    dict set mix tie_$tie $tie_name
    lappend members [list tie_$tie $tie_master]
}

# the layout rule of flow/spares.tcl: widest first, each cell in the shorter of the two rows
set places [dict create]
set row_widths {0 0}
foreach member [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
    lassign $member suffix master
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    dict set places $suffix [list [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# cells by kind
set spares [dict create]
set logic {}
set unplaced 0
set first_unplaced ""
set areas [dict create logic 0.0 spare 0.0 antenna 0.0 decap 0.0 fill 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        set kind spare
        if {[regexp {^spare_(0|[1-9][0-9]*)_(.+)$} $name -> group suffix]} {
            dict set spares $group $suffix $inst
        } else {
            fail groups "$name is not named spare_G_SUFFIX"
        }
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind [expr {[string match sg13g2_decap_* [$master getName]] ? "decap" : "fill"}]
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind antenna
    } else {
        set kind logic
    }
    if {![$inst isPlaced]} {
        incr unplaced
        if {$first_unplaced eq ""} {
            set first_unplaced $name
        }
        continue
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$kind eq "logic"} {
        set box [$inst getBBox]
        lappend logic [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# groups
set groups [lsort -integer [dict keys $spares]]
set complete {}
set spare_count 0
if {[llength $groups] == 0} {
    fail groups "no spare cells"
} else {
    set last [lindex $groups end]
    for {set group 0} {$group < $last} {incr group} {
        if {![dict exists $spares $group]} {
            fail groups "group $group is missing, the groups are numbered 0 to $last"
        }
    }
}
foreach group $groups {
    set cells [dict get $spares $group]
    incr spare_count [dict size $cells]
    set whole 1
    dict for {suffix name} $mix {
        if {![dict exists $cells $suffix]} {
            fail groups "group $group has no spare_${group}_$suffix"
            set whole 0
        } elseif {[[[dict get $cells $suffix] getMaster] getName] ne $name} {
            fail groups "spare_${group}_$suffix is [[[dict get $cells $suffix] getMaster] getName], not $name"
            set whole 0
        }
    }
    dict for {suffix inst} $cells {
        set name [$inst getName]
        if {![dict exists $mix $suffix]} {
            fail groups "$name is no cell of the group mix"
            set whole 0
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            fail groups "$name is [$inst getPlacementStatus], not FIRM"
        }
        if {![$inst isDoNotTouch]} {
            fail groups "$name is not dont_touch"
        }
    }

    # the origin that most cells of the group agree on, so that a moved cell is the one named
    set votes [dict create]
    dict for {suffix inst} $cells {
        if {![dict exists $places $suffix] || ![$inst isPlaced]} continue
        lassign [dict get $places $suffix] offset row
        lassign [$inst getLocation] x y
        dict incr votes [list [expr {$x - $offset}] [expr {$y - $row * $row_height}]]
    }
    if {[dict size $votes] == 0} {
        fail groups "group $group has no placed cell"
        continue
    }
    lassign [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0] origin_x origin_y
    dict for {suffix inst} $cells {
        if {![dict exists $places $suffix]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            fail groups "$name is not placed"
            continue
        }
        lassign [dict get $places $suffix] offset row
        lassign [$inst getLocation] x y
        set dx [expr {$x - $origin_x - $offset}]
        set dy [expr {$y - $origin_y - $row * $row_height}]
        if {$dx != 0 || $dy != 0} {
            fail groups [format "%s moved by (%.2f, %.2f) um from its place in group %d" $name [microns $dx] [microns $dy] $group]
        }
        if {![dict exists $row_orients $y]} {
            fail groups "$name is on no row"
        } elseif {[$inst getOrient] ne [dict get $row_orients $y]} {
            fail groups "$name is [$inst getOrient] in a row of [dict get $row_orients $y]"
        }
    }
    if {$whole} {
        lappend complete $group
    }
}
report [format "groups: %d, %d complete, %d spare cells; a group is %d cells of the mix and %d tie cells, %.2f x %.2f um" \
    [llength $groups] [llength $complete] $spare_count [expr {[dict size $mix] - $ties}] $ties \
    [microns [tcl::mathfunc::max {*}$row_widths]] [microns [expr {2 * $row_height}]]]
verdict groups

# connections
# inputs on a tie net of their own group, outputs open, and no other cell on a tie net
set tie_nets 0
set tied 0
set open 0
foreach group $groups {
    dict for {suffix inst} [dict get $spares $group] {
        set name [$inst getName]
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$term getNet]
            set pin $name/[$mterm getName]
            if {[string match tie_* $suffix]} {
                if {[$mterm getIoType] ne "OUTPUT"} continue
                if {$net eq "NULL"} {
                    fail connections "$pin is unconnected"
                    continue
                }
                incr tie_nets
                if {[$net getName] ne "${name}_net"} {
                    fail connections "$pin drives [$net getName], not ${name}_net"
                }
                foreach load [$net getITerms] {
                    if {![string match spare_${group}_* [[$load getInst] getName]]} {
                        fail connections "[$net getName] of group $group reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
                foreach port [$net getBTerms] {
                    fail connections "[$net getName] of group $group reaches port [$port getName]"
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    fail connections "$pin is unconnected"
                    continue
                }
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend drivers [[$other getInst] getName]
                    }
                }
                if {[llength $drivers] != 1 || ![string match spare_${group}_tie_* [lindex $drivers 0]]} {
                    fail connections "$pin is on [$net getName], driven by '[join $drivers]', not by a tie cell of group $group"
                } else {
                    incr tied
                }
            } elseif {$net ne "NULL"} {
                fail connections "$pin is on net [$net getName], not open"
            } else {
                incr open
            }
        }
    }
}
if {$spare_count == 0} {
    fail connections "no spare cells"
}
report "connections: $tie_nets tie nets, $tied spare inputs tied in their group, $open spare outputs open"
verdict connections

# reach
# the farthest cell of a group from a point is the largest of four terms, each the point's sum or
# difference of coordinates less the group's least one, as in flow/spares.tcl. a group can only reach
# a point that is within the limit of its cells' mean centre, which picks the few candidates of each
# 50 um tile, and a cell beyond every candidate is measured against all groups.
set limit [expr {round($reach_limit * $dbu)}]
set tile [expr {round(50.0 * $dbu)}]
set reaches {}
foreach group $complete {
    set centres {}
    foreach inst [dict values [dict get $spares $group]] {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sums {}
    foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        lappend sums [tcl::mathfunc::min {*}[lmap {x y} $centres {expr {$sx * $x + $sy * $y}}]]
    }
    lappend reaches $group {*}$sums
    set mean_x [expr {2.0 * [::tcl::mathop::+ {*}[lmap {x y} $centres {set x}]] / [llength $centres]}]
    set mean_y [expr {2.0 * [::tcl::mathop::+ {*}[lmap {x y} $centres {set y}]] / [llength $centres]}]
    for {set column [expr {int(floor(($mean_x - $limit) / $tile))}]} {$column * $tile <= $mean_x + $limit} {incr column} {
        for {set row [expr {int(floor(($mean_y - $limit) / $tile))}]} {$row * $tile <= $mean_y + $limit} {incr row} {
            set dx [expr {max(0, $column * $tile - $mean_x, $mean_x - ($column + 1) * $tile)}]
            set dy [expr {max(0, $row * $tile - $mean_y, $mean_y - ($row + 1) * $tile)}]
            if {$dx + $dy <= $limit} {
                lappend candidates($column,$row) $group {*}$sums
            }
        }
    }
}
if {$unplaced > 0} {
    fail reach "$unplaced standard cells unplaced, first $first_unplaced"
} elseif {[llength $complete] == 0} {
    fail reach "no complete group"
} elseif {[llength $logic] == 0} {
    fail reach "no logic cells"
} else {
    set worst {}
    set worst_distance -1
    set beyond 0
    foreach cell $logic {
        lassign $cell name x y
        set key [expr {$x / $tile}],[expr {$y / $tile}]
        set best -1
        if {[info exists candidates($key)]} {
            foreach {group pp pm mp mm} $candidates($key) {
                set distance [expr {max($x + $y - $pp, $x - $y - $pm, $y - $x - $mp, -$x - $y - $mm)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set best_group $group
                }
            }
        }
        if {$best < 0 || $best > $limit} {
            foreach {group pp pm mp mm} $reaches {
                set distance [expr {max($x + $y - $pp, $x - $y - $pm, $y - $x - $mp, -$x - $y - $mm)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set best_group $group
                }
            }
            incr beyond
            fail reach [format "%s at %.2f um from the farthest cell of group %d, its nearest complete group" \
                $name [microns $best] $best_group]
        }
        if {$best > $worst_distance} {
            set worst_distance $best
            set worst [list $name $best_group]
        }
    }
    report [format "reach: %d logic cells, %d complete groups, worst %s at %.2f um from group %d, %d beyond %.0f um" \
        [llength $logic] [llength $complete] [lindex $worst 0] [microns $worst_distance] [lindex $worst 1] $beyond $reach_limit]
}
verdict reach

# decap share
# a hard blockage that crosses part of a row takes the row's sites over its width, as the placer and
# flow/decap.tcl see it
set row_area 0.0
set blocked_area 0.0
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    foreach area $hard {
        set overlap [expr {min([$area xMax], [$box xMax]) - max([$area xMin], [$box xMin])}]
        if {$overlap > 0 && [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
            set blocked_area [expr {$blocked_area + [microns $overlap] * [microns [$box dy]]}]
        }
    }
}
set rows [expr {$row_area - $blocked_area}]
set covered [expr {[dict get $areas logic] + [dict get $areas spare] + [dict get $areas antenna]}]
set free [expr {$rows - $covered}]
set empty [expr {$free - [dict get $areas decap] - [dict get $areas fill]}]
report [format "decap: rows %.0f um2 (%.0f less %.0f under hard blockages)" $rows $row_area $blocked_area]
foreach {label value} [list logic [dict get $areas logic] "spare and their ties" [dict get $areas spare] \
        antenna [dict get $areas antenna] decap [dict get $areas decap] "plain fill" [dict get $areas fill] "empty sites" $empty] {
    report [format "decap:   %-22s %12.0f um2 %6.2f%%" $label $value [expr {$rows > 0 ? 100.0 * $value / $rows : 0.0}]]
}
if {$unplaced > 0} {
    fail decap "$unplaced standard cells unplaced, first $first_unplaced"
} elseif {$free <= 0} {
    fail decap "no row area is free of logic, spare and antenna cells"
} else {
    set share [expr {[dict get $areas decap] / $free}]
    report [format "decap: %.2f%% of the %.0f um2 that no logic, clock tree, spare, tie or antenna cell covers" [expr {100 * $share}] $free]
    if {$share < $decap_target} {
        fail decap [format "decap covers %.2f%% of the free row area, under %.0f%%" [expr {100 * $share}] [expr {100 * $decap_target}]]
    }
}
verdict decap

finish
