source flow/settings.tcl

set spares_db [expr {[info exists ::env(SPARES_DB)] ? $::env(SPARES_DB) : "$build_dir/final/svc.odb"}]
set fault_db [expr {[info exists ::env(SPARES_FAULT_DB)] ? $::env(SPARES_FAULT_DB) : "$build_dir/fault/spares.odb"}]

read_db $spares_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set last_group 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && $group > $last_group} {
        set last_group $group
    }
}
foreach name [list spare_1_flop spare_2_flop spare_3_inv_0 spare_5_nor_0 spare_${last_group}_flop] {
    if {[$block findInst $name] eq "NULL"} {
        error "no $name in $spares_db"
    }
}
file mkdir [file dirname $fault_db]
set last_file [open [file dirname $fault_db]/spares_last_group.txt w]
puts $last_file $last_group
close $last_file

# the fault run lists spare_5_nor_0 as used, which only fails while the cell is still tied
foreach term [[$block findInst spare_5_nor_0] getITerms] {
    set net [$term getNet]
    if {[$term isInputSignal] && ($net eq "NULL" || ![string match spare_5_tie_*_net [$net getName]])} {
        error "spare_5_nor_0/[[$term getMTerm] getName] is off the tie nets of group 5 in $spares_db"
    }
}

# odb refuses to change a dont_touch cell or net and to move a FIRM one, so each change lifts the
# mark first

# groups 1 and the last one removed with their tie nets
foreach group [list 1 $last_group] {
    foreach net [$block getNets] {
        if {[string match spare_${group}_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_${group}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "fault: group $group removed, $removed cells"
}

# the flop of group 2 moved 20 um east
set flop [$block findInst spare_2_flop]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + round(20.0 * $dbu)}] $y
$flop setPlacementStatus FIRM
puts "fault: spare_2_flop moved 20 um east"

# an inverter output of group 3 on the output net of the nearest logic cell
set inverter [$block findInst spare_3_inv_0]
lassign [$inverter getLocation] x y
set nearest NULL
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ($nearest eq "NULL" || $distance < $nearest_distance)} {
            set nearest [$term getNet]
            set nearest_distance $distance
        }
    }
}
$inverter setDoNotTouch 0
[$inverter findITerm Y] connect $nearest
$inverter setDoNotTouch 1
puts "fault: spare_3_inv_0/Y on net [$nearest getName]"

file mkdir [file dirname $fault_db]
write_db $fault_db
