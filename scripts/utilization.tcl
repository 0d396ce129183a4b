source flow/settings.tcl

set database [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "$build_dir/final/svc.odb"}]
set report_dir [expr {[info exists ::env(UTIL_REPORT_DIR)] ? $::env(UTIL_REPORT_DIR) : "$build_dir/utilization"}]
set report_file $report_dir/[file tail [file dirname [file normalize $database]]].txt
set failures {}

file delete $report_file
if {![file isfile $database]} {
    puts "FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu}]
}

# clock network
# buffers and inverters reached from clk through other buffers, inverters and clock gates belong to the
# tree. the dummy loads that the tree builder adds for balance (clkload) are counted with them.
set clock_cells [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_cells [$inst getName]]} continue
        if {[string match sg13g2_*lgcp* $master] && [[$term getMTerm] getName] ne "CLK"} continue
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] && ![string match sg13g2_*lgcp* $master]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# instances by kind
set kinds {flops {clock gates} {clock buffers} {timing repair buffers} {hold delay cells} {antenna diodes} logic tap fill macros}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
    dict set counts $kind 0
    dict set areas $kind 0.0
}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind {antenna diodes}
    } elseif {[string match sg13g2_*df* $name]} {
        set kind flops
    } elseif {[string match sg13g2_*lgcp* $name]} {
        set kind {clock gates}
    } elseif {[dict exists $clock_cells [$inst getName]]} {
        set kind {clock buffers}
    } elseif {[string match sg13g2_dlygate* $name]} {
        set kind {hold delay cells}
    } elseif {[string match sg13g2_buf_* $name]} {
        set kind [expr {[string match hold* [$inst getName]] ? "hold delay cells" : "timing repair buffers"}]
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
}

# areas
set core_area [area [$block getCoreArea]]
set die_area [area [$block getDieArea]]
set macro_area [dict get $areas macros]
set cell_area 0.0
set cell_count 0
foreach kind $kinds {
    if {$kind in {tap fill macros}} continue
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
    incr cell_count [dict get $counts $kind]
}
set tap_area [expr {$cell_area + [dict get $areas tap]}]
set fill_area [expr {$tap_area + [dict get $areas fill]}]
set utilization [expr {$core_area > 0 ? 100.0 * ($tap_area + $macro_area) / $core_area : 0.0}]

set lines {}
lappend lines "utilization of $database"
lappend lines ""
lappend lines [format "%-44s %14s" area um2]
lappend lines [format "%-44s %14.1f" die $die_area]
lappend lines [format "%-44s %14.1f" core $core_area]
lappend lines [format "%-44s %14.1f" macros $macro_area]
lappend lines [format "%-44s %14.1f" "standard cells without tap and fill" $cell_area]
lappend lines [format "%-44s %14.1f" "standard cells with tap" $tap_area]
lappend lines [format "%-44s %14.1f" "standard cells with tap and fill" $fill_area]
lappend lines [format "%-44s %13.2f%%" "core utilization, cells and macros, no fill" $utilization]
lappend lines ""
lappend lines [format "%-24s %9s %14s" kind instances um2]
foreach kind $kinds {
    lappend lines [format "%-24s %9d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
lappend lines [format "%-24s %9d %14.1f" "cells without tap and fill" $cell_count $cell_area]

if {[llength $unplaced] > 0} {
    lappend failures "[llength $unplaced] instances unplaced, first [lindex $unplaced 0]"
}
if {$cell_count == 0} {
    lappend failures "no standard cells"
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] > 0 ? "utilization: failed" : "utilization: passed"}]

file mkdir $report_dir
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "written to $report_file"
if {[llength $failures] > 0} {
    exit 1
}
