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

# blend input registers
# the transport registers of both sources belong beside the blend products, as the pipeline plans. the
# placer left them in the streets, up to 700 um west of the products and 400 um from each other, so
# their clock leaves crossed the middle macro rows and setup missed by 1.45 ns at global route. each
# is moved to the centre of its loads before legalization. a fence region would serve, but the placer
# counted most of the east column as blocked for it (GPL-0301).
set moved 0
foreach cell [get_cells {u_blend/a_hold* u_blend/b_hold*}] {
    set inst [sta::sta_to_db_inst $cell]
    set x 0
    set y 0
    set loads 0
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        lassign [[$term getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
        incr loads
    }
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    incr moved
}
puts "moved $moved blend input registers"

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
