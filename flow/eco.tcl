source flow/settings.tcl

load_libraries
read_db $build_dir/route/svc.odb
load_wire_models
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]

set reports $build_dir/final/reports
file mkdir $reports

# routed parasitics
# the repair reads the parasitics that the sign-off command extracts from the routed database at each
# corner, with its via resistances and its maximum and minimum RC. the flow's own nominal extraction
# read 0.3 ns better setup and 0.1 ns better hold than sign-off on the same wires.
foreach corner {slow fast} {
    read_spef -corner $corner [glob $build_dir/route/signoff/parasitics/${corner}_*.spef]
}
report_wns > $reports/before.rpt
report_tns >> $reports/before.rpt
report_worst_slack -min >> $reports/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/before.rpt

# pins and places of every net, to find the wires that the repair invalidates
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set terms {}
        foreach term [$net getITerms] {
            lappend terms "[[$term getInst] getName] [[$term getMTerm] getName] [[$term getInst] getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set before [net_pins]

# masters before the repair
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the routed wires
# the buffer moves build their trees from the global routes held in memory. the routes that the
# database keeps are the guides of the global route stage, before its last repair, and they missed pins
# that moved later, so rebuffering stopped on such a net (RSZ-0074 "found route to 1 pins, expected 2",
# run eco-street). the design is therefore routed globally again here, on the placed cells, before
# the incremental repair. the detailed wires of unchanged nets stay as they are.
remove_fillers
global_route_settings
global_route -congestion_report_file $reports/congestion.rpt

# the repair runs on placement parasitics, which follow each net that it changes. on sign-off's SPEF
# alone a new net had no parasitics (EST-0027), and repair_design put sg13g2_buf_1 on 1 mm wires of
# the stall enable, 2.4 ns each once routed (run trunk-eco-1). global route parasitics stopped
# repair_design with RSZ-0074 on a net whose route reached 2 of its 3 pins (run trunk-eco-2).
estimate_parasitics -placement
global_route -start_incremental

# slew and capacitance first, on the routed detours, then setup with buffering and sizing. buffers are
# not removed, because each removal would take two routed nets apart.
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_buffer_percent 1
unset_dont_use sg13g2_dlygate4sd*
# hold repair keeps 0.1 ns of setup slack on every path that it delays
repair_timing -hold -hold_margin 0.06 -setup_margin 0.1 -max_buffer_percent 5

# only new and resized cells move in legalization, so that few routed nets lose their wires
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && \
            [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# the router keeps the wires of every net whose pins stayed in place
set block [ord::get_db_block]
set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental

# detailed route of the changed nets and antennas
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
set rounds 0
while {[check_antennas] > 0 && $rounds < 5} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/antennas.rpt

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/final/svc.odb
write_def $build_dir/final/svc.def
write_verilog $build_dir/final/svc.v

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
