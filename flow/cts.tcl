source flow/settings.tcl

load_libraries
read_db $build_dir/scan_stitch/svc.odb
read_sdc $build_dir/constraints/svc_flow.sdc
load_wire_models
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sram clock pins
# the tree builder would put the macros on a tree of their own, so their clock pins leave clk while the
# register tree is built and are hung on it afterwards at a chosen depth
set clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {^u_bank_([ab][0-3])/} [$inst getName] -> bank
    dict set banks $bank $inst
    foreach pin $clock_pins {
        [$inst findITerm $pin] disconnect
    }
}

proc centre {boxes} {
    set x 0
    set y 0
    foreach box $boxes {
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

proc box_of {bank} {
    return [[dict get $::banks $bank] getBBox]
}

# leaf regions
# the registers sit in the west column, the two streets, the east column and the channel between the
# bank pairs. each of these is cut into regions of about 230 by 220 um, and each region gets one tap of
# the trunk. a street has six columns and two rows, the west column two columns and six rows, and the
# east column one column and six rows.
set core [$block getCoreArea]
set west_x0 [$core xMin]
set west_x1 [[box_of a0] xMin]
set east_x0 [[box_of a2] xMax]
set east_x1 [$core xMax]
set regions {}
proc add_regions {prefix x0 y0 x1 y1 columns rows} {
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set name ${prefix}_${column}_${row}
            lappend ::regions [list $name \
                [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
                [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
        }
    }
}
add_regions west $west_x0 [$core yMin] $west_x1 [$core yMax] 2 6
add_regions street_a $west_x1 [[box_of a1] yMax] $east_x0 [[box_of a0] yMin] 6 2
add_regions street_b $west_x1 [[box_of b1] yMax] $east_x0 [[box_of b0] yMin] 6 2
add_regions east $east_x0 [$core yMin] $east_x1 [$core yMax] 1 6

# a sink belongs to the region that holds it, and a sink in the channel or a keep-out to the nearest
proc region_of {x y} {
    set best ""
    foreach region $::regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    return [lindex $best 0]
}

# clock gates by region
# a gate serves every register of its enable, and synthesis gives one gate to each enable, so the
# registers of one gate spread over up to 1,000 um and two streets (u_address/u_gate_address). below
# such a gate the tree took up to 1.7 ns of spread once routed (run street). every gate is therefore
# copied into each region that holds its registers, and each copy drives only that region's registers.
# the copies share the enable and test enable of their gate.
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach load [$gated getITerms] {
        if {[$load getInst] eq $gate} continue
        lassign [[$load getInst] getLocation] x y
        dict lappend groups [region_of $x $y] $load
    }
    set largest [lindex [lsort -integer -decreasing -index 1 \
        [lmap {region loads} $groups {list $region [llength $loads]}]] 0 0]
    $gate setLocation {*}[centre [lmap load [dict get $groups $largest] {$load getBBox}]]
    dict for {region loads} $groups {
        if {$region eq $largest} continue
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
        set net [odb::dbNet_create $block [$gated getName]_$region]
        $net setSigType CLOCK
        foreach term [$gate getITerms] {
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$term getNet]
            }
        }
        [$copy findITerm GCLK] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        $copy setLocation {*}[centre [lmap load $loads {$load getBBox}]]
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
puts "clock gate copies: $gate_copies"

# taps
# every register on clk and every clock gate moves to the tap of its region. the tap stands at the
# centre of its sinks, and the tree builder later builds the leaves below it.
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster sg13g2_buf_16]
set taps [dict create]
foreach term [$clock_net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    dict lappend taps [region_of $x $y] $term
}
set tap_nets {}
dict for {region sinks} $taps {
    set tap [odb::dbInst_create $block $trunk_master clock_tap_$region]
    set net [odb::dbNet_create $block clock_tap_net_$region]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    $tap setLocation {*}[centre [lmap sink $sinks {$sink getBBox}]]
    $tap setPlacementStatus PLACED
    dict set taps $region $tap
    lappend tap_nets $net
}
puts "clock taps: [dict size $taps]"

# trunk
# the root buffers stand in the channel between the bank pairs, at the height where the middle macro
# rows meet, 353 um from the centre of each street and 835 um and 948 um from those of the east and
# west column. they are fed from an input buffer at the clk pin, and each drives the two branches of
# one street or one column, so that the two halves of a street, which the vertical lerp joins, share
# their clock path down to the root. a branch drives the taps of one half street or one half column.
# every tap is four buf_16 stages from the pin.
set root_x [expr {([[box_of a1] xMax] + [[box_of a3] xMin]) / 2}]
set root_y [[box_of a1] yMin]
set middle_y $root_y
set west_centre [expr {($west_x0 + $west_x1) / 2}]
set street_middle [expr {($west_x1 + $east_x0) / 2}]
set trunk_nets {}
proc trunk_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::trunk_master clock_$name]
    set net [odb::dbNet_create $::block clock_net_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_nets $net
    return $net
}
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clk_pin getBBox]
set input_net [trunk_buffer input [expr {[$pin_box xMax] + 5 * $dbu}] [$pin_box yMin] $clock_net]
set branches [dict create]
foreach {branch pattern} {
    west_north west_*_3 west_north west_*_4 west_north west_*_5
    west_south west_*_0 west_south west_*_1 west_south west_*_2
    a_west street_a_0_* a_west street_a_1_* a_west street_a_2_*
    a_east street_a_3_* a_east street_a_4_* a_east street_a_5_*
    b_west street_b_0_* b_west street_b_1_* b_west street_b_2_*
    b_east street_b_3_* b_east street_b_4_* b_east street_b_5_*
    east_north east_0_3 east_north east_0_4 east_north east_0_5
    east_south east_0_0 east_south east_0_1 east_south east_0_2
} {
    dict for {region tap} $taps {
        if {[string match $pattern $region]} {
            dict lappend branches $branch $tap
        }
    }
}
set root_nets [dict create]
dict for {branch branch_taps} $branches {
    set root [lindex [split $branch _] 0]
    if {![dict exists $root_nets $root]} {
        dict set root_nets $root [trunk_buffer root_$root $root_x $root_y $input_net]
    }
    set branch_net [trunk_buffer branch_$branch {*}[centre [lmap tap $branch_taps {$tap getBBox}]] [dict get $root_nets $root]]
    foreach tap $branch_taps {
        [$tap findITerm A] connect $branch_net
    }
}

# the trunk nets route at twice the width and spacing, for a quarter of the resistance per um of
# the leaves and less coupling
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach net $trunk_nets {
    foreach term [$net getITerms] {
        [$term getInst] setPlacementStatus LOCKED
    }
}

# leaves
# the builder works only below the taps and below each clock gate, with leaves of 8 at most for the
# library's fanout limit
set leaf_nets [concat $tap_nets [lmap gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    [$gate findITerm GCLK] getNet
}]]
# no dummy loads, which the builder sizes for its own buf_16 leaves and which the leaf balance below
# does better
clock_tree_synthesis \
    -clk_nets [join [lmap net $leaf_nets {$net getName}]] \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -repair_clock_nets \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]
foreach net $trunk_nets {
    foreach term [$net getITerms] {
        [$term getInst] setPlacementStatus PLACED
    }
}

# tree fanout
# the builder leaves the first buffer of some small gated nets driving 16 or 32 leaf buffers. such a
# buffer is cloned, each copy taking 8 loads or fewer, so the branch keeps its depth.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set loads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]]
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$group]
        set net [odb::dbNet_create $block [$output getName]_clone_$group]
        $net setSigType CLOCK
        [$clone findITerm A] connect [[$inst findITerm A] getNet]
        [$clone findITerm X] connect $net
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        foreach load $members {
            $load disconnect
            $load connect $net
        }
        $clone setLocation {*}[centre [lmap load $members {$load getBBox}]]
        $clone setPlacementStatus PLACED
    }
    puts "[$inst getName]: [llength $loads] loads on $groups buffers"
}

# leaf buffers off the macro rows
# the builder puts branch points on a grid, and one that falls on the middle macro rows is legalized
# into the street on the other side, up to 500 um from its registers. such a leaf then crossed the
# macros on Metal5 with 0.7 ns of slew at its clock pins once routed, so every buffer that drives
# registers alone is moved to their centre when it lies more than 100 um from it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set registers {}
    set others 0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load getInst] eq $inst || [string match clkload* [[$load getInst] getName]]} continue
        if {[[[$load getInst] getMaster] isSequential]} {
            lappend registers [[$load getInst] getBBox]
        } else {
            incr others
        }
    }
    if {[llength $registers] == 0 || $others > 0} continue
    lassign [centre $registers] x y
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 100 * $dbu} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "leaf buffers moved to their registers: $moved"
estimate_parasitics -placement

# buffer sizes
# the builder drives every leaf with a buf_16, even one of three registers, and a buf_16 takes eight
# times the internal energy of a buf_2 per edge, so the builder's buffers and the taps took 22 of the
# 36.7 mW of release 1.0 in internal power alone. each of them gets the smallest size whose output slew
# at the slow corner stays within 0.06 ns, from the latest buffers up, so that a driver is sized on the
# input pins of the buffers that it drives. with 0.1 ns most leaves took a buf_2, the latest register
# group came 0.3 ns later and the balance needed 1,119 delay buffers, against 1,096 with 0.06 ns.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized_slew 0.06
set buffers [lsort -real -decreasing -index 1 [lmap cell [get_cells {clkbuf_* clock_tap_*}] {
    list $cell [get_property [get_pins -of_objects $cell -filter "direction == input"] arrival_max_rise]
}]]
set counts [dict create]
foreach entry $buffers {
    set cell [lindex $entry 0]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach size $sizes {
        replace_cell $cell $size
        if {[get_property $output slew_max] <= $sized_slew} break
    }
    dict incr counts $size
}
puts "clock buffer sizes: $counts"
estimate_parasitics -placement

# leaf balance
# a gated register sits one gate and up to two buffer levels deeper than a free-running one, and the
# east taps are nearer the root than the west ones, so the leaves spread over 0.87 ns after the builder.
# each subtree gets delay buffers at its input for the margin that its earliest register group has to
# the latest group's mean, as high in the tree as that margin allows. later passes take up what the
# first ones misjudged, because a buffer's delay depends on what it drives. the early passes round
# down, since a buffer also slows the input slew of the stage it feeds.
proc clock_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match sg13g2_*lgcp* $master]}]
}
proc clock_output {inst} {
    foreach pin {X GCLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}
proc clock_loads {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
proc register_margin {inst} {
    return [expr {$::balance_target - [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]}]
}
proc subtree_margin {inst} {
    if {[clock_register $inst]} {
        return [register_margin $inst]
    }
    set net [clock_output $inst]
    set margin 1e9
    if {$net ne ""} {
        foreach load [clock_loads $net] {
            set margin [expr {min($margin, [subtree_margin [$load getInst]])}]
        }
    }
    dict set ::margins [$inst getName] $margin
    return $margin
}
proc delay_chain {pins count location} {
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [insert_buffer -buffer_cell $::delay_master -load_pins $pins -location $location \
            -buffer_name clock_delay -net_name clock_delay_net]
        set pins [get_pins -of_objects $buffer -filter "direction == input"]
        lappend ::delay_buffers $buffer
    }
}
proc pad_subtree {net applied} {
    set registers {}
    set register_margin 1e9
    foreach load [clock_loads $net] {
        set inst [$load getInst]
        if {[clock_register $inst] && [[$load getMTerm] getName] eq "CLK"} {
            lappend registers [sta::find_pin [$inst getName]/CLK]
            set register_margin [expr {min($register_margin, [register_margin $inst])}]
            continue
        }
        # a subtree without registers, such as a dummy load, keeps its delay
        if {[clock_output $inst] eq "" || [dict get $::margins [$inst getName]] > 100} continue
        set count [expr {min(int(([dict get $::margins [$inst getName]] - $applied) / $::delay_step + $::rounding), 8)}]
        if {$count > 0} {
            set pin [sta::find_pin [$inst getName]/[[$load getMTerm] getName]]
            delay_chain [list $pin] $count [lmap value [$inst getLocation] {expr {$value / double($::dbu)}}]
        }
        pad_subtree [clock_output $inst] [expr {$applied + max($count, 0) * $::delay_step}]
    }
    # the buffer that drives a register group takes about 0.2 ns, against 0.12 ns inside a chain
    set margin [expr {$register_margin - $applied - 0.2 + $::delay_step}]
    set count [expr {min(int($margin / $::delay_step + $::rounding), 8)}]
    if {[llength $registers] > 0 && $count > 0} {
        set boxes [lmap pin $registers {[[sta::sta_to_db_pin $pin] getInst] getBBox}]
        delay_chain $registers $count [lmap value [centre $boxes] {expr {$value / double($::dbu)}}]
    }
}

# the scan flops of the design, without the spare flops, whose clock pins are tied
proc registers {} {
    return [lmap cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
        if {[string match spare_* [get_full_name $cell]]} continue
        set cell
    }]
}

set delay_master sg13g2_buf_2
set delay_step 0.12
set delay_buffers {}
set register_pins [get_pins -of_objects [registers] -filter "name == CLK"]
foreach {pass rounding} {1 0.0 2 0.3 3 0.3} {
    set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
    if {$pass == 1} {
        # the latest group's mean, so that a lone late register does not set the target
        set groups [dict create]
        foreach pin $register_pins {
            dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] [get_property $pin arrival_max_rise]
        }
        set balance_target [tcl::mathfunc::max {*}[lmap {net values} $groups {
            expr {[tcl::mathop::+ {*}$values] / [llength $values]}
        }]]
    }
    if {[llength $delay_buffers] > 0} {
        set delays [lmap buffer $delay_buffers {
            expr {[get_property [get_pins -of_objects $buffer -filter "direction == output"] arrival_max_rise] -
                  [get_property [get_pins -of_objects $buffer -filter "direction == input"] arrival_max_rise]}
        }]
        set delay_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    puts [format "leaf balance pass %d: target %.3f, registers %.3f to %.3f, delay buffers %d of %.3f ns" $pass \
        $balance_target [lindex $arrivals 0] [lindex $arrivals end] [llength $delay_buffers] $delay_step]
    set margins [dict create]
    set clock_root [[$block findBTerm clk] getNet]
    foreach load [clock_loads $clock_root] {
        subtree_margin [$load getInst]
    }
    pad_subtree $clock_root 0
    estimate_parasitics -placement
}
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
puts [format "leaf balance: registers %.3f to %.3f, delay buffers %d" [lindex $arrivals 0] [lindex $arrivals end] [llength $delay_buffers]]

# chain ends
# a delay buffer whose output slew exceeds the bound above, which in practice is the last of a chain
# in front of a register group, takes the smallest size that keeps it. sized as each chain went in,
# the ends took the balance to 1,234 delay buffers against 1,005 unsized (runs tree-1.4a and
# tree-1.4b), so they are sized once the balance is done.
set chain_ends [dict create]
foreach buffer $delay_buffers {
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    if {[get_property $output slew_max] <= $sized_slew} continue
    foreach size $sizes {
        replace_cell $buffer $size
        if {[get_property $output slew_max] <= $sized_slew} break
    }
    dict incr chain_ends $size
}
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin $register_pins {get_property $pin arrival_max_rise}]]
puts [format "chain ends resized: %s, registers %.3f to %.3f" $chain_ends [lindex $arrivals 0] [lindex $arrivals end]]

# free-running tree nets with the late arrival at their driver
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output

        # a delay buffer cannot drive a tap across the macro as well, so only tree buffers are taken. in
        # the sized tree a third of the builder's buffers are still buf_8 or buf_16, and a smaller driver
        # resized for its tap would change arrivals that the balance has set.
        if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend tree_nets [list $output $arrival [$inst getBBox]]
    }
}

proc register_arrival {pattern} {
    set arrivals [lmap pin [get_pins $pattern] {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# sram taps
# every macro gets its own buffer beside its clock pins, fed from the free-running tree net whose arrival
# comes nearest a target 0.4 ns before the macro's read data registers. the early clock adds that much to
# the read path (about 5.3 ns clock to DOUT at the slow corner) and takes it off the 0.85 to 1.03 ns input
# hold. the tree offers few nets near a macro, so a tap can miss the target by up to 0.2 ns, and the lead
# of every bank is written to clock_tree.txt. a tap takes no net from the other side of the middle macro
# rows, because its route would cross them. bank b0 took one in run eco-leaf-2 and trailed its read data
# registers by 0.12 ns once routed.
set sram_lead 0.4
set tap_delay 0.15
set tap_reach [expr {400 * $dbu}]
set tap_master [$db findMaster sg13g2_buf_8]
set taps [dict create]
dict for {bank macro} $banks {
    set pins [lmap pin $clock_pins {$macro findITerm $pin}]
    lassign [centre [lmap pin $pins {$pin getBBox}]] x y
    set tap [odb::dbInst_create $block $tap_master u_bank_$bank/sram_clock_tap]
    set net [odb::dbNet_create $block u_bank_$bank/sram_clk]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $tap setLocation $x [expr {[$macro getOrient] eq "R0" ? $y - 6 * $dbu : $y + 2 * $dbu}]
    $tap setPlacementStatus PLACED
    dict set taps $bank [list $tap [expr {[register_arrival "u_bank_$bank/rd_data*/CLK"] - $sram_lead}] $x $y]
}
foreach pass {1 2} {
    dict for {bank tap_data} $taps {
        lassign $tap_data tap target x y
        set best ""
        foreach candidate $tree_nets {
            lassign $candidate net arrival box
            if {(([$box yMin] + [$box yMax]) / 2 >= $middle_y) != ($y >= $middle_y)} continue
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance > $tap_reach} continue
            # a net with 8 loads already is split by the repair, which delays half of them
            set error [expr {abs($arrival + $tap_delay - $target) + ([llength [$net getITerms]] > 8 ? 0.1 : 0)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $net $error]
            }
        }
        if {$best eq ""} {
            error "no tree net within reach of bank $bank"
        }
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect [lindex $best 0]
    }
    estimate_parasitics -placement

    # the second pass uses the tap delay measured in the first
    set delays [dict values [dict map {bank tap_data} $taps {
        set name [[lindex $tap_data 0] getName]
        expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
    }]]
    set tap_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

detailed_placement
estimate_parasitics -placement

# clock figures
proc spread {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [format "min %.3f, mean %.3f, max %.3f, 5%% to 95%% %.3f to %.3f" [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values end] \
        [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]]]
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/clock_tree.txt w]
set register_pins [get_pins -of_objects [registers] -filter "name == CLK"]
puts $report "registers [llength $register_pins], clock gates [llength [get_cells -filter {ref_name =~ sg13g2_*lgcp*} *]], clock buffers [llength [get_cells -filter {ref_name =~ sg13g2_buf_*} {clock_* clkbuf_* delaybuf_* */clock_delay* u_bank_*/sram_clock_tap}]]"
puts $report "late arrival, slow corner: [spread [lmap pin $register_pins {get_property $pin arrival_max_rise}]] ns"
puts $report "early arrival, fast corner: [spread [lmap pin $register_pins {get_property $pin arrival_min_rise}]] ns"
puts $report ""
puts $report "bank  A_CLK slow  read data slow  lead slow  A_CLK fast  read data fast  lead fast"
dict for {bank tap_data} $taps {
    set sram_slow [get_property [get_pins u_bank_$bank/u_sram/u_macro/A_CLK] arrival_max_rise]
    set sram_fast [get_property [get_pins u_bank_$bank/u_sram/u_macro/A_CLK] arrival_min_rise]
    set registers [get_pins u_bank_$bank/rd_data*/CLK]
    set register_slow [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] / [llength $registers]}]
    set register_fast [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_min_rise}]] / [llength $registers]}]
    puts $report [format "%-4s  %10.3f  %14.3f  %9.3f  %10.3f  %14.3f  %9.3f" $bank $sram_slow $register_slow \
        [expr {$register_slow - $sram_slow}] $sram_fast $register_fast [expr {$register_fast - $sram_fast}]]
}
puts $report ""
close $report
report_clock_skew >> $build_dir/reports/clock_tree.txt

# timing repair
# the port budgets count from the mean register arrival, so the constraints are read again on the built tree.
# scan_en and test_mode are static in func and have 40 ns in shift, so the flow leaves their setup out
# and keeps their hold.
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

# sizing alone took the worst path from -0.81 to -0.31 ns, and a second pass with buffers to -0.13 ns.
# buffers stay under 2% of the cells, to avoid long rebuffer chains on side paths.
repair_timing -setup -setup_margin 0.05 -skip_buffering -repair_tns 100
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_buffer_percent 2
unset_dont_use sg13g2_dlygate4sd*
# no delay cell may take a path below 0.1 ns of setup slack. without that margin six delay cells of
# 4.2 ns landed on a path in u_color_b that then missed setup by 0.18 ns (run street).
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1

# the delay cells that hold repair puts on the long bist nets left 13 sram pins over their 0.6 ns
# slew limit, so the nets are repaired again and hold is checked once more
repair_design
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1
detailed_placement
check_placement

set reports $build_dir/cts/reports
file mkdir $reports
estimate_parasitics -placement
report_wns > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
tee -file $reports/summary.rpt -append -quiet {report_design_area}
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $reports/setup_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_checks -scenes slow -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == GATE"] \
    -group_path_count 10 -digits 3 > $reports/gating_paths.rpt

write_db $build_dir/cts/svc.odb
