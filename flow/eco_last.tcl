# last repair round
# a resized cell's nets lose their extracted parasitics to placement estimates, which leave out the
# router's detours and coupling. in run h3 the sizing round saw +0.063 ns where sign-off then read
# -0.228 ns (u_blend/b_hold[11] to u_blend/product_low[28]). this round therefore reads sign-off's
# parasitics again after each pass of setup repair and repairs again. the re-read is only valid for
# nets whose pins stay, so the round sizes and swaps pins only: with buffering the passes read
# -0.205, -0.321 and -0.167 ns, since the SPEF of a split net still holds its old wires (run h5).
# the passes swap no pins, which the estimates of the swapped nets favoured in vain (run h4), and aim
# at 0.2 ns, since legalization and routing after the last pass took up to 0.07 ns (runs h4 and h7).
rename repair_timing repair_timing_pass
proc repair_timing {args} {
    if {"-setup" in $args} {
        blend_product_skew
    }
    repair_timing_pass {*}$args
    if {"-setup" ni $args} return
    for {set pass 1} {$pass <= 3} {incr pass} {
        read_signoff_parasitics
        puts "setup repair on re-read parasitics, pass $pass"
        report_worst_slack -max -digits 3
        repair_timing_pass -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering \
            -skip_gate_cloning -skip_pin_swap
    }
    read_signoff_parasitics
    puts "setup after the last pass, on re-read parasitics"
    report_worst_slack -max -digits 3
}

# useful skew at the blend product
# u_blend/product_low[27] and [28] end the deepest path of the blend product, through three
# sg13g2_xnor2_1 and one sg13g2_xor2_1 that the library has in no larger size, and sizing left them at
# -0.062 and -0.150 ns (run h4). once they were delayed, bit 26 of the same path led at +0.008 ns
# (run h6). the paths that start at these three registers had 3.74 to 4.16 ns of setup slack and their
# data inputs 0.60 to 0.66 ns of hold slack (run h4), so each clock pin gets three sg13g2_buf_2 of
# delay, about 0.28 ns at the slow corner, which keeps the registers inside the spread of the other
# leaves. the nets are named apart from the buffers, since a SPEF reader takes a node of a net named
# like an instance for a pin of that instance.
proc blend_product_skew {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach bit {26 27 28} {
        set load [get_pins "u_blend/product_low\[$bit\]\$_DFF_PN0_/CLK"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
        foreach stage {1 2 3} {
            insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_skew_${bit}_$stage -net_name clock_skew_net_${bit}_$stage
            set net [get_nets -of_objects $load]
            [sta::sta_to_db_net $net] setSigType CLOCK
            set driver [get_pins -of_objects $net -filter "direction == output"]
            set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        }
        odb::dbStringProperty_create [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
            [get_nets -of_objects [get_pins "u_blend/product_low\[$bit\]\$_DFF_PN0_/CLK"]] -filter "direction == output"]]] \
            reason "blend product bit $bit, setup through cells with no larger size (run h4)"
        puts "clock skew at u_blend/product_low\[$bit\]: [get_full_name $driver] and the buffer before it"
    }
}

source flow/eco.tcl
