source flow/settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set corner $::env(VIEWS_CORNER)

# one corner per session
# with both corners loaded the fast model takes its clock to output from the slow corner, which hides
# hold misses at the chip level
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}

# hand-off netlist and parasitics
# the model gets exactly the netlist's ports, without the supplies that the database holds as ports
foreach lef $lef_files {
    read_lef $lef
}
read_verilog $views_dir/svc.v
link_design svc
read_spef $views_dir/svc.spef

# functional constraints without driving cells
# write_timing_model keeps the drive of the clock port in every arc, and the chip's own clock driver
# would then be counted twice
set ::clock_tree_built 1
read_sdc $views_dir/work/svc_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name svc_$corner -cell_name svc $views_dir/svc_$corner.lib
