source flow/settings.tcl

set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/svc.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
file mkdir $views_dir

load_libraries
read_db $views_db

# abstract
# every layer that holds a shape is blocked over the whole outline, so the chip routes neither signals
# nor its own grid across the block and reaches the supplies only at their pins
write_abstract_lef -bloat_occupied_layers $views_dir/svc.lef

# netlist
# fill cells have no logic and the supplies are pins of the LEF, so neither is written. antenna diodes
# stay, because the SPEF counts them as loads.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views_dir/svc.v

# parasitics
# the rules file holds one process corner (model 0), so one SPEF serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/svc.spef

# constraints
# written back after reading, so that the port budgets are fixed to the reference register chosen on the
# routed tree and the file needs none of the sign-off command's procedures
read_spef $views_dir/svc.spef
set ::clock_tree_built 1
read_sdc constraints/svc_func.sdc
write_sdc -no_timestamp -digits 4 $views_dir/svc.sdc
