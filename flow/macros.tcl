source flow/settings.tcl

read_db $build_dir/floorplan/svc.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks by master and name
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {^u_bank_([ab][0-3])/} [$inst getName] -> bank]} {
        error "macro [$inst getName] belongs to no bank"
    }
    dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
    error "found [dict size $banks] of the 8 banks: [dict keys $banks]"
}

# columns and streets
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set master [[dict get $banks a0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set columns [expr {$core_x1 - $core_x0 - 2 * $macro_width - $macro_gap}]
set west_column [expr {round($columns * $west_share / 0.48) * 0.48}]
set street [expr {($core_y1 - $core_y0 - 4 * $macro_height - $macro_seam) / 2}]
if {$columns < 0 || $street < 2 * $macro_halo} {
    error [format "core too small for the banks: columns %.1f um, streets %.1f um" $columns $street]
}
set west_x [expr {$core_x0 + $west_column}]
set east_x [expr {$west_x + $macro_width + $macro_gap}]
puts [format "west column %.1f um, east column %.1f um, streets %.1f um" \
    $west_column [expr {$columns - $west_column}] $street]

# rows, north to south
# each source has a street between two bank rows that face it. banks 0 and 1 (the even row of a footprint)
# face each other in the west half and banks 2 and 3 in the east half, so bit k of a pair meets at one x.
# R0 keeps the pins on the south edge and MX turns them to the north.
set north_row [expr {$core_y1 - $macro_height}]
set a_south_row [expr {$north_row - $street - $macro_height}]
set b_north_row [expr {$a_south_row - $macro_seam - $macro_height}]
set south_row $core_y0
set placement [dict create \
    a0 [list $west_x $north_row R0] \
    a2 [list $east_x $north_row R0] \
    a1 [list $west_x $a_south_row MX] \
    a3 [list $east_x $a_south_row MX] \
    b0 [list $west_x $b_north_row R0] \
    b2 [list $east_x $b_north_row R0] \
    b1 [list $west_x $south_row MX] \
    b3 [list $east_x $south_row MX]]
dict for {bank place} $placement {
    lassign $place x y orientation
    place_macro -macro_name [[dict get $banks $bank] getName] -location [list $x $y] -orientation $orientation
}

# keep-outs on the pin edges
dict for {bank inst} $banks {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - round($macro_halo * $dbu)}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + round($macro_halo * $dbu)}]
    }
    odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1
}

# channels between the bank pairs
# soft blockages keep logic out of the channels between the west and east banks, so they stay free for
# buffers and the routes between the streets
foreach {west east south north} {a0 a2 a0 a0  a1 a3 b0 a1  b1 b3 b1 b1} {
    set channel [odb::dbBlockage_create $block \
        [[[dict get $banks $west] getBBox] xMax] [[[dict get $banks $south] getBBox] yMin] \
        [[[dict get $banks $east] getBBox] xMin] [[[dict get $banks $north] getBBox] yMax]]
    $channel setSoft
}

# rows end five sites (2.4 um) short of every macro side. the cells' nwell reaches 0.24 um past the row
# end and the banks' nwell starts at their edge, so 2.0 um left 1.76 um of pwell against the 1.8 um of
# NW.b1 (150 markers in run street)
cut_rows -halo_width_x 2.4

file mkdir $build_dir/macros
write_db $build_dir/macros/svc.odb
