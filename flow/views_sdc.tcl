source flow/settings.tcl

set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/svc.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set mode $::env(VIEWS_MODE)

load_libraries
read_db $views_db
read_spef $views_dir/svc.spef

# one mode per session
# OpenSTA can neither replace nor unset an input delay with a reference pin, so the modes cannot
# follow one another in a session. written back after reading, the port budgets are fixed to the
# reference register chosen on the routed tree and the file needs none of the sign-off procedures.
set ::clock_tree_built 1
read_sdc constraints/svc_$mode.sdc
write_sdc -no_timestamp -digits 4 $views_dir/svc_$mode.sdc
