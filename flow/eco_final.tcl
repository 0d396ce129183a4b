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
