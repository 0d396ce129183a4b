source flow/settings.tcl

read_db $build_dir/place/svc.odb

# bank a2 turned upside down in its place, with its pins away from street A
set bank [[ord::get_db_block] findInst u_bank_a2/u_sram/u_macro]
set before [$bank getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
set after [$bank getBBox]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$bank setPlacementStatus LOCKED

# source B banks 0 and 2 moved north against the row above, closing the seam
foreach name {u_bank_b0/u_sram/u_macro u_bank_b2/u_sram/u_macro} {
    set bank [[ord::get_db_block] findInst $name]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation $x [expr {$y + round($macro_seam * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $bank setPlacementStatus LOCKED
}

file mkdir $build_dir/fault
write_db $build_dir/fault/svc.odb
