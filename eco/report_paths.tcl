source flow/settings.tcl

# one corner and one mode a session, on the parasitics that sign-off extracted from the fixed database
# PATHS_STAGE=final and PATHS_RUN=svc read the same paths on release 1.2 for comparison
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "metal_fix"}]
set run_dir build/signoff/[expr {[info exists ::env(PATHS_RUN)] ? $::env(PATHS_RUN) : "svc-eco"}]
set reports $build_dir/$stage/reports
file mkdir $reports

# the typical corner gives the clock pin slew that the specification bounds
dict set corner_libs typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]
define_corners $corner
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build_dir/$stage/svc.odb
set ::clock_tree_built 1
read_sdc constraints/svc_$mode.sdc
set spef [glob -nocomplain $run_dir/parasitics/${corner}_*.spef]
if {[llength $spef] != 1} {
    error "expected one sign-off SPEF for corner $corner in $run_dir, found [llength $spef]"
}
read_spef [lindex $spef 0]

# the paths that the fix makes or changes, as eco/fix.tcl reads them
set checked_nets {frame_start net1363 u_refill/beat_valid u_refill/beat_error}
set checked_pins {spare_55_flop/D spare_55_flop/SCD {u_refill/status_rd_err$_DFF_PN0_/D}
    {u_refill/wr_data\[8\]$_DFF_PN0_/SCD}}
set clock_leaf clknet_2_0__leaf_clock_tap_net_west_0_2_regs

proc worst_path {args} {
    set path [lindex [find_timing_paths -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return [list none "" ""]
    }
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set file [open $reports/paths_${corner}_$mode.rpt w]
puts $file "new and changed paths, corner $corner, mode $mode, sign-off parasitics of $run_dir"
foreach delay {max min} {
    foreach name $checked_nets {
        lassign [worst_path -through [get_nets $name] -path_delay $delay] slack from to
        puts $file [format "%-4s through %-44s %8s  %s -> %s" $delay $name $slack $from $to]
    }
    foreach name $checked_pins {
        set pins [get_pins -quiet $name]
        lassign [expr {[llength $pins] ? [worst_path -to $pins -path_delay $delay] : [list none "" ""]}] slack from to
        puts $file [format "%-4s to %-49s %8s  %s" $delay $name $slack $from]
    }
    lassign [worst_path -path_delay $delay] slack from to
    puts $file [format "%-4s %-52s %8s  %s -> %s" $delay "whole design" $slack $from $to]
}

# clock gating checks, at the enables of the clock gates
set gates [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == GATE"]
lassign [worst_path -to $gates -path_delay max] slack from to
puts $file [format "%-4s %-52s %8s  %s -> %s" max "clock gating checks" $slack $from $to]

# clock pin slew on the leaf that the spare flop joined
set slews {}
foreach pin [get_pins -of_objects [get_nets $clock_leaf] -filter "direction == input"] {
    lappend slews [list [get_full_name $pin] [format %.1f [expr {[get_property $pin slew_max_rise] * 1000}]]]
}
foreach entry [lsort -real -decreasing -index 1 $slews] {
    puts $file [format "clock pin slew %-44s %6s ps" {*}$entry]
}
close $file
puts "written to $reports/paths_${corner}_$mode.rpt"
