source flow/settings.tcl

set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/svc.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

load_libraries
read_db $views_db

# supply pins
# pdngen also makes pin shapes of the TopMetal1 strap ends at the north and south edges. only the
# TopMetal2 straps are the supply pins of the specification, so the other shapes are dropped here,
# in this session only, before the abstract is written.
foreach name {VDD VSS} {
    set term [[ord::get_db_block] findBTerm $name]
    foreach pin [$term getBPins] {
        set kept {}
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $term]
        foreach shape $kept {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
}

# abstract
# every layer that holds a shape is blocked over the whole outline, so the chip routes neither signals
# nor its own grid across the block and reaches the supplies only at their pins
write_abstract_lef -bloat_occupied_layers $views_dir/svc.lef

# netlist
# fill cells have no devices and the supplies are pins of the LEF, so neither is written. decap cells
# stay for the chip's LVS, which extracts their devices, and antenna diodes because the SPEF counts
# them as loads.
write_verilog -remove_cells {sg13g2_fill_*} $views_dir/svc.v

# spare cells
# a gate lists the nets of its inputs, a tie cell its own output net. the cells of the used list
# (SPARES_USED, instance,function) are marked used with their function, every other cell unused.
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set file [open $::env(SPARES_USED)]
    foreach row [lrange [split [string map {"\r" ""} [string trimright [read $file]]] \n] 1 end] {
        if {[regexp {^\s*([^,\s]+)\s*,(.*)$} $row -> name function]} {
            set function [string trim $function]
            if {[regexp {^"(.*)"$} $function -> quoted]} {
                set function [string map {{""} {"}} $quoted]
            }
            dict set used $name $function
        }
    }
    close $file
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    set tie [string match spare_*_tie_* [$inst getName]]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ($tie ? [$term isOutputSignal] : [$term isInputSignal])} {
            lappend nets [[$term getNet] getName]
        }
    }
    set box [$inst getBBox]
    if {[dict exists $used [$inst getName]]} {
        set use used
        set function [dict get $used [$inst getName]]
        if {[regexp {[",]} $function]} {
            set function "\"[string map {{"} {""}} $function]\""
        }
    } else {
        set use unused
        set function ""
    }
    lappend spare_rows [list $group [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {double([$box xMin]) / $dbu}]] [format %.3f [expr {double([$box yMin]) / $dbu}]] \
        [$inst getOrient] [join [lsort -unique $nets] " "] $use $function]
}
set file [open $views_dir/svc_spares.csv w]
puts $file "group,instance,cell,x_um,y_um,orientation,nets,use,function"
foreach row [lsort -integer -index 0 [lsort -dictionary -index 1 $spare_rows]] {
    puts $file [join $row ,]
}
close $file
puts "spare list: [llength $spare_rows] cells, [llength [lsearch -all -index 7 $spare_rows used]] used"

# parasitics
# the rules file holds one process corner (model 0), so one SPEF serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/svc.spef
