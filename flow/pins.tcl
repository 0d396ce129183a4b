source flow/settings.tcl

read_db $build_dir/macros/svc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# ports in list order, evenly spaced between two coordinates along one edge
proc spread {edge names from to} {
    global die_x0 die_y0 die_x1 die_y1
    set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0}]
    if {[llength $names] > 1 && abs($step) < 0.48} {
        error "$edge edge: [llength $names] ports do not fit between $from and $to um"
    }
    set position $from
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        switch $edge {
            west  { place_pin -pin_name $name -layer Metal3 -location [list $die_x0 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer Metal2 -location [list $position $die_y1] -pin_size {0.2 1.0} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer Metal2 -location [list $position $die_y0] -pin_size {0.2 1.0} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# west edge, north to south
# this order is handed off to the LUT fetcher and the memory bridge. the LUT stream takes the north half,
# the read master and status the south half, and clk and rst_n sit in the middle.
set lut_stream [concat s_axis_lut_tvalid s_axis_lut_tready [bits s_axis_lut_tuser 2] s_axis_lut_tlast \
    [bits s_axis_lut_tdata 128]]
set read_master [concat m_axi_arvalid m_axi_arready [bits m_axi_araddr 32] [bits m_axi_arlen 8] \
    [bits m_axi_arsize 3] [bits m_axi_arburst 2] m_axi_rvalid m_axi_rready [bits m_axi_rresp 2] m_axi_rlast \
    [bits m_axi_rdata 128] status_rd_err]
set gap 10.0
spread west $lut_stream [expr {$core_y1 - $gap}] [expr {$middle_y + $gap}]
spread west {clk rst_n} [expr {$middle_y + 2.0}] [expr {$middle_y - 2.0}]
spread west $read_master [expr {$middle_y - $gap}] [expr {$core_y0 + $gap}]

# pixel stream, middle of the east edge
set pixel_stream [concat m_axis_pix_tvalid m_axis_pix_tready m_axis_pix_tuser m_axis_pix_tlast \
    [bits m_axis_pix_tdata 32]]
set half_span [expr {2.0 * [llength $pixel_stream]}]
spread east $pixel_stream [expr {$middle_y + $half_span}] [expr {$middle_y - $half_span}]

# memory test, north edge above the west column
set memory_test [list mbist_en mbist_ready {*}[bits mbist_sel 3]]
foreach port {a b} {
    lappend memory_test mbist_${port}_men mbist_${port}_wen mbist_${port}_ren {*}[bits mbist_${port}_addr 8] \
        {*}[bits mbist_${port}_din 32] {*}[bits mbist_${port}_bm 32] {*}[bits mbist_${port}_dout 32]
}
set west_bank [expr {double([[[$block findInst u_bank_a0/u_sram/u_macro] getBBox] xMin]) / $dbu}]
spread north $memory_test [expr {$core_x0 + $gap}] [expr {$west_bank - $gap}]

# test, west end of the south edge
set test_ports [concat scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
spread south $test_ports [expr {$core_x0 + $gap}] [expr {$core_x0 + $gap + 4.0 * [llength $test_ports]}]

# every port placed
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}

file mkdir $build_dir/reports
set order [open $build_dir/reports/west_edge_pins.txt w]
foreach name [concat $lut_stream clk rst_n $read_master] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    puts $order [format "%-22s %9.3f" $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $order

file mkdir $build_dir/pins
write_db $build_dir/pins/svc.odb
