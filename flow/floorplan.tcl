source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
load_libraries
read_verilog $build_dir/synth/svc.v
link_design svc

# synthesis leftovers
remove_buffers
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# cell and macro area
# each flop is counted at the area of its scan twin, because scan replacement follows and the
# starting utilization must hold for the netlist that is placed
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
    if {[$master isSequential] && $scan_twin ne "NULL"} {
        set master $scan_twin
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
foreach lib [$db getLibs] {
    set core_site [$lib findSite $site]
    if {$core_site ne "NULL"} break
}
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]
# the outline is the one that the frozen netlist gave at the starting utilization and the aspect of
# the specification (Sizes), 2126.4 x 1417.5 um of core, and it stays fixed, since the chip's view of
# the block is release 1.4's. derived from a later netlist it would move every pin: the RTL of run
# main-1.4.1, with 53,890 cells at synthesis against release 1.4's 51,900, gave a core of
# 2137.4 x 1425.1 um, a die of 3,123,642 um2 against the specification's 3,100,000 and a LEF that was not
# release 1.4's. the utilization of the netlist in that outline is printed.
set core_width 2126.4
set core_height 1417.5
set derived_height [expr {round(sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect) / $row_height) * $row_height}]
puts [format "outline that this netlist alone would give: core %.1f x %.1f um" \
    [expr {round($derived_height * $core_aspect / $site_width) * $site_width}] $derived_height]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
puts [format "cells %.0f um2 (%d flops at scan area), macros %.0f um2, core %.1f x %.1f um, utilization %.2f%%" \
    $cell_area $flops $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

# tracks
# Metal1 to Metal5 share the cell grid (0.48 um sites, 0.42 um pin pitch), which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/svc.odb
