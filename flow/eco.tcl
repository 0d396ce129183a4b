source flow/settings.tcl

# one round of repair on a routed database, from the stage SVC_ECO_FROM to SVC_ECO_TO, on the
# parasitics that the sign-off command extracted from its input. the first rounds repair setup with
# buffering and sizing; the last round with SVC_ECO_MOVES=sizing sizes and swaps pins only, since a
# new buffer's net is judged on its placement estimate and the router's detour can undo it (run h2:
# u_blend/rebuffer17858 of the second round left the path at -0.397 ns where the repair saw +0.084).
set from route
set to final
set moves all
if {[info exists ::env(SVC_ECO_FROM)]} {
    set from $::env(SVC_ECO_FROM)
    set to $::env(SVC_ECO_TO)
}
if {[info exists ::env(SVC_ECO_MOVES)]} {
    set moves $::env(SVC_ECO_MOVES)
}
if {$moves ni {all sizing}} {
    error "SVC_ECO_MOVES must be all or sizing, not $moves"
}
puts "repair round: $from -> $to, moves: $moves"

load_libraries
read_db $build_dir/$from/svc.odb
load_wire_models
set ::clock_tree_built 1
read_sdc $build_dir/constraints/svc_flow.sdc
set_false_path -setup -from [get_ports {scan_en test_mode}]

set reports $build_dir/$to/reports
file mkdir $reports
source flow/decap.tcl

# routed parasitics
# the repair reads the parasitics that the sign-off command extracts from the routed database at each
# corner, with its via resistances and its maximum and minimum RC. the flow's own nominal extraction
# read 0.3 ns better setup and 0.1 ns better hold than sign-off on the same wires.
proc read_signoff_parasitics {} {
    foreach corner {slow fast} {
        set files [glob -nocomplain $::build_dir/$::from/signoff/parasitics/${corner}_*.spef]
        if {[llength $files] != 1} {
            error "expected one sign-off SPEF for corner $corner of $::from, found [llength $files]"
        }
        read_spef -corner $corner [lindex $files 0]
    }
}
read_signoff_parasitics
report_wns > $reports/before.rpt
report_tns >> $reports/before.rpt
report_worst_slack -min >> $reports/before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/before.rpt

# pins, masters and places of every net, to find the wires that the repair invalidates. a cell sized in
# place has pins of another shape: the first round of run grade-2 sized the balance driver
# clock_delay16934 from sg13g2_buf_2 to sg13g2_buf_8 where it stood, kept the wire of its input net, and
# left clock_net_root_east open at the new pin.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms "[$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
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

# the first round of the sized tree balances the tree on the extracted parasitics and removes cells that
# the routed design no longer needs. it removes buffers, which the incremental router cannot follow
# (GRT-0703), so it comes before the global route.
if {[info exists ::env(SVC_ECO_FIRST)]} {
    source $::env(SVC_ECO_FIRST)
}

# the rebuffer chains that the round before strung are cut back here, ahead of the global route, for
# the same reason
remove_rebuffer_chains

# repair on the routed wires
# the buffer moves build their trees from the global routes held in memory. the routes that the
# database keeps are the guides of the global route stage, before its last repair, and they missed pins
# that moved later, so rebuffering stopped on such a net (RSZ-0074 "found route to 1 pins, expected 2",
# run eco-street). the design is therefore routed globally again here, on the placed cells, before
# the incremental repair. the detailed wires of unchanged nets stay as they are.
remove_plain_fill
global_route_settings
global_route -congestion_report_file $reports/congestion.rpt

# the repair runs on hybrid parasitics: sign-off's extracted RC on every net that it leaves alone, and
# placement estimates on each net that it changes, which the estimator follows as the repair goes. on
# sign-off's SPEF alone a new net had no parasitics (EST-0027), and repair_design put sg13g2_buf_1 on
# 1 mm wires of the stall enable, 2.4 ns each once routed (run trunk-eco-1). global route parasitics
# stopped repair_design with RSZ-0074 on a net whose route reached 2 of its 3 pins (run trunk-eco-2).
# placement parasitics alone hid most misses: the repair saw 3 slew misses where sign-off saw 215, and
# left the sg13g2_nor2_1 drivers of the SRAM enable pins at 0.9 ns against their 0.595 ns limit (run
# trunk). the SPEF is read after the estimate, so that its figures replace the estimates.
estimate_parasitics -placement
read_signoff_parasitics
global_route -start_incremental

# registers and clock gates keep their masters, so that legalization moves none of them. the first
# round on hybrid parasitics upsized u_bank_b0/bist_b_dout[0], a read data register that stands at its
# SRAM pin in a full row, and legalization moved it 111 um from its clock gate copy, whose leaf then
# reached 155.7 ps of clock slew at the typical corner against 150 (run hybrid-1). new buffers are at
# least sg13g2_buf_2: a sg13g2_buf_1 that the repair placed on a net estimated short drove 358 fF once
# routed, 1.62 ns (run hybrid-1, u_blend/g_weight[1].weight_copy[3] to u_blend/product_low[28]).
set_dont_use sg13g2_buf_1
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential]} {
            set_dont_use [$master getName]
        }
    }
}

# slew and capacitance first, on the routed detours, then setup with buffering and sizing. buffers are
# not removed, because each removal would take two routed nets apart. the margins cover the difference
# between a new net's placement estimate and its routed wire.
# the setup repair of a round splits loads and clones gates but does not rebuffer: its rebuffer move
# strung chains of sg13g2_buf_2, each cell driving only the next, in front of side loads. the second
# round of run main-1.5 inserted 195 buffers, 123 of them in such chains, and one chain of 19 cells
# added 2.3 ns before u_color_b/g_row[0].product_low[4] (-0.49 ns at 6.06 ns on sign-off's
# extraction, where the repair had seen -0.118 ns). the chains can only be removed before the round's
# incremental route session (GRT-0703), so the round does not make them.
# a round with a step list of its own, such as the last round of release 1.1, runs it here instead
if {[info exists ::env(SVC_ECO_STEPS)]} {
    source $::env(SVC_ECO_STEPS)
} else {
    repair_design -slew_margin 10 -cap_margin 10
    if {$moves eq "all"} {
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -max_buffer_percent 1 \
            -sequence "sizeup,swap,clone,split"
    } else {
        repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    }
    unset_dont_use sg13g2_dlygate4sd*
    # hold repair keeps 0.1 ns of setup slack on every path that it delays
    repair_timing -hold -hold_margin 0.06 -setup_margin 0.1 -max_buffer_percent 5
}

# SRAM input pins
# the SRAM's inputs allow 0.595 ns of slew, against 2.5 ns for the standard cells. repair_design
# judges a net on its own Steiner estimate and so misses the global router's detours: net13916,
# which feeds the port enable gates of banks b0 and b1, ran about 1 mm west around the macros with
# 518 fF on a sg13g2_buf_4, and the sg13g2_nor2_2 beside bank b1, fed at 1.35 ns, drove A_MEN and
# A_REN at 0.65 ns (run trunk, sign-off parasitics of the routed stage). each SRAM input whose slew
# stands above 85% of its limit on these parasitics gets a buffer of its own in front of the macro,
# which restores the slew whatever the net behind it does.
set f [open [lindex [dict get $corner_libs slow] 1]]
set text [read $f]
close $f
set sram_slew_limit [tcl::mathfunc::min {*}[lmap {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text] {set value}]]
puts "SRAM input slew limit: $sram_slew_limit ns"
set sram_buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne $sram_master} continue
    set box [$macro getBBox]
    set nets [dict create]
    foreach term [$macro getITerms] {
        set net [$term getNet]
        set name [[$term getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$term isInputSignal] || [string match *CLK $name]} continue
        set pin [get_pins [$macro getName]/$name]
        if {[get_property $pin slew_max] < 0.85 * $sram_slew_limit} continue
        dict lappend nets [$net getName] $term
    }
    dict for {name terms} $nets {
        set x 0
        foreach term $terms {
            lassign [$term getAvgXY] -> term_x term_y
            incr x $term_x
        }
        set x [expr {$x / [llength $terms] / double($dbu)}]
        if {[$macro getOrient] eq "R0"} {
            set y [expr {[$box yMin] / double($dbu) - $macro_halo - 4.0}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + $macro_halo + 4.0}]
        }
        set pins [lmap term $terms {get_pins [$macro getName]/[[$term getMTerm] getName]}]
        puts "SRAM input buffer: [join [lmap pin $pins {get_full_name $pin}]] ([get_property [lindex $pins 0] slew_max] ns)"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list $x $y] -buffer_name sram_input_buffer_${to}_$sram_buffers -net_name sram_input_${to}_$sram_buffers
        incr sram_buffers
    }
}
puts "SRAM input buffers: $sram_buffers"

# drivers over their capacitance limit
# for the same reason repair_design left two scan outputs over 300 fF, u_bank_b0/bist_b_dout[30] Q at
# 387.7 fF and u_bank_b2/bist_a_dout[2] Q at 363.8 fF (run h2), whose chain joins registers held at
# SRAM pins far apart. each driver still over its limit on these parasitics gets a sg13g2_buf_8 at its
# output that takes over the whole net.
tee -variable violators -quiet {report_check_types -max_capacitance -violators}
set load_buffers 0
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
        error "capacitance violator $name is not one output pin"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    puts "load buffer: $name"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name load_buffer_${to}_$load_buffers -net_name load_${to}_$load_buffers
    incr load_buffers
}
puts "load buffers: $load_buffers"

report_wns > $reports/repaired.rpt
report_tns >> $reports/repaired.rpt
report_worst_slack -min >> $reports/repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/repaired.rpt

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
set wanted [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set wanted [$inst getName] [$inst getLocation]
    }
}
set lifted [lift_decap]
detailed_placement
restore_decap $lifted
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
# cells that legalization took far from where the repair put them, whose nets the repair misjudged
set far 0
dict for {name location} $wanted {
    lassign $location x0 y0
    lassign [[[ord::get_db_block] findInst $name] getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$moved > 20.0} {
        incr far
        puts [format "legalization moved %s (%s) by %.1f um" $name [[[[ord::get_db_block] findInst $name] getMaster] getName] $moved]
    }
}
puts "cells moved more than 20 um in legalization: $far"

# the router keeps the wires of every net whose pins stayed in place on the same masters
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
    set lifted [lift_decap]
    repair_antennas sg13g2_antennanp
    restore_decap $lifted
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/antennas.rpt

# gates that the diodes leave over a ratio
# five rounds and nine diodes left fanout15361/A at a Metal3 ratio of 300 against 200 in the last
# round of run sized, on a 260 um wire of net18719. in the last round a gate still over a ratio takes
# the smallest cell of its kind whose gate area brings the ratio under 80% of the limit, and its nets
# are routed again. an earlier round leaves such a gate to the rounds after it, which route its nets
# again when they change.
proc antenna_violations {report} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set violations [dict create]
    set pin ""
    set ratio 0.0
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {ratio:\s+([0-9.]+)$} [string trim $line] -> ratio]} continue
        if {[regexp {Required ratio:\s+([0-9.]+) .*\(VIOLATED\)} $line -> limit] && $limit > 0} {
            set factor [expr {$ratio / $limit}]
            if {![dict exists $violations $pin] || [dict get $violations $pin] < $factor} {
                dict set violations $pin $factor
            }
        }
    }
    return $violations
}
set violations [antenna_violations $reports/antennas.rpt]
if {$to eq "final" && [dict size $violations] > 0} {
    set file [open $platform_dir/lef/sg13g2_stdcell.lef]
    set gate_areas [dict create]
    foreach line [split [read $file] \n] {
        regexp {^MACRO (\S+)} $line -> macro
        regexp {^\s+PIN (\S+)} $line -> lef_pin
        if {[regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
            dict set gate_areas $macro $lef_pin $area
        }
    }
    close $file
    set block [ord::get_db_block]
    global_route -start_incremental
    set resized {}
    set held {}
    dict for {pin factor} $violations {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set term [string range $pin [expr {$split + 1}] end]
        set master [[$inst getMaster] getName]
        set needed [expr {[dict get $gate_areas $master $term] * $factor / 0.8}]
        regexp {^(.*_)[0-9]+$} $master -> kind
        set best ""
        dict for {candidate pins} $gate_areas {
            if {![regexp "^${kind}\[0-9\]+\$" $candidate] || ![dict exists $pins $term]} continue
            set area [dict get $pins $term]
            if {$area >= $needed && ($best eq "" || $area < [lindex $best 1])} {
                set best [list $candidate $area]
            }
        }
        if {$best eq ""} {
            puts [format "antenna: no cell of kind %s gives %s a ratio under 80%% of the limit" $kind $pin]
            continue
        }
        puts [format "antenna: %s at %.2f times the limit, %s to %s" $pin $factor $master [lindex $best 0]]
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        lappend resized $inst
    }
    foreach inst [$block getInsts] {
        if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set lifted [lift_decap]
    detailed_placement
    restore_decap $lifted
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $resized {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1
    check_antennas -report_file $reports/antennas.rpt
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# the database and the DEF are written before extraction, which drops the router's patches
write_db $build_dir/$to/svc.odb
write_def $build_dir/$to/svc.def
write_verilog $build_dir/$to/svc.v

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
