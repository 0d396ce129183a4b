source flow/settings.tcl

load_libraries
read_db $build_dir/pdn/svc.odb
read_sdc $build_dir/constraints/svc_flow.sdc
load_wire_models
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# port buffers
buffer_ports

# output fifo padding
# the fifo's flops and read muxes packed to 82% in the east column and left 350 of the 390 routing
# markers of the first detailed route there, all on Metal2 pin access. a site each side spreads them.
set_placement_padding -instances [get_cells u_output/*] -left 1 -right 1

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement

# setup repair
# clocks are still ideal, so only setup is repaired and hold waits for the clock tree. buffering is left
# out because it strung 30 rebuffer cells into the victim choice of u_tag_b and made that path 0.5 ns worse.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement
check_placement

# supplies of the cells added by repair
global_connect

file mkdir $build_dir/place
write_db $build_dir/place/svc.odb
write_def $build_dir/place/svc.def
