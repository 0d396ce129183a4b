# clock balance on extracted parasitics
# the tree is balanced on placement estimates, and the routed tree reached its registers 0.33 to
# 0.64 ns later than that estimate, tap by tap (run clean-1.1): the trunk to the west column ran
# 690 um on Metal3 under bank b0, and the spread grew from 0.254 to 0.455 ns. here each register that
# arrives after the window loses the delay buffer nearest to it whose whole subtree stays inside the
# window, and each leaf group that arrives before the window gets one delay buffer in front of its
# early registers. the window is 0.34 ns wide, against the bound of 0.40, since the nets that change
# are judged on placement estimates until the next round extracts them.

# nets that the balance changes are judged on placement estimates, the others on sign-off's figures
estimate_parasitics -placement
read_signoff_parasitics

set balance_window 0.34
set balance_buffer sg13g2_buf_2

proc balance_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*lgcp* [$master getName]]}]
}

proc balance_arrival {inst pin} {
    return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"] arrival_max_rise]
}

# every register below each buffer and gate, by a walk from the clock port
proc balance_walk {net ancestors} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[balance_register $inst]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
                dict set ::balance_paths [$inst getName] $ancestors
            }
            continue
        }
        set output ""
        foreach pin {X GCLK} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set output [$candidate getNet]
            }
        }
        if {$output eq ""} continue
        balance_walk $output [linsert $ancestors 0 [$inst getName]]
    }
}

proc balance_arrivals {} {
    set arrivals [dict create]
    dict for {name path} $::balance_paths {
        dict set arrivals $name [balance_arrival [[ord::get_db_block] findInst $name] CLK]
    }
    return $arrivals
}

# the window that holds the most registers
proc balance_low {arrivals} {
    set sorted [lsort -real [dict values $arrivals]]
    set count [llength $sorted]
    set best 0
    set low [lindex $sorted 0]
    set last 0
    for {set first 0} {$first < $count} {incr first} {
        while {$last < $count && [lindex $sorted $last] <= [lindex $sorted $first] + $::balance_window} {
            incr last
        }
        if {$last - $first > $best} {
            set best [expr {$last - $first}]
            set low [lindex $sorted $first]
        }
    }
    return $low
}

proc balance_report {label arrivals} {
    set sorted [lsort -real [dict values $arrivals]]
    puts [format "clock balance %s: registers %.3f to %.3f, spread %.3f ns" $label [lindex $sorted 0] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set block [ord::get_db_block]
set balance_paths [dict create]
balance_walk [[$block findBTerm clk] getNet] {}
set arrivals [balance_arrivals]
balance_report before $arrivals
set low [balance_low $arrivals]
set high [expr {$low + $balance_window}]
puts [format "clock balance window %.3f to %.3f ns" $low $high]

# registers of each delay buffer, and the buffer's own delay
set subtrees [dict create]
dict for {name path} $balance_paths {
    foreach ancestor $path {
        if {[string match *clock_delay* $ancestor]} {
            dict lappend subtrees $ancestor $name
        }
    }
}
set delays [dict create]
dict for {buffer members} $subtrees {
    set inst [$block findInst $buffer]
    dict set delays $buffer [expr {[balance_arrival $inst X] - [balance_arrival $inst A]}]
}

# late registers, latest first
set removed {}
foreach entry [lsort -real -decreasing -index 1 [lmap {name arrival} $arrivals {list $name $arrival}]] {
    set name [lindex $entry 0]
    if {[dict get $arrivals $name] <= $high} continue
    foreach ancestor [dict get $balance_paths $name] {
        if {![dict exists $subtrees $ancestor] || $ancestor in $removed} continue
        set delay [dict get $delays $ancestor]
        set members [dict get $subtrees $ancestor]
        set earliest [tcl::mathfunc::min {*}[lmap member $members {dict get $arrivals $member}]]
        if {$earliest - $delay < $low} continue
        lappend removed $ancestor
        foreach member $members {
            dict set arrivals $member [expr {[dict get $arrivals $member] - $delay}]
        }
        break
    }
}

# early register groups, by the net that clocks them
set early [dict create]
dict for {name arrival} $arrivals {
    if {$arrival >= $low} continue
    set net [[[$block findInst $name] findITerm CLK] getNet]
    dict lappend early [$net getName] $name
}
puts "clock balance: [llength $removed] delay buffers removed, [dict size $early] early register groups"
foreach buffer $removed {
    puts [format "clock balance: remove %s (%.3f ns, %d registers)" $buffer [dict get $delays $buffer] \
        [llength [dict get $subtrees $buffer]]]
}
# the buffer that drives a removed one drives its loads afterwards
set balance_drivers {}
foreach buffer $removed {
    foreach term [[[[$block findInst $buffer] findITerm A] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            lappend balance_drivers [[$term getInst] getName]
        }
    }
}
# the buffers go by their timer objects, since remove_buffers escapes the brackets of a name again
# and found no u_output/g_word\[14\].u_gate_word/clock_delay15470
if {[llength $removed] > 0} {
    remove_buffers {*}[lmap buffer $removed {get_cells $buffer}]
}
set balance_drivers [lsort -unique [lmap name $balance_drivers {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
set dbu [$block getDbUnitsPerMicron]
set balance_buffers {}
dict for {net members} $early {
    set pins [lmap member $members {get_pins -of_objects [get_cells $member] -filter "name == CLK"}]
    set boxes [lmap member $members {[$block findInst $member] getBBox}]
    set x [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {[$box xMin] + [$box xMax]}}]] / 2.0 / [llength $boxes] / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap box $boxes {expr {[$box yMin] + [$box yMax]}}]] / 2.0 / [llength $boxes] / $dbu}]
    lappend balance_buffers [insert_buffer -buffer_cell $balance_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name clock_balance -net_name clock_balance_net]
}
puts "clock balance: [llength $balance_buffers] delay buffers inserted"

# a driver that takes over the registers of a removed buffer, and each new buffer, gets the smallest
# size whose output slew at the slow corner stays within 0.06 ns, as in the tree stage. a sg13g2_buf_2
# in front of a whole leaf group reached 0.137 ns at its clock pins.
# a driver is only made larger, so that the other loads of its net keep their arrival.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sized [dict create]
foreach cell [concat $balance_buffers [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" $balance_drivers]] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $output slew_max] <= 0.06 && $cell ni $balance_buffers} continue
    foreach size [lrange $sizes [lsearch $sizes [get_property $cell ref_name]] end] {
        replace_cell $cell $size
        if {[get_property $output slew_max] <= 0.06} break
    }
    dict incr sized $size
}
puts "clock balance sizes: $sized"
balance_report after [balance_arrivals]

# sram taps on the routed tree
# routing moves each sram clock apart from its read data registers by its own amount: in run grade-2
# the lead of bank b1 fell from 0.339 ns at the tree stage to 0.187 ns once routed, while the others
# grew, and b1's read path missed 6.06 ns by 0.052 ns. a bank whose lead on the extracted parasitics lies
# more than 0.05 ns under 0.4 ns, or more than 0.2 ns over it, takes the free-running tree net whose
# arrival comes nearest the target, by the rule of the tree stage: within 400 um of its clock pins, on
# its side of the middle macro rows, driven by a tree buffer of size 8 or 16.
set sram_lead 0.4
set dbu [$block getDbUnitsPerMicron]
set middle_y [[[$block findInst u_bank_a1/u_sram/u_macro] getBBox] yMin]
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {[string match *sram_clock_tap [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        lappend pending $output
        if {[[$inst getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
        lappend tree_nets [list $output [balance_arrival $inst X] [$inst getBBox]]
    }
}
set retapped 0
foreach tap [lsort [lmap cell [get_cells -quiet u_bank_*/sram_clock_tap] {get_full_name $cell}]] {
    set inst [$block findInst $tap]
    regexp {^u_bank_([ab][0-3])/} $tap -> bank
    set registers [lmap pin [get_pins u_bank_$bank/rd_data*/CLK] {get_property $pin arrival_max_rise}]
    set register_mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    set tap_delay [expr {[balance_arrival $inst X] - [balance_arrival $inst A]}]
    set lead [expr {$register_mean - [balance_arrival $inst X]}]
    if {$lead >= $sram_lead - 0.05 && $lead <= $sram_lead + 0.2} continue
    set target [expr {$register_mean - $sram_lead - $tap_delay}]
    lassign [$inst getLocation] x y
    set current [[$inst findITerm A] getNet]
    set best ""
    foreach candidate $tree_nets {
        lassign $candidate net arrival box
        if {(([$box yMin] + [$box yMax]) / 2 >= $middle_y) != ($y >= $middle_y)} continue
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > 400 * $dbu} continue
        set error [expr {abs($arrival - $target) + ([llength [$net getITerms]] > 8 ? 0.1 : 0)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error $arrival]
        }
    }
    if {$best eq "" || [lindex $best 0] eq $current} continue
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [lindex $best 0]
    incr retapped
    puts [format "sram tap of bank %s: lead %.3f ns, moved from %s to %s, whose driver arrives at %.3f ns against %.3f ns" \
        $bank $lead [$current getName] [[lindex $best 0] getName] [lindex $best 2] $target]
}
puts "sram taps moved: $retapped"

# the first round also removes surplus delay cells and shares the tie cells at the SRAM pins. the last
# round balances once more and does neither, since its ties are already shared.
if {$to eq "eco1"} {
    # surplus delay cells
    # global route saw the west column 0.44 ns later than the tree stage had (run clean-1.1), so hold repair
    # put a second sg13g2_dlygate4sd3_1 on each of 318 input ports, which the balanced tree no longer needs.
    # a delay cell goes when the hold slack through it, less 1.2 times its own delay at the fast corner,
    # keeps 0.06 ns, the margin of hold repair. removal can only add setup slack.
    set delay_cells [get_cells -filter "ref_name =~ sg13g2_dlygate*" *]
    set surplus 0
    foreach entry [lsort -real -decreasing -index 1 [lmap cell $delay_cells {
        list $cell [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_min]
    }]] {
        set cell [lindex $entry 0]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        if {[get_property $output slack_min] - 1.2 * $delay < 0.06} continue
        remove_buffers $cell
        incr surplus
    }
    puts "surplus delay cells removed: $surplus of [llength $delay_cells]"

    # shared tie cells at the SRAM pins
    # the floorplan gives every tied pin a tie cell of its own, and 800 of the 824 tie cells of run clean-1.1
    # held one SRAM pin each (bit masks, unused write data, A_DLY and B_DLY). pins of one macro that are tied
    # to the same value share one tie cell in groups of eight neighbours, about 70 um of the pin row.
    set tie_group 8
    set shared_ties 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ne $sram_master} continue
        set tied [dict create]
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal]} continue
            set driver ""
            set others 0
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isOutputSignal]} {
                    set driver $load
                } elseif {[$load getInst] ne $macro && [$master getName] ne "sg13g2_antennanp"} {
                    incr others
                }
            }
            if {$driver eq "" || $others > 0} continue
            set tie_master [[[$driver getInst] getMaster] getName]
            if {$tie_master ni {sg13g2_tielo sg13g2_tiehi}} continue
            lassign [$term getAvgXY] -> x y
            dict lappend tied $tie_master [list $x $net [$driver getInst]]
        }
        dict for {tie_master entries} $tied {
            set entries [lsort -integer -index 0 $entries]
            for {set first 0} {$first < [llength $entries]} {incr first $tie_group} {
                set group [lrange $entries $first [expr {$first + $tie_group - 1}]]
                lassign [lindex $group [expr {[llength $group] / 2}]] -> kept_net kept_tie
                foreach entry $group {
                    lassign $entry -> net tie
                    if {$net eq $kept_net} continue
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal]} {
                            $load disconnect
                            $load connect $kept_net
                        }
                    }
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                    incr shared_ties
                }
            }
        }
    }
    puts "tie cells removed at the SRAM pins: $shared_ties"
}
