# last repair round of the sized tree
# flow/eco.tcl sources this list in place of its own repair steps, on the hybrid parasitics of the
# round. a resized cell's nets lose their extracted parasitics to placement estimates, which leave out
# the router's detours and coupling (run h3: +0.063 ns in the round, -0.228 ns at sign-off), so the
# setup passes below read sign-off's parasitics again before each pass. that re-read is only valid for
# nets whose pins stay, so the round sizes only: with buffering the passes read -0.205 to -0.321 ns,
# since the SPEF of a split net still holds its old wires (run h5). no pins are swapped, which the
# estimates of the swapped nets favoured in vain (run h4).

# slew and capacitance on the routed detours
repair_design -slew_margin 10 -cap_margin 10

# clock gating checks aimed higher
# the enable of a copied clock gate fans out across the die, and its many resized cells are routed
# again after the round. in run h8 the worst gating check read +0.210 ns after the last pass and
# +0.001 ns at sign-off, so in this round the gates' clock pins carry 0.2 ns more setup uncertainty
# than the specification's, and the passes aim those checks 0.2 ns higher than the rest.
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "name == CLK"]
set_clock_uncertainty -setup 0.4 $gate_clock_pins

# clock balance of the early registers
# the balance of flow/eco_first.tcl has run on the third round's wires before this list, and like the
# first round it judges its own new buffers on placement estimates. the first round balances the tree
# on the route stage's wires. in run clean-1.2 the spread read 0.433 ns after that balance and 0.438 ns on the
# extracted wires of the next round, against the bound of 0.40 ns, with its late end set by leaves that
# hold no delay buffer to remove. here, on the extracted wires of the third round, every register more
# than 0.34 ns before the latest one gets buffers in front of it, by the net that clocks it, one for
# each 0.1 ns that it lacks and at most three, when the paths that it launches keep 0.2 ns of setup
# beyond that delay and its data inputs keep 0.05 ns of hold beyond 0.07 ns a stage at the fast corner.
set balance_window 0.34
set balance_step 0.1

# the stage at the registers takes the smallest size whose slew at its clock pins at the slow corner
# stays within 0.08 ns on placement estimates, once every chain is in and its net estimated. a sg13g2_buf_2 there
# drove up to seven clock pins at 120.0 ps at the typical corner in release 1.3 (run clean-1.3b). the
# 0.06 ns of the tree stage put sg13g2_buf_8 on 54 of 127 ends (run ends-1.4a), each 9.2 uW over a
# sg13g2_buf_2 on the sustained workload, against 2.7 uW for a sg13g2_buf_4, which the clock power
# bound cannot take. ends sized as they went in saw no wire on their new nets, and one estimated at
# 0.102 ns with three pins far apart reached 81.8 ps at the typical corner once routed (run ends-1.4b),
# so 0.08 ns leaves room for the routed detour.
set balance_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_slew 0.08
set balance_ends {}
set balance_end_sizes [dict create]
set balance_registers [lmap cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
    if {[string match spare_* [get_full_name $cell]]} continue
    set cell
}]
set balance_arrivals [dict create]
foreach cell $balance_registers {
    dict set balance_arrivals $cell [get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise]
}
set balance_latest [tcl::mathfunc::max {*}[dict values $balance_arrivals]]
set balance_low [expr {$balance_latest - $balance_window}]
set balance_groups [dict create]
dict for {cell arrival} $balance_arrivals {
    if {$arrival >= $balance_low} continue
    dict lappend balance_groups [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]] $cell
}
puts [format "final clock balance: latest %.3f ns, window from %.3f ns, %d early registers on %d nets" \
    $balance_latest $balance_low [tcl::mathop::+ 0 {*}[lmap {net cells} $balance_groups {llength $cells}]] [dict size $balance_groups]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set balanced 0
set group 0
dict for {net cells} $balance_groups {
    set earliest [tcl::mathfunc::min {*}[lmap cell $cells {dict get $balance_arrivals $cell}]]
    set stages [expr {min(int(ceil(($balance_low - $earliest) / $balance_step)), 3)}]
    set output_slack [tcl::mathfunc::min {*}[lmap cell $cells {get_property [get_pins -of_objects $cell -filter "name == Q"] slack_max}]]
    set hold_slack [tcl::mathfunc::min {*}[lmap cell $cells {
        tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {get_property $pin slack_min}]
    }]]
    if {$output_slack < 0.2 + $balance_step * $stages || $hold_slack < 0.05 + 0.07 * $stages} {
        puts [format "final clock balance: %s left, %d registers from %.3f ns, launched paths %.3f ns, hold %.3f ns" \
            $net [llength $cells] $earliest $output_slack $hold_slack]
        continue
    }
    set load [lmap cell $cells {get_pins -of_objects $cell -filter "name == CLK"}]
    set x 0
    set y 0
    foreach cell $cells {
        lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
    }
    set location [list [expr {$x / [llength $cells] / double($dbu)}] [expr {$y / [llength $cells] / double($dbu)}]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load -location $location \
            -buffer_name clock_balance_final_${group}_$stage -net_name clock_balance_final_net_${group}_$stage
        set new_net [get_nets -of_objects [lindex $load 0]]
        [sta::sta_to_db_net $new_net] setSigType CLOCK
        set driver [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
        if {$stage == 1} {
            lappend balance_ends $driver
        }
        set load [get_pins -of_objects $driver -filter "direction == input"]
    }
    puts [format "final clock balance: %s, %d registers from %.3f ns, %d stages" $net [llength $cells] $earliest $stages]
    incr balanced [llength $cells]
    incr group
}
# the ends are sized on placement estimates alone. sized after the extracted parasitics were read
# again, the new nets of the chains read slews below their estimates, and every end stayed
# sg13g2_buf_2 (runs ends-1.4c and ends-1.4d).
estimate_parasitics -placement
foreach driver $balance_ends {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] \
        -filter "direction == input"]
    foreach size $balance_sizes {
        replace_cell $driver $size
        if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] <= $balance_slew} break
    }
    dict incr balance_end_sizes $size
}
# the estimates are made again before the extracted parasitics, since the estimator keeps the sized
# nets as changed, and the repair below stopped on that with EST-0104 (run ends-1.4e)
estimate_parasitics -placement
read_signoff_parasitics
puts "final clock balance: $balanced registers behind $group new buffer chains, chain ends $balance_end_sizes"
set arrivals [lmap cell $balance_registers {get_property [get_pins -of_objects $cell -filter "name == CLK"] arrival_max_rise}]
puts [format "final clock balance after: registers %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# clock pin slew
# the specification bounds the slew at every register's clock pin at 80 ps at the typical corner, which
# is about 130 ps at the slow corner (1.6 times, run clean-1.3b). a tree buffer whose slew at one of its
# register clock pins exceeds 0.11 ns at the slow corner on these parasitics takes the next size, in
# two passes, and goes back to its size where that gains less than 5 ps. the clock pins of the gates
# are left out, since sign-off bounds the registers' clock pins only.
set clock_slew_bound 0.11
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_pins [lmap pin [get_pins -hierarchical */CLK] {
    expr {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
}]
# the drivers are kept as timer objects, since a name with a bus index does not find its cell again
proc clock_driver_slews {} {
    set drivers [dict create]
    foreach pin $::clock_pins {
        set slew [get_property $pin slew_max]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $slew} {
            dict set drivers $driver $slew
        }
    }
    return $drivers
}
foreach pass {1 2} {
    set resized [dict create]
    dict for {driver slew} [clock_driver_slews] {
        if {$slew <= $clock_slew_bound} continue
        set master [get_property $driver ref_name]
        set index [lsearch $clock_sizes $master]
        if {$index < 0 || $index == [llength $clock_sizes] - 1} {
            puts [format "clock pin slew: %s (%s) at %.3f ns cannot be sized" [get_full_name $driver] $master $slew]
            continue
        }
        replace_cell $driver [lindex $clock_sizes [expr {$index + 1}]]
        dict set resized $driver [list $master $slew]
    }
    if {[dict size $resized] == 0} {
        puts "clock pin slew pass $pass: no buffer over the bound"
        break
    }
    set slews [clock_driver_slews]
    set kept 0
    dict for {driver entry} $resized {
        lassign $entry master slew
        set after [dict get $slews $driver]
        set tried [get_property $driver ref_name]
        if {$after > $slew - 0.005} {
            replace_cell $driver $master
            puts [format "clock pin slew: %s at %.3f ns, %.3f ns as %s, kept as %s" [get_full_name $driver] $slew $after $tried $master]
            continue
        }
        puts [format "clock pin slew: %s from %.3f to %.3f ns, %s to %s" [get_full_name $driver] $slew $after $master $tried]
        incr kept
    }
    puts "clock pin slew pass $pass: [dict size $resized] buffers tried, $kept resized"
}
# a resized driver keeps its net's extracted parasitics, and the estimates are made again before they
# are read, for a consistent state in the repair below
estimate_parasitics -placement
read_signoff_parasitics
set worst_clock_slew [tcl::mathfunc::max {*}[dict values [clock_driver_slews]]]
puts [format "clock pin slew after: worst %.3f ns at register clock pins, slow corner" $worst_clock_slew]

# setup by sizing
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
read_signoff_parasitics

# useful skew at the blend product
# the deepest path of the blend product ends at bits of u_blend/product_low through sg13g2_xnor2_1 and
# sg13g2_xor2_1 cells that the library has in no larger size, and sizing left bits 27 and 28 at -0.062
# and -0.150 ns in release 1.0 (run h4). a bit still under 0.2 ns of setup slack on re-read parasitics
# gets one sg13g2_buf_2 in front of its clock pin for each 0.12 ns that it lacks, at most four, when the
# paths that it launches keep 0.5 ns beyond that delay and its data input keeps 0.05 ns of hold beyond
# 0.07 ns a stage at the fast corner. the nets are named apart from the buffers, since a SPEF reader
# takes a node of a net named like an instance for a pin of that instance. the buffer at the clock pin
# carries the reason as a property, which the clock report prints.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set skewed 0
foreach register [get_cells u_blend/product_low*] {
    set data_slack [get_property [get_pins -of_objects $register -filter "name == D"] slack_max]
    if {$data_slack >= 0.2} continue
    set stages [expr {min(int(ceil((0.2 - $data_slack) / 0.12)), 4)}]
    set output_slack [get_property [get_pins -of_objects $register -filter "name == Q"] slack_max]
    set hold_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == input && name != CLK"] {
        get_property $pin slack_min
    }]]
    set name [get_full_name $register]
    if {$output_slack < 0.5 + 0.12 * $stages || $hold_slack < 0.05 + 0.07 * $stages} {
        puts [format "no useful skew at %s: setup %.3f ns, launched paths %.3f ns, hold %.3f ns" $name $data_slack $output_slack $hold_slack]
        continue
    }
    set load [get_pins -of_objects $register -filter "name == CLK"]
    lassign [[sta::sta_to_db_inst $register] getLocation] x y
    regexp {\[([0-9]+)\]} $name -> bit
    set nearest ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clock_skew_${bit}_$stage -net_name clock_skew_net_${bit}_$stage
        set net [get_nets -of_objects $load]
        [sta::sta_to_db_net $net] setSigType CLOCK
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set load [get_pins -of_objects $driver -filter "direction == input"]
        if {$nearest eq ""} {
            set nearest $driver
        }
    }
    odb::dbStringProperty_create [sta::sta_to_db_inst $nearest] reason [format \
        "blend product bit %s, setup %.3f ns through cells with no larger size, launched paths %.3f ns, hold %.3f ns" \
        $bit $data_slack $output_slack $hold_slack]
    puts [format "useful skew at %s: %d stages, setup %.3f ns, launched paths %.3f ns, hold %.3f ns" \
        $name $stages $data_slack $output_slack $hold_slack]
    incr skewed
}
puts "registers with useful skew: $skewed"

# setup on re-read parasitics
# the passes aim at 0.2 ns, since legalization and routing after the last pass took up to 0.07 ns
# (runs h4 and h7)
foreach pass {1 2 3} {
    read_signoff_parasitics
    puts "setup repair on re-read parasitics, pass $pass"
    report_worst_slack -max -digits 3
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering \
        -skip_gate_cloning -skip_pin_swap
}
read_signoff_parasitics
puts "setup after the last pass, on re-read parasitics"
report_worst_slack -max -digits 3

# hold repair keeps 0.2 ns of setup slack on every path that it delays, as the passes left it
unset_dont_use sg13g2_dlygate4sd*
repair_timing -hold -hold_margin 0.06 -setup_margin 0.2 -max_buffer_percent 5
unset_clock_uncertainty -setup $gate_clock_pins

# registers that drive a long wire
# a register placed with the logic that loads it can still drive a net that crosses the die: the
# colour matrix registers stand in the west column and feed the products of both streets, and the tile
# registers of u_address feed the gate enables of both streets. after the second round of run
# main-1.4.1, u_color_b/matrix[1] (sg13g2_sdfrbpq_2, the largest scan flop with Q) drove 268 fF at
# 0.86 ns of slew and 0.92 ns from its clock, and its path ended at -0.169 ns on sign-off's parasitics,
# with u_address/tile_y_a[8] at 0.71 ns of slew and -0.089 ns. sizing cannot help there, since no larger
# flop exists and a larger first buffer loads the register more. each register whose output slew on
# the re-read parasitics is over 0.4 ns at the slow corner, and whose launched paths keep less than
# 0.1 ns of setup, gets a sg13g2_buf_8 at its output that takes over the whole net, when its launched
# paths keep 0.15 ns of hold, which the shorter delay of the register can take back. the step comes
# last, because a pass on re-read parasitics would judge the split net on its old wire.
set output_buffers 0
foreach register [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
    if {[string match spare_* [get_full_name $register]]} continue
    set output [get_pins -of_objects $register -filter "name == Q"]
    if {[llength $output] != 1} continue
    set slew [get_property $output slew_max]
    set setup [get_property $output slack_max]
    if {$slew eq "" || $setup eq "" || $slew <= 0.4 || $setup >= 0.1} continue
    set hold [get_property $output slack_min]
    set name [get_full_name $register]
    if {$hold < 0.15} {
        puts [format "no output buffer at %s: slew %.3f ns, setup %.3f ns, hold %.3f ns" $name $slew $setup $hold]
        continue
    }
    lassign [[sta::sta_to_db_inst $register] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $output] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name output_buffer_final_$output_buffers -net_name output_final_$output_buffers
    puts [format "output buffer at %s: slew %.3f ns, setup %.3f ns, hold %.3f ns" $name $slew $setup $hold]
    incr output_buffers
}
puts "registers with an output buffer: $output_buffers"
