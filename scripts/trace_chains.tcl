set build_dir build/svc
set trace_db [expr {[info exists ::env(TRACE_DB)] ? $::env(TRACE_DB) : "$build_dir/final/svc.odb"}]
set trace_file [expr {[info exists ::env(TRACE_FILE)] ? $::env(TRACE_FILE) : "$build_dir/scan_trace/scan_chains.txt"}]

read_db $trace_db
set block [ord::get_db_block]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the fault run takes the last flop of chain 3 out of its chain, which the trace must report
if {[info exists ::env(TRACE_FAULT)]} {
    set buffer_input [[$block findInst scan_out_buffer_3] findITerm A]
    set last [[driver [$buffer_input getNet]] getInst]
    set skipped [[$last findITerm SCD] getNet]
    $buffer_input disconnect
    $buffer_input connect $skipped
    puts "fault run: [$last getName] taken out of chain 3"
}

# each chain is walked back from its scan_out port to its scan_in port, through the scan input of
# every flop and through the buffers and delay cells that repair put on the chain nets
set chains 8
set orders {}
set status 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set order {}
    set inversions 0
    while 1 {
        set iterm [driver $net]
        if {$iterm eq ""} {
            set start [lsearch -inline [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in*"]
            if {$start ne "scan_in\[$chain\]"} {
                puts "FAIL chain $chain: net [$net getName] has no driver and is not scan_in\[$chain\]"
                set status 1
            }
            break
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set order [linsert $order 0 [$inst getName]]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            puts "FAIL chain $chain: passes through [$inst getName] ($master)"
            set status 1
            break
        }
        if {$net eq "NULL"} {
            puts "FAIL chain $chain: open input on [$inst getName]"
            set status 1
            break
        }
    }
    if {$inversions % 2} {
        puts "FAIL chain $chain: $inversions inverters on the chain"
        set status 1
    }
    lappend orders $order
    puts "chain $chain: [llength $order] flops"
}

# every scan flop with a clock belongs to exactly one chain, and the spare flops have their clock tied
set chained [dict create]
foreach order $orders {
    foreach name $order {
        if {[dict exists $chained $name]} {
            puts "FAIL $name is in two chains"
            set status 1
        }
        dict set chained $name 1
    }
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set source [expr {$clock eq "NULL" ? "" : [driver $clock]}]
    if {$source eq "" || [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} {
        puts "FAIL [$inst getName] is clocked and in no chain"
        set status 1
    }
}
puts "scan flops in chains: [dict size $chained]"

file mkdir [file dirname $trace_file]
set file [open $trace_file w]
puts $file "chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach name [lindex $orders $chain] {
        puts $file "$chain $position $name"
        incr position
    }
}
close $file
if {$status} {
    exit 1
}
