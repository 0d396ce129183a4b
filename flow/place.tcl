source flow/settings.tcl

load_libraries
read_db $build_dir/spares/svc.odb
read_sdc $build_dir/constraints/svc_flow.sdc
load_wire_models
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# port buffers
buffer_ports

# output fifo padding
# the fifo's flops and read muxes packed to 82% in the east column and left 350 of the 390 routing
# markers of the first detailed route there, all on Metal2 pin access. a site each side spreads them.
set_placement_padding -instances [get_cells u_output/*] -left 1 -right 1

# sram pin cells
# the registers that capture DOUT and the driver of every address, data, mask and enable pin are placed
# at their pins before global placement and held there while it spreads the rest. left to the placer,
# the read data and bist capture registers of one bank ended up to 300 um from their pins (81 fF on
# A_DOUT[11] of bank a1) and the write data registers up to 700 um (0.88 ns of slew at B_DIN[4], run
# street). a net that reaches several banks, as every bist input does, gets one buffer for each bank
# at the centre of that bank's pins. cells stand just outside the keep-out in front of the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set pin_cells [dict create]
set bank_buffers 0
set upstream_nets {}

# the first free row in front of the pins of a bank, and the step away from the bank
proc pin_row {macro} {
    set box [$macro getBBox]
    set core_y [[[ord::get_db_block] getCoreArea] yMin]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $::halo - $::row_height}]
        return [list [expr {$core_y + ($y - $core_y) / $::row_height * $::row_height}] [expr {-$::row_height}]]
    }
    set y [expr {[$box yMax] + $::halo}]
    return [list [expr {$core_y + ($y - $core_y + $::row_height - 1) / $::row_height * $::row_height}] $::row_height]
}

proc place_at {inst x bank} {
    dict lappend ::pin_cells $bank [list $inst $x]
}

proc pins_centre {terms} {
    set x 0
    foreach term $terms {
        lassign [$term getAvgXY] -> term_x term_y
        incr x $term_x
    }
    return [expr {$x / [llength $terms]}]
}

set macros [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]
set done [dict create]
foreach macro $macros {
    foreach term [$macro getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$term getMTerm] getName]]} continue
        if {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
                place_at $inst [pins_centre [list $term]] $macro
            }
            continue
        }
        if {[dict exists $done [$net getName]]} continue
        dict set done [$net getName] 1

        # the pins of this net on each bank
        set banks [dict create]
        set driver ""
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] getName] eq $sram_master} {
                dict lappend banks [$inst getName] $load
            }
        }
        if {$driver eq ""} continue
        if {[dict size $banks] == 1} {
            place_at $driver [pins_centre [dict get $banks [$macro getName]]] $macro
            continue
        }
        dict for {name terms} $banks {
            set bank [$block findInst $name]
            set buffer [odb::dbInst_create $block $bank_buffer bank_buffer_$bank_buffers]
            set bank_net [odb::dbNet_create $block bank_input_$bank_buffers]
            dict set done [$bank_net getName] 1
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $bank_net
            foreach load $terms {
                $load disconnect
                $load connect $bank_net
            }
            place_at $buffer [pins_centre $terms] $bank
            incr bank_buffers
        }
        lappend upstream_nets $net
    }
}

# the cells of one pin would stand on each other, and the placer diverged on them so (GPL-0305), so
# they are packed into the rows in front of their bank, in the order of their pins, each at its pin or
# as close after it as the cells before it allow
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [[$block getCoreArea] xMin]
set locked {}
dict for {bank cells} $pin_cells {
    lassign [pin_row $bank] first_row step
    set row_ends {}
    foreach cell [lsort -integer -index 1 $cells] {
        lassign $cell inst x
        set width [[$inst getMaster] getWidth]
        set x [expr {$core_x + ($x - $width / 2 - $core_x) / $site_width * $site_width}]
        set row 0
        while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x + 10 * $dbu} {
            incr row
        }
        if {$row == [llength $row_ends]} {
            lappend row_ends $x
        }
        set x [expr {max($x, [lindex $row_ends $row])}]
        $inst setLocation $x [expr {$first_row + $row * $step}]
        $inst setPlacementStatus LOCKED
        lset row_ends $row [expr {$x + $width}]
        lappend locked $inst
    }
}
puts "sram pin cells: [llength $locked], of them bank buffers: $bank_buffers"

# the nets that feed the bank buffers span the die, and timing-driven placement would buffer each as
# one tree, so it leaves them to the repair after legalization
foreach net $upstream_nets {
    $net setDoNotTouch 1
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $upstream_nets {
    $net setDoNotTouch 0
}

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
