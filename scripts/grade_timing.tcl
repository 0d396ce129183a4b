# setup timing of one routed stage at the 165 MHz grade, on the parasitics that the sign-off command
# extracted from it, by endpoint class. a class is the endpoint's name with every index and every gate
# copy suffix replaced by *, so that u_color_a/g_row[2].corrected[7] and u_color_a/g_row[0].corrected[9]
# fall in u_color_a/g_row[*].corrected[*]. it reads build/svc/$GRADE_STAGE/signoff/layout/final.odb and
# the slow SPEF beside it, which `signoff run signoff/svc.toml -D layout=<stage> --only parasitics
# --out build/svc/<stage>/signoff` writes and each repair round's make rule writes for its input.
source flow/settings.tcl

if {![info exists ::env(GRADE_STAGE)]} {
    error "GRADE_STAGE is not set"
}
set stage $::env(GRADE_STAGE)
set signoff_dir $build_dir/$stage/signoff
set odb $signoff_dir/layout/final.odb
set spefs [glob -nocomplain $signoff_dir/parasitics/slow_*.spef]
if {![file exists $odb]} {
    error "no sign-off layout for stage $stage: $odb"
}
if {[llength $spefs] != 1} {
    error "expected one slow SPEF for stage $stage, found [llength $spefs]"
}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_db $odb
set spef [lindex $spefs 0]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/svc_func_165.sdc
set_propagated_clock [all_clocks]

set report $build_dir/$stage/grade_timing.rpt
set out [open $report w]
puts $out "stage $stage, 6.06 ns, slow corner, sign-off parasitics [file tail $spef]"
sta::redirect_string_begin
report_wns
report_tns
puts $out [string trim [sta::redirect_string_end]]

set classes [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    incr failing
    set class [regsub -all {\[[0-9]+\]} $endpoint {[*]}]
    set class [regsub -all {\\} $class {}]
    set class [regsub {/u_icg[A-Za-z0-9_]*/} $class {/u_icg*/}]
    set class [regsub {\$_[A-Z0-9_]+_/} $class {/}]
    if {![dict exists $classes $class] || [lindex [dict get $classes $class] 0] > $slack} {
        set count [expr {[dict exists $classes $class] ? [lindex [dict get $classes $class] 1] : 0}]
        dict set classes $class [list $slack [expr {$count + 1}]]
    } else {
        dict set classes $class [list [lindex [dict get $classes $class] 0] [expr {[lindex [dict get $classes $class] 1] + 1}]]
    }
}
puts $out "failing endpoints $failing"
puts $out "worst slack (ns), endpoints, class"
foreach item [lsort -real -index 1 [lmap {class value} $classes {list $class [lindex $value 0] [lindex $value 1]}]] {
    lassign $item class slack count
    puts $out [format "%8.3f %6d  %s" $slack $count $class]
}
close $out
puts "grade timing of $stage written to $report"
