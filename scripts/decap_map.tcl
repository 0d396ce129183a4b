source flow/settings.tcl

proc option {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [option DECAP_DB $build_dir/final/svc.odb]
set table_file [option DECAP_TABLE $build_dir/decap_map/instances.tsv]

if {![file isfile $database]} {
    puts "FAIL no file $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# the die goes first, as a comment line, since the tiles start at its lower-left corner
file mkdir [file dirname $table_file]
set table [open $table_file w]
set die [$block getDieArea]
puts $table "# die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [expr {$value / $unit}]}]"
puts $table [join {instance master x_um y_um area_um2 width_um height_um} \t]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set width [expr {[$box getDX] / $unit}]
    set height [expr {[$box getDY] / $unit}]
    puts $table [join [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]] \
        [format %.4f [expr {$width * $height}]] [format %.3f $width] [format %.3f $height]] \t]
}
close $table

if {$unplaced > 0} {
    puts "FAIL $unplaced instances unplaced"
    exit 1
}
puts "instances: [llength [$block getInsts]], written to $table_file"
