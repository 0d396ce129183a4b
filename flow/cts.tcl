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

# register tree
# leaves of 8 at most for the library's fanout limit. the long buffer distance and the two large buffers
# gave the least spread at the registers of the tried settings (2.80 to 3.63 ns, against 2.96 to
# 3.82 ns at 200 um and 100 um clusters)
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 300 \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -repair_clock_nets
set_propagated_clock [all_clocks]

proc centre {boxes} {
    set x 0
    set y 0
    foreach box $boxes {
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $boxes]}] [expr {$y / [llength $boxes]}]]
}

# leaves by street
# the builder clusters sinks by distance alone, so a leaf could hold registers from both streets, and
# its net then crossed the middle macro rows with up to 0.8 ns of slew at the clock pins once routed
# (run eco-leaf-2). the sinks beside the macros south of the middle rows move to a copy of their buffer,
# placed at their centre, and the buffer moves to the centre of the rest. this runs before the fanout step, which splits a parent
# that the copies take past 8 loads.
set middle_y [[[dict get $banks a1] getBBox] yMin]
set macro_spans [lmap bank {a1 a3} {
    list [[[dict get $banks $bank] getBBox] xMin] [[[dict get $banks $bank] getBBox] xMax]
}]
proc street_of {term} {
    lassign [[$term getInst] getLocation] x y
    foreach span $::macro_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return [expr {$y >= $::middle_y ? "north" : "south"}]
        }
    }
    return ""
}
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    set sides [dict create]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        set side [street_of $load]
        if {$side ne ""} {
            dict lappend sides $side $load
        }
    }
    if {[dict size $sides] < 2} continue
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_south]
    set net [odb::dbNet_create $block [$output getName]_south]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $net
    foreach load [dict get $sides south] {
        $load disconnect
        $load connect $net
    }
    $copy setLocation {*}[centre [lmap load [dict get $sides south] {$load getBBox}]]
    $copy setPlacementStatus PLACED
    set remaining [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm X]]
    $inst setLocation {*}[centre [lmap load $remaining {$load getBBox}]]
    incr split
}
puts "leaves split by street: $split"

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
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend tree_nets [list $output $arrival [$inst getBBox]]
        lappend pending $output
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
            set error [expr {abs($arrival + $tap_delay - $target)}]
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
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == CLK"]
puts $report "registers [llength $register_pins], clock buffers [llength [get_cells -filter {ref_name =~ sg13g2_buf_*} {clkbuf_* delaybuf_* u_bank_*/sram_clock_tap}]]"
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
repair_timing -hold -hold_margin 0.05

# the delay cells that hold repair puts on the long bist nets left 13 sram pins over their 0.6 ns
# slew limit, so the nets are repaired again and hold is checked once more
repair_design
repair_timing -hold -hold_margin 0.05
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

write_db $build_dir/cts/svc.odb
