source flow/settings.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/svc.odb"}]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/pdn/svc.odb"}]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# utilization of the netlist that placement starts from
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.2f%% at the start of placement" [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > 0.01} {
    fail [format "utilization %.2f%%, not %.0f%% +- 1%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

read_db $placed_db
set block [ord::get_db_block]

# outline
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "core %.2f x %.2f um, aspect %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect]
if {abs($aspect - $core_aspect) > 0.02} {
    fail [format "aspect %.3f, not %.2f +- 0.02 with the long side west to east" $aspect $core_aspect]
}

# banks
# row 1 is the north row; R0 has its pins to the south, MX to the north
set expected [dict create \
    a0 {1 west R0} a2 {1 east R0} \
    a1 {2 west MX} a3 {2 east MX} \
    b0 {3 west R0} b2 {3 east R0} \
    b1 {4 west MX} b3 {4 east MX}]
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set banks [$inst getName] $inst
    }
}
if {[dict size $banks] != 8} {
    fail "[dict size $banks] macros of $sram_master, not 8"
}
set row_tops [lsort -real -decreasing -unique [lmap inst [dict values $banks] {microns [[$inst getBBox] yMax]}]]
if {[llength $row_tops] != 4} {
    fail "the banks stand in [llength $row_tops] rows, not 4"
}
set middle_x [expr {($core_x0 + $core_x1) / 2}]
dict for {bank place} $expected {
    lassign $place row side orientation
    set name u_bank_$bank/u_sram/u_macro
    if {![dict exists $banks $name]} {
        fail "no macro $name"
        continue
    }
    set inst [dict get $banks $name]
    set box [$inst getBBox]
    set found_row [expr {[lsearch -real $row_tops [microns [$box yMax]]] + 1}]
    set found_side [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $middle_x ? "west" : "east"}]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        fail "$name is not fixed"
    }
    if {$found_row != $row || $found_side ne $side || [$inst getOrient] ne $orientation} {
        fail "$name in row $found_row $found_side [$inst getOrient], not row $row $side $orientation"
    }

    # pins must face the street
    set clock_pin [[$inst findITerm A_CLK] getBBox]
    set pins_south [expr {abs([$clock_pin yMin] - [$box yMin]) < abs([$clock_pin yMax] - [$box yMax])}]
    if {$pins_south != ($row % 2)} {
        fail "$name has its pins on the [expr {$pins_south ? "south" : "north"}] edge, away from its street"
    }

    # keep-out in front of the pin edge, with no cell inside
    set edge [expr {$pins_south ? [$box yMin] : [$box yMax]}]
    set keepout {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] || [$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} continue
        if {($pins_south && [$area yMax] == $edge) || (!$pins_south && [$area yMin] == $edge)} {
            set keepout $area
        }
    }
    if {$keepout eq ""} {
        fail "$name has no keep-out on its pin edge"
    } elseif {abs([microns [$keepout getDY]] - $macro_halo) > 0.01} {
        fail [format "$name keep-out is %.2f um, not %.0f um" [microns [$keepout getDY]] $macro_halo]
    } else {
        foreach other [$block getInsts] {
            set other_box [$other getBBox]
            if {[$other getMaster] ne [$inst getMaster] && [$other_box xMin] < [$keepout xMax] && [$other_box xMax] > [$keepout xMin]
                    && [$other_box yMin] < [$keepout yMax] && [$other_box yMax] > [$keepout yMin]} {
                fail "[$other getName] lies in the keep-out of $name"
                break
            }
        }
    }
}
if {[dict exists $banks u_bank_a0/u_sram/u_macro] && [dict exists $banks u_bank_b1/u_sram/u_macro]} {
    if {[[[dict get $banks u_bank_a0/u_sram/u_macro] getBBox] yMax] != [$core yMax]} {
        fail "the north row is not flush with the north core edge"
    }
    if {[[[dict get $banks u_bank_b1/u_sram/u_macro] getBBox] yMin] != [$core yMin]} {
        fail "the south row is not flush with the south core edge"
    }
}
if {[dict exists $banks u_bank_a1/u_sram/u_macro] && [dict exists $banks u_bank_b0/u_sram/u_macro]} {
    set seam [microns [expr {[[[dict get $banks u_bank_a1/u_sram/u_macro] getBBox] yMin] \
        - [[[dict get $banks u_bank_b0/u_sram/u_macro] getBBox] yMax]}]]
    if {abs($seam - $macro_seam) > 0.001} {
        fail [format "source A banks 1 and 3 stand %.3f um from source B banks 0 and 2, not %.2f um back to back" \
            $seam $macro_seam]
    }
}

# ports
set west_bank [microns [[[$block findInst u_bank_a0/u_sram/u_macro] getBBox] xMin]]
set die [$block getDieArea]
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create \
        west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}] \
        south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch -glob $name {
        s_axis_lut_* - m_axi_* - status_rd_err - clk - rst_n { set wanted west }
        m_axis_pix_* { set wanted east }
        mbist_* { set wanted north }
        scan_* - test_mode { set wanted south }
        default { set wanted unknown }
    }
    if {$side ne $wanted} {
        fail "port $name on the $side edge, not $wanted"
    } elseif {$wanted in {north south} && $x > $west_bank} {
        fail [format "port $name at x %.1f um, east of the west column" $x]
    }
}

# routing layers
set tech [ord::get_db_tech]
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
puts "signals on $bottom_signal to $top_signal"
if {[[$tech findLayer $top_signal] getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
    fail "signals may use $top_signal, above Metal5"
}

# power grid
set strap_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
        fail "no grid on $net_name"
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $strap_layers} {
                lappend strap_layers $layer
            }
            if {$layer eq "TopMetal1" && [$shape getDX] > [$shape getDY]} {
                fail "a TopMetal1 strap of $net_name runs west to east"
            }
            if {$layer eq "TopMetal2" && [$shape getDY] > [$shape getDX]} {
                fail "a TopMetal2 strap of $net_name runs north to south"
            }
        }
    }
    set pin_layers [lsort -unique [lmap pin [[$block findBTerm $net_name] getBPins] {
        [[lindex [$pin getBoxes] 0] getTechLayer] getName
    }]]
    if {$pin_layers ne "TopMetal2"} {
        fail "$net_name pins on $pin_layers, not TopMetal2"
    }
}
puts "grid on [lsort $strap_layers]"
if {[lsort $strap_layers] ne [lsort $grid_layers]} {
    fail "grid on [lsort $strap_layers], not [lsort $grid_layers]"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
