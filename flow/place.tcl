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

# bist nets
# timing-driven placement would buffer them as one tree each, so it leaves them alone, and they are split
# by street below
set block [ord::get_db_block]
set bist_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal] && [string match ?_BIST_* $pin] && ![string match *CLK $pin]} {
            lappend bist_nets [$term getNet]
        }
    }
}
foreach net [lsort -unique $bist_nets] {
    $net setDoNotTouch 1
}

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

# bist inputs by street
# each bist input register drives the same pin of all eight banks. banks a0 to a3 face street a and
# banks b0 to b3 street b, and the middle macro rows lie between the streets back to back. the repair
# took such a net as one tree, and a buffer in street a that drove the pins of bank b0 was routed around
# the macros with 1.2 ns of slew at the pins (run eco-leaf-2). each street therefore gets a buffer of its
# own at the centre of its pins, and the repair below builds on those.
foreach net $bist_nets {
    $net setDoNotTouch 0
}
set street_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
foreach net [$block getNets] {
    set streets [dict create]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [[$inst getMaster] getName] ne $sram_master} continue
        if {[string match *CLK [[$term getMTerm] getName]]} continue
        regexp {^u_bank_([ab])} [$inst getName] -> source
        dict lappend streets $source $term
    }
    if {[dict size $streets] < 2} continue
    dict for {source terms} $streets {
        # the buffer and its net need names of their own, since a SPEF node of a net named like an
        # instance reads as a pin of that instance
        set buffer [odb::dbInst_create $block $street_master bist_buffer_${source}_$split]
        set street_net [odb::dbNet_create $block bist_street_${source}_$split]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $street_net
        set x 0
        set y 0
        foreach term $terms {
            $term disconnect
            $term connect $street_net
            lassign [$term getAvgXY] -> term_x term_y
            incr x $term_x
            incr y $term_y
        }
        $buffer setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
}
puts "bist nets split by street: $split"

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
