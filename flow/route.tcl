source flow/settings.tcl

load_libraries
read_db $build_dir/grt/svc.odb
load_wire_models
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]

set reports $build_dir/route/reports
file mkdir $reports

# decap ahead of the first detailed route
source flow/decap.tcl
puts "decap cells: [insert_decap]"

# detailed route
# the router stops after 30 iterations, so that a run whose markers no longer fall still writes its
# database for analysis and for a repair by ECO
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1

# antennas after routing
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
    set lifted [lift_decap]
    repair_antennas sg13g2_antennanp
    restore_decap $lifted
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/antennas.rpt

# fill
# plain fill only, because decap cells put in after routing break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/route/svc.odb
write_def $build_dir/route/svc.def
write_verilog $build_dir/route/svc.v

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the timer takes the extracted figures only through a SPEF file, since extract_parasitics alone left
# every net unannotated in report_parasitic_annotation
write_spef $reports/svc.spef
read_spef $reports/svc.spef
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
tee -file $reports/summary.rpt -append -quiet {report_design_area}
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $reports/setup_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
