source flow/settings.tcl

load_libraries
read_db $build_dir/final/svc.odb
load_wire_models
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]

set reports $build_dir/metal_fix/reports
file mkdir $reports
set block [ord::get_db_block]

# no cell may move, so every instance is fixed (FIRM in OpenDB) while the nets change, and its status is restored
# before the database is written
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}

# worst slack at both corners of the paths through every net that the fix joins or splits, and at
# every pin that the fix drives
set checked_nets {frame_start net1363 u_refill/beat_valid u_refill/beat_error u_refill/net14590}
set checked_pins {spare_55_flop/D spare_55_flop/SCD {u_refill/status_rd_err$_DFF_PN0_/D}
    {u_refill/wr_data\[8\]$_DFF_PN0_/SCD}}
set clock_leaf clknet_2_0__leaf_clock_tap_net_west_0_2_regs
proc worst_path {args} {
    set path [lindex [find_timing_paths {*}$args] 0]
    return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}
proc timing_read {} {
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach delay {max min} {
            foreach name $::checked_nets {
                dict set slacks [list $corner $delay "through $name"] \
                    [worst_path -through [get_nets $name] -path_delay $delay -corner $corner]
            }
            foreach name $::checked_pins {
                set pins [get_pins -quiet $name]
                dict set slacks [list $corner $delay "to $name"] \
                    [expr {[llength $pins] ? [worst_path -to $pins -path_delay $delay -corner $corner] : "none"}]
            }
            foreach pin [get_pins -of_objects [get_nets $::clock_leaf] -filter "direction == input"] {
                set inst [get_full_name [get_cells -of_objects $pin]]
                foreach data {D SCD} {
                    set key [list $corner $delay "to $inst/$data"]
                    dict set slacks $key [worst_path -to [get_pins $inst/$data] -path_delay $delay -corner $corner]
                }
            }
            dict set slacks [list $corner $delay "whole design"] [worst_path -path_delay $delay -corner $corner]
        }
    }
    return $slacks
}
estimate_parasitics -placement
set before [timing_read]

global_route_settings
global_route -start_incremental

# new nets of the per-frame read error status
set new_nets {u_refill/frame_rd_err u_refill/rd_err_seen_n u_refill/rd_err_seen u_refill/frame_rd_err_next
    u_refill/status_rd_err_next}
foreach name $new_nets {
    odb::dbNet_create $block $name
}

# pins and their new nets
# group 55 stands 75 um from the status register, and its flop goes on the status register's own
# clock leaf (7 loads before, 8 after, against the fanout limit of 8), so that the scan hand-over
# between the two flops sees no skew. the flop joins chain 2 between the status register and
# wr_data[8], which reads the status register today.
set connections {
    spare_55_aoi/A1 u_refill/beat_valid
    spare_55_aoi/A2 u_refill/beat_error
    spare_55_aoi/B1 u_refill/frame_rd_err
    spare_55_aoi/Y u_refill/rd_err_seen_n
    spare_55_nor_0/A u_refill/rd_err_seen_n
    spare_55_nor_0/B frame_start
    spare_55_nor_0/Y u_refill/frame_rd_err_next
    spare_55_inv_0/A u_refill/rd_err_seen_n
    spare_55_inv_0/Y u_refill/rd_err_seen
    spare_55_mux/A0 net1363
    spare_55_mux/A1 u_refill/rd_err_seen
    spare_55_mux/S frame_start
    spare_55_mux/X u_refill/status_rd_err_next
    spare_55_flop/D u_refill/frame_rd_err_next
    spare_55_flop/CLK clknet_2_0__leaf_clock_tap_net_west_0_2_regs
    spare_55_flop/RESET_B u_refill/net10556
    spare_55_flop/SCD net1363
    spare_55_flop/SCE u_refill/net14590
    spare_55_flop/Q u_refill/frame_rd_err
    {u_refill/status_rd_err$_DFF_PN0_/D} u_refill/status_rd_err_next
    {u_refill/wr_data\[8\]$_DFF_PN0_/SCD} u_refill/frame_rd_err
}

# the spare cells and their tie nets are dont_touch, and keep that mark
set touched [dict create]
foreach {pin_name net_name} $connections {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set old [$iterm getNet]
    set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} {
        lappend marks $old [$old isDoNotTouch]
    }
    foreach {object mark} $marks {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $marks {
        $object setDoNotTouch $mark
    }
    dict set touched $net_name 1
    puts "$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# the old next-state gate of the status register keeps its inputs and drives nothing
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets to route again: [dict size $touched]"
set file [open $reports/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file "[expr {$name in $new_nets ? "new" : "rerouted"}] $name"
}
close $file
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# setup and hold of the paths that the fix makes or changes, at both corners, before the detailed route
# the changed nets have no routed wires yet, and the incremental global route gives wires to them alone,
# so both reads take placement estimates on every net, and each existing path is judged by its change
estimate_parasitics -placement
set after [timing_read]
set file [open $reports/new_paths.rpt w]
puts $file [format "%-5s %-4s %-56s %8s %8s %8s" corner type check before after change]
set worst 1e9
dict for {key slack} $after {
    lassign $key corner delay check
    set old [expr {[dict exists $before $key] ? [dict get $before $key] : ""}]
    set change [expr {$old eq "" || $old eq "none" || $slack eq "none" ? "" : [format %.3f [expr {$slack - $old}]]}]
    puts $file [format "%-5s %-4s %-56s %8s %8s %8s" $corner $delay $check $old $slack $change]
    if {$slack ne "none"} {
        set worst [expr {min($worst, $slack)}]
    }
}
close $file
report_checks -through [get_nets frame_start] -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $reports/frame_start.rpt
puts "worst slack of the new and changed paths on placement estimates: [format %.3f $worst] ns"
if {$worst < 0} {
    error "a new or changed path misses its timing, so the fix is not routed"
}

# detailed route of the changed nets, then antennas. no diode may be added, so a violation stops the
# stage, and the group's sg13g2_antennanp must then be connected by the list above.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
set violations [check_antennas -report_file $reports/antennas.rpt]
if {$violations > 0} {
    error "$violations nets break an antenna rule after the fix"
}

foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
}

write_db $build_dir/metal_fix/svc.odb
write_def $build_dir/metal_fix/svc.def
write_verilog $build_dir/metal_fix/svc.v

# routed timing on the platform's extraction, after the database is written because extraction drops the
# router's patches. a miss here takes the written database out of the way again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/svc.spef
read_spef $reports/svc.spef
set routed [timing_read]
set file [open $reports/new_paths_routed.rpt w]
puts $file [format "%-5s %-4s %-56s %8s" corner type check routed]
set worst 1e9
dict for {key slack} $routed {
    puts $file [format "%-5s %-4s %-56s %8s" {*}$key $slack]
    if {$slack ne "none"} {
        set worst [expr {min($worst, $slack)}]
    }
}
close $file
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "worst slack of the new and changed paths and of the whole design, routed: [format %.3f $worst] ns"
if {$worst < 0} {
    foreach suffix {odb def v} {
        file rename -force $build_dir/metal_fix/svc.$suffix $build_dir/metal_fix/svc.$suffix.failed
    }
    error "the routed fix misses its timing on the platform's extraction"
}
