source flow/settings.tcl

load_libraries
read_db $build_dir/place/svc.odb
set block [ord::get_db_block]
set reports $build_dir/place/reports
file mkdir $reports
set failures {}

# constraints that match nothing
# sta reports an unmatched name only as a warning, so the read is logged and searched
sta::redirect_file_begin $reports/sdc_read.log
read_sdc constraints/svc_func.sdc
sta::redirect_file_end
set sdc_log [open $reports/sdc_read.log]
foreach line [split [read $sdc_log] "\n"] {
    if {[regexp {not found|no match} $line]} {
        lappend failures "constraint: $line"
    }
}
close $sdc_log

# unconstrained endpoints and clocks
# the scan inputs of the flops stay open until the chains are stitched, and the spare flops have their
# clock pins tied low, so only those are passed over, and the count of unclocked pins must be theirs
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/check_setup.rpt
set setup_report [open $reports/check_setup.rpt]
set open_scan_pins 0
set tied_clock_pins 0
set unclocked 0
foreach line [split [read $setup_report] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {unconstrained endpoints\.$} $line]} continue
    if {[regexp {/(SCD|SCE)$} $line]} {
        incr open_scan_pins
        continue
    }
    if {[regexp {^spare_[0-9]+_flop/CLK$} $line]} {
        incr tied_clock_pins
        continue
    }
    if {[regexp {There are ([0-9]+) unclocked register/latch pins\.$} $line -> unclocked]} continue
    lappend failures "check_setup: $line"
}
close $setup_report
puts "open scan inputs before stitching: $open_scan_pins, tied spare flop clock pins: $tied_clock_pins"
if {$unclocked != $tied_clock_pins} {
    lappend failures "check_setup: $unclocked unclocked register pins, of them $tied_clock_pins spare flop clock pins"
}

# macros legal and inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL $failure"
    }
    error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
