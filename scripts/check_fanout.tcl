# register fanout after placement, counted through the buffer trees that repair inserted
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/svc/place/svc.odb"}]
set limit 24
read_db $database
set block [ord::get_db_block]

proc leaf_sinks {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [leaf_sinks [$output getNet]]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}

# control registers are held to the limit too, but reported apart
set control {u_lut_input/* u_tag_a/* u_tag_b/* u_refill/* u_config/* u_mbist/* u_reset_sync/* u_output/*}
set rows {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set kind datapath
        foreach pattern $control {
            if {[string match $pattern [$inst getName]]} {
                set kind control
            }
        }
        lappend rows [list [leaf_sinks [$term getNet]] $kind [$inst getName]]
    }
}
set rows [lsort -integer -index 0 -decreasing $rows]

set over 0
foreach row $rows {
    lassign $row sinks kind name
    if {$sinks > $limit} {
        if {$kind eq "datapath"} {
            puts [format "FAIL datapath %4d sinks  %s" $sinks $name]
            incr over
        } else {
            puts [format "over control  %4d sinks  %s" $sinks $name]
        }
    }
}
foreach kind {datapath control} {
    set worst [lsearch -inline -index 1 $rows $kind]
    puts [format "worst %s register: %d sinks (%s)" $kind [lindex $worst 0] [lindex $worst 2]]
}
puts "registers: [llength $rows], datapath registers over $limit sinks: $over"
if {[llength $rows] == 0} {
    error "no registers found in $database"
}
if {$over > 0} {
    error "$over datapath registers drive more than $limit sinks"
}
