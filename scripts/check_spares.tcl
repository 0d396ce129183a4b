source flow/settings.tcl

set spares_db [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build_dir/final/svc.odb"}]
set report_dir [expr {[info exists ::env(SPARES_REPORT_DIR)] ? $::env(SPARES_REPORT_DIR) : "$build_dir/spares_check"}]
set report_file $report_dir/check_spares.txt
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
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

proc drivers {net} {
    set names {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend names [[$term getInst] getName]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend names "port [$port getName]"
        }
    }
    return $names
}

# the group placement of flow/spares.tcl, repeated here so that the expected groups follow from the
# floorplan and not from the spare cells
proc group_origin {x y} {
    set x [expr {$x - $::group_width / 2}]
    set y [expr {$y - $::group_height / 2}]
    set x [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site_width) * $::site_width}]
    set y [expr {[$::core yMin] + round(double($y - [$::core yMin]) / $::row_height) * $::row_height}]
    set x [expr {max([$::core xMin], min($x, [$::core xMax] - $::group_width))}]
    set y [expr {max([$::core yMin], min($y, [$::core yMax] - $::group_height))}]
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x + $::group_width && $y < $by1 && $by0 < $y + $::group_height} {
            return {}
        }
    }
    return [list $x $y]
}

proc free_origin {x y} {
    for {set ring 0} {$ring <= $::rings} {incr ring} {
        set best {}
        set best_distance 0
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set origin [group_origin [expr {$x + $dx * $::row_height}] [expr {$y + $dy * $::row_height}]]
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

proc keep_out {origin} {
    lassign $origin x y
    lappend ::keepouts [list [expr {$x - $::site_width}] $y [expr {$x + $::group_width + $::site_width}] [expr {$y + $::group_height}]]
}

proc group_reach {origin} {
    lassign $origin x y
    set sums {}
    foreach {sx sy} {1 1 1 -1 -1 1 -1 -1} {
        lappend sums [tcl::mathfunc::min {*}[lmap cell $::layout {
            lassign $cell - master offset row
            expr {$sx * ($x + $offset + [$master getWidth] / 2) + $sy * ($y + $row * $::row_height + $::row_height / 2)}
        }]]
    }
    return $sums
}

proc uncovered {points reaches limit} {
    set left {}
    foreach point $points {
        lassign $point x y
        set covered 0
        foreach {pp pm mp mm} $reaches {
            if {max($x + $y - $pp, $x - $y - $pm, $y - $x - $mp, -$x - $y - $mm) <= $limit} {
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

# nearest of a list of spare cells (name x y) to every logic cell, with candidates by tile as in the
# reach item. returns the worst distance, its logic cell and spare cell, and the count beyond the limit.
proc kind_reach {cells spares limit tile} {
    foreach {name sx sy} $spares {
        for {set column [expr {($sx - $limit) / $tile - 1}]} {$column * $tile <= $sx + $limit} {incr column} {
            for {set row [expr {($sy - $limit) / $tile - 1}]} {$row * $tile <= $sy + $limit} {incr row} {
                set dx [expr {max(0, $column * $tile - $sx, $sx - ($column + 1) * $tile)}]
                set dy [expr {max(0, $row * $tile - $sy, $sy - ($row + 1) * $tile)}]
                if {$dx + $dy <= $limit} {
                    lappend candidates($column,$row) $name $sx $sy
                }
            }
        }
    }
    set worst {-1 {} {}}
    set beyond 0
    foreach cell $cells {
        lassign $cell cell_name x y
        set best -1
        set key [expr {$x / $tile}],[expr {$y / $tile}]
        if {[info exists candidates($key)]} {
            foreach {name sx sy} $candidates($key) {
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $name
                }
            }
        }
        if {$best < 0 || $best > $limit} {
            foreach {name sx sy} $spares {
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $name
                }
            }
            incr beyond
        }
        if {$best > [lindex $worst 0]} {
            set worst [list $best $cell_name $nearest]
        }
    }
    return [list {*}$worst $beyond]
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
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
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
set layout {}
set row_widths {0 0}
foreach member [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $members] {
    lassign $member suffix master
    set row [expr {[lindex $row_widths 1] < [lindex $row_widths 0]}]
    dict set places $suffix [list [lindex $row_widths $row] $row]
    lappend layout [list $suffix $master [lindex $row_widths $row] $row]
    lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set group_height [expr {2 * $row_height}]
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

# used spare cells
# the function is the rest of the row, so that it may hold commas, and quotes around it are dropped
set used [dict create]
if {$used_file ne ""} {
    if {![file isfile $used_file]} {
        fail used "no list of used spare cells $used_file"
        finish
    }
    set file [open $used_file]
    set rows [split [string map {"\r" ""} [string trimright [read $file]]] \n]
    close $file
    if {[lindex $rows 0] ne "instance,function"} {
        fail used "[file tail $used_file] begins with '[lindex $rows 0]', not 'instance,function'"
    }
    foreach row [lrange $rows 1 end] {
        if {[string trim $row] eq ""} continue
        if {![regexp {^\s*([^,\s]+)\s*,(.*)$} $row -> name function]} {
            fail used "row '$row' of [file tail $used_file] names no instance"
            continue
        }
        set function [string trim $function]
        if {[regexp {^"(.*)"$} $function -> quoted]} {
            set function [string map {{""} {"}} $quoted]
        }
        if {$function eq ""} {
            fail used "$name has no function in [file tail $used_file]"
        }
        if {[dict exists $used $name]} {
            fail used "$name is listed twice in [file tail $used_file]"
        }
        dict set used $name $function
    }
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

# groups with used cells
set used_groups {}
foreach name [dict keys $used] {
    if {[regexp {^spare_(0|[1-9][0-9]*)_(.+)$} $name -> group suffix] && [dict exists $spares $group $suffix]} {
        lappend used_groups $group
    }
}
set used_groups [lsort -unique -integer $used_groups]

# expected groups
# the lattice and the groups added for coverage depend only on the core, the macros and the keep-outs
# in front of the bank pins as the spare stage saw them. the groups are numbered in the order of
# their origins, by row and then from west to east. the route stage shrinks the keep-outs for decap,
# so they are taken from the banks' pin edges and the halo here.
set rule [dict create]
foreach {- name value} [regexp -all -inline {set (\w+) \[expr \{round\(([0-9.]+) \* \$dbu\)\}\]} $spares_text] {
    dict set rule $name [expr {round($value * $dbu)}]
}
foreach name {pitch pin_rows clearance reach_limit sample} {
    if {![dict exists $rule $name]} {
        fail groups "no $name in flow/spares.tcl"
    }
}
if {![regexp {\$ring <= (\d+)} $spares_text -> rings]} {
    fail groups "no bound on the search rings in flow/spares.tcl"
}
if {[dict exists $faults groups]} {
    finish
}
set keepouts {}
set hard {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - [dict get $rule clearance]}] [expr {[$box yMin] - [dict get $rule clearance]}] \
        [expr {[$box xMax] + [dict get $rule clearance]}] [expr {[$box yMax] + [dict get $rule clearance]}]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set keepout [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    } else {
        set keepout [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    }
    lassign $keepout x0 y0 x1 y1
    lappend hard $keepout
    lappend keepouts [list [expr {$x0 - [dict get $rule clearance]}] [expr {$y0 - [dict get $rule pin_rows]}] \
        [expr {$x1 + [dict get $rule clearance]}] [expr {$y1 + [dict get $rule pin_rows]}]]
}
set pitch [dict get $rule pitch]
set origins {}
for {set row 0} {[$core yMin] + $row * $pitch <= [$core yMax]} {incr row} {
    for {set column [expr {$row % 2}]} {[$core xMin] + $column * $pitch <= [$core xMax]} {incr column 2} {
        set origin [free_origin [expr {min([$core xMin] + $pitch / 2 + $column * $pitch, [$core xMax])}] \
            [expr {min([$core yMin] + $pitch / 2 + $row * $pitch, [$core yMax])}]]
        if {$origin ne {}} {
            lappend origins $origin
            keep_out $origin
        }
    }
}
set lattice [llength $origins]

set sample [dict get $rule sample]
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
            lassign $area x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend points [list $x $y]
        }
    }
}
set cover_limit [dict get $rule reach_limit]
set reaches [concat {*}[lmap origin $origins {group_reach $origin}]]
set left [uncovered $points $reaches $cover_limit]
while {[llength $left] > 0} {
    lassign [lindex $left 0] x y
    set origin [free_origin $x $y]
    if {$origin eq {} || [llength [uncovered [list [list $x $y]] [group_reach $origin] $cover_limit]] > 0} {
        fail groups [format "the layout rule of flow/spares.tcl finds no group for the row point (%.1f, %.1f)" [microns $x] [microns $y]]
        break
    }
    lappend origins $origin
    keep_out $origin
    lappend reaches {*}[group_reach $origin]
    set left [uncovered $left $reaches $cover_limit]
}
set expected [lsort -integer -index 1 [lsort -integer -index 0 $origins]]
report [format "groups: %d by the layout rule of flow/spares.tcl, %d on the lattice and %d added for coverage" \
    [llength $expected] $lattice [expr {[llength $expected] - $lattice}]]

# groups
set groups [lsort -integer [dict keys $spares]]
set complete {}
set spare_count 0
if {[llength $groups] == 0} {
    fail groups "no spare cells"
}
for {set group 0} {$group < [llength $expected]} {incr group} {
    if {![dict exists $spares $group]} {
        fail groups "group $group is missing, the layout rule places [llength $expected] groups"
    }
}
foreach group $groups {
    set cells [dict get $spares $group]
    incr spare_count [dict size $cells]
    if {$group >= [llength $expected]} {
        fail groups "group $group is beyond the [llength $expected] groups of the layout rule"
    }
    set whole [expr {$group ni $used_groups}]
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
    if {$group < [llength $expected] && [list $origin_x $origin_y] ne [lindex $expected $group]} {
        lassign [lindex $expected $group] expected_x expected_y
        fail groups [format "group %d at (%.2f, %.2f) um, the layout rule places it at (%.2f, %.2f) um" \
            $group [microns $origin_x] [microns $origin_y] [microns $expected_x] [microns $expected_y]]
    }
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
    [microns $group_width] [microns $group_height]]
if {[llength $used_groups] > 0} {
    report "groups: [llength $used_groups] with used cells ([join $used_groups {, }]), which count as incomplete"
}
verdict groups

# connections
# inputs of an unused cell on a tie net of their own group, its outputs open, and no cell of another
# group on a tie net. the used cells are checked below.
set tie_nets 0
set tied 0
set open 0
foreach group $groups {
    dict for {suffix inst} [dict get $spares $group] {
        set name [$inst getName]
        if {[dict exists $used $name] && ![string match tie_* $suffix]} continue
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

# used cells
# a used cell takes at least one input off the tie nets onto a driven net and drives a load with its
# output. the antenna diode has no output and only moves to a gate's net.
if {$used_file ne ""} {
    set taken_inputs 0
    dict for {name function} $used {
        if {![regexp {^spare_(0|[1-9][0-9]*)_(.+)$} $name -> group suffix] || ![dict exists $spares $group $suffix]} {
            fail used "$name is listed as used but is no spare cell of the database"
            continue
        }
        if {[string match tie_* $suffix]} {
            fail used "$name is a tie cell, which cannot be used"
            continue
        }
        set inst [dict get $spares $group $suffix]
        set taken 0
        set outputs 0
        set loads 0
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$term getNet]
            set pin $name/[$mterm getName]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    fail used "$pin is unconnected"
                    continue
                }
                set sources [drivers $net]
                if {[llength $sources] == 1 && [string match spare_*_tie_* [lindex $sources 0]]} continue
                incr taken
                if {[llength $sources] != 1} {
                    fail used "$pin is on [$net getName], driven by '[join $sources {, }]', not by one driver"
                }
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                incr outputs
                if {$net eq "NULL"} continue
                set sources [drivers $net]
                if {[llength $sources] != 1} {
                    fail used "$pin drives [$net getName] together with '[join [lsearch -all -inline -not -exact $sources $name] {, }]'"
                }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "OUTPUT"} {
                        incr loads
                    }
                }
            }
        }
        incr taken_inputs $taken
        if {$taken == 0} {
            fail used "$name is listed as used, but every input is still on a tie net"
        }
        if {$outputs > 0 && $loads == 0} {
            fail used "$name is listed as used, but its output drives no load"
        }
        lassign [$inst getLocation] x y
        report [format "used: %s, %s at (%.3f, %.3f) um, %d %s taken, %s: %s" $name [[$inst getMaster] getName] \
            [microns $x] [microns $y] $taken [expr {$taken == 1 ? "input" : "inputs"}] \
            [expr {$outputs == 0 ? "no output" : "$loads [expr {$loads == 1 ? "load" : "loads"}]"}] $function]
    }
    report "used: [dict size $used] cells listed in $used_file, $taken_inputs inputs taken off the tie nets"
    verdict used
}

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
            if {[llength $used_groups] == 0} {
                fail reach [format "%s at %.2f um from the farthest cell of group %d, its nearest complete group" \
                    $name [microns $best] $best_group]
            }
        }
        if {$best > $worst_distance} {
            set worst_distance $best
            set worst [list $name $best_group]
        }
    }
    report [format "reach: %d logic cells, %d complete groups, worst %s at %.2f um from group %d, %d beyond %.0f um%s" \
        [llength $logic] [llength $complete] [lindex $worst 0] [microns $worst_distance] [lindex $worst 1] $beyond $reach_limit \
        [expr {[llength $used_groups] > 0 ? ", not bounded while spare cells are used" : ""}]]
}

# reach by kind
# a kind that the change used may lose its nearest cell to some logic and is only reported
set kinds [lsort -unique [lmap {suffix name} $group_cells {set name}]]
set used_kinds {}
set unused_cells [dict create]
foreach group $groups {
    dict for {suffix inst} [dict get $spares $group] {
        if {[string match tie_* $suffix] || ![$inst isPlaced]} continue
        set kind [[$inst getMaster] getName]
        if {[dict exists $used [$inst getName]]} {
            lappend used_kinds $kind
            continue
        }
        set box [$inst getBBox]
        dict lappend unused_cells $kind [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {$unplaced == 0 && [llength $logic] > 0} {
    report "reach: by kind, from every logic cell to the nearest unused spare cell of the kind"
    report [format "reach:   %-18s %6s %9s %7s  %-28s %s" kind unused "worst um" beyond "logic cell" "spare cell"]
    foreach kind $kinds {
        set bounded [expr {$kind ni $used_kinds}]
        if {![dict exists $unused_cells $kind]} {
            report [format "reach:   %-18s %6d %9s" $kind 0 -]
            if {$bounded} {
                fail reach "no unused $kind"
            }
            continue
        }
        set cells [dict get $unused_cells $kind]
        lassign [kind_reach $logic $cells $limit $tile] distance cell spare beyond
        report [format "reach:   %-18s %6d %9.2f %7d  %-28s %s%s" $kind [expr {[llength $cells] / 3}] \
            [microns $distance] $beyond $cell $spare [expr {$bounded ? "" : ", used, not bounded"}]]
        if {$bounded && $beyond > 0} {
            fail reach [format "%d logic cells beyond %.0f um of an unused %s, the worst %s at %.2f um from %s" \
                $beyond $reach_limit $kind $cell [microns $distance] $spare]
        }
    }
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
