source flow/settings.tcl

load_libraries
read_db $build_dir/place/svc.odb
read_sdc $build_dir/constraints/svc_flow.sdc
load_wire_models
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# scan flops by location
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan flops [llength $flops]"

# chain order
# the flops are cut by height into one band a chain, and each band is walked in an even number of
# stripes, east and back west, so that every chain starts and ends at the west edge near the test ports
set stripe_height 80.0
set flops [lsort -integer -index 2 $flops]
set chain_orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set band [lrange $flops $first $last]
    set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $dbu}]
    set stripes [expr {max(2, 2 * round($height / (2 * $stripe_height)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $band [expr {$stripe * [llength $band] / $stripes}] [expr {($stripe + 1) * [llength $band] / $stripes - 1}]]
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 1 $part] {
            lappend order [lindex $flop 0]
        }
    }
    lappend chain_orders $order
}

# no lockup latches
# every flop is on clk and the gated branches are balanced by the tree, so a hop between clock-gate
# domains is an ordinary hold path. the flow times scan_en as a free input, so hold repair after the
# tree covers those paths with the functional ones.

# reset synchronizer
# the second stage is moved right behind the first, so the first stage never ends a chain and its
# output reaches only the second stage, as a synchronizer must
set meta [$block findInst {u_reset_sync/meta$_DFF_PN0_}]
set stable [$block findInst {u_reset_sync/stable$_DFF_PN0_}]
if {$meta eq "NULL" || $stable eq "NULL"} {
    error "reset_sync flops not found"
}
set chain_orders [lmap order $chain_orders {lsearch -all -inline -not -exact $order $stable}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set position [lsearch -exact [lindex $chain_orders $chain] $meta]
    if {$position >= 0} {
        lset chain_orders $chain [linsert [lindex $chain_orders $chain] [expr {$position + 1}] $stable]
    }
}

proc port_buffer_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return [[[$term getInst] findITerm X] getNet]
        }
    }
    error "port $port has no input buffer"
}

proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2000}]]
}

set scan_enable [port_buffer_net scan_en]
set test_mode [port_buffer_net test_mode]
set buffer [$db findMaster sg13g2_buf_1]

# read data registers
# in test_mode their scan enable stays high, so they capture the chain and never the SRAM output
set or2 [$db findMaster sg13g2_or2_1]
foreach bank {a0 a1 a2 a3 b0 b1 b2 b3} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[regexp "^u_bank_$bank/rd_data\\\\?\\\[" [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 32} {
        error "bank $bank has [llength $registers] read data registers, not 32"
    }
    set gate [odb::dbInst_create $block $or2 u_bank_$bank/read_data_scan_gate]
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    place_beside $gate [expr {$sum_x / 32}] [expr {$sum_y / 32}]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect $test_mode
    set enable [odb::dbNet_create $block u_bank_$bank/read_data_scan_enable]
    [$gate findITerm X] connect $enable
    foreach inst $registers {
        [$inst findITerm SCE] connect $enable
    }
}

# stitching
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_orders $chain]

    set input_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
    place_beside $input_buffer {*}[port_location "scan_in\[$chain\]"]
    [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm X] connect $previous

    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        if {[[$inst findITerm SCE] getNet] eq "NULL"} {
            [$inst findITerm SCE] connect $scan_enable
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
        }
        set previous [$output getNet]
    }

    # scan_out leaves the RTL tied low, so its tie cell gives way to an output buffer
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach term [$out_net getITerms] {
        odb::dbInst_destroy [$term getInst]
    }
    set output_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    place_beside $output_buffer {*}[port_location "scan_out\[$chain\]"]
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $out_net
}

global_connect

# every scan pin driven
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "[$inst getName]/$pin is open"
        }
    }
}

# enable and chain buffering
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# chain order for the shift simulation
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain position instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach inst [lindex $chain_orders $chain] {
        puts $report "$chain $position [$inst getName]"
        incr position
    }
    puts "chain $chain: $position flops"
}
close $report

file mkdir $build_dir/scan_stitch
write_db $build_dir/scan_stitch/svc.odb
