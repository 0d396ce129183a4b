source flow/settings.tcl

load_libraries
read_db $build_dir/cts/svc.odb
load_wire_models
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# constraints on the built tree
# scan_en and test_mode are static in func and have 40 ns in shift, so the flow leaves their setup out
# and keeps their hold
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]

# the tree builder's non-default rule on its root nets stopped the incremental router during antenna
# repair (GRT-0183, heap underflow on clknet_0_u_blend/product_clk), so the tree routes on the default rule
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# antenna diodes at the macros
# the macro abstract has no antenna figures, so check_antennas never sees the gates behind its pins. each
# input gets a diode just outside the keep-out in front of it, and each gate that an output drives gets
# one beside it.
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode macro_diode_$diodes]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
}
set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$term isInputSignal]} {
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$macro getOrient] eq "R0"} {
                add_diode $net $x [expr {[[$macro getBBox] yMin] - $clearance - 4 * $dbu}]
            } else {
                add_diode $net $x [expr {[[$macro getBBox] yMax] + $clearance}]
            }
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $macro} continue
                add_diode $net {*}[[$load getInst] getLocation]
            }
        }
    }
}
puts "macro diodes $diodes"
global_connect
detailed_placement
check_placement

# global route
global_route_settings
set reports $build_dir/grt/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

# the routed detours, most of all on the BIST read-back to the west column, cost up to 1.8 ns against
# the placed estimate, so setup repair may buffer here
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 3
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# second pass on the wires of the first
# the buffers of the first pass were sized for straight wires, and once routed 49 pins were over their
# slew limit again, most of them bist and sram inputs (run grt-street), so the nets are repaired on
# their routes and hold is checked once more, as after the clock tree
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_second_pass.rpt

# third pass
# the incremental routes of the second pass moved the wires of other nets, and its global route ended
# with 67 pins over their slew limit (run main-1.5c), among them the BIST read-back chain where it
# crosses the macro rows from street B to street A: u_mbist/g_chain_port[0].g_stage[2].u_west/_071_,
# an sg13g2_inv_1, drove 2.19 ns of slew into a net of 420 um and reached 2.79 ns once routed. one more
# pass on the final routes sized that driver and buffered its net, and left 42 pins of 103 over their
# limit in a trial on the same database
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_third_pass.rpt

# antennas on the routing guides
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement
check_antennas -report_file $reports/antennas.rpt

estimate_parasitics -global_routing
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
tee -file $reports/summary.rpt -append -quiet {report_design_area}
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $reports/setup_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $build_dir/grt/svc.odb
