source flow/settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final/svc.odb"}]
set checks [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "netlist lef spef sdc_func"}]
foreach check $checks {
    if {$check ni {netlist lef spef sdc_func sdc_func_165 sdc_shift liberty spares}} {
        error "no check $check"
    }
}
if {[llength [lsearch -all -glob $checks sdc_*]] > 1} {
    error "each mode's SDC is checked in a session of its own"
}
set sdc_mode [lindex [lsearch -all -inline -glob $checks sdc_*] 0]
set failures {}

proc fail {view message} {
    puts "FAIL $view: $message"
    lappend ::failures "$view: $message"
}

proc view_file {name} {
    set path $::views_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
        error "$path is missing or empty"
    }
    return $path
}

# layer and corners of a box in um
proc shape {box dbu} {
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
    return [list [[$box getTechLayer] getName] {*}$corners]
}

# edge and layer of a signal pin, as the specification places them
proc pin_edge {name} {
    switch -glob -- $name {
        s_axis_lut_* - m_axi_* - clk - rst_n - status_* { return {west Metal3} }
        m_axis_pix_* { return {east Metal3} }
        mbist_* { return {north Metal2} }
        scan_* - test_mode { return {south Metal2} }
    }
    return {}
}

# fields of a CSV row, where a quoted field may hold commas and doubled quotes
proc csv_fields {row} {
    set fields {}
    while 1 {
        if {[regexp {^"((?:[^"]|"")*)"(,|$)(.*)$} $row -> field separator rest]} {
            lappend fields [string map {{""} {"}} $field]
        } else {
            regexp {^([^,]*)(,|$)(.*)$} $row -> field separator rest
            lappend fields $field
        }
        if {$separator eq ""} {
            return $fields
        }
        set row $rest
    }
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# values of the timing tables of a model, keyed by pin, timing type and table
proc timing_tables {path} {
    set tables [dict create]
    set pin ""
    set type ""
    set table ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
            continue
        }
        if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} continue
        if {[regexp {values\("([^"]+)"\)} $line -> values]} {
            if {$type ne ""} {
                dict lappend tables [list $pin $type $table] {*}[split [string map {" " ""} $values] ,]
            }
            continue
        }
        if {[regexp {^\s*(\w+)\(} $line -> group] && $group ni {index_1 index_2 index_3}} {
            set table $group
            if {$group eq "timing"} {
                set type ""
            }
        }
    }
    return $tables
}

# ports of the netlist
# these are the reference for the other views
set netlist_text [read_text [view_file svc.v]]
if {![regexp {(?n)^module svc\s*\(} $netlist_text]} {
    error "svc.v has no module svc"
}
set ports [dict create]
foreach {line direction range msb lsb names} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);} $netlist_text] {
    foreach name [split [string map {" " ""} $names] ,] {
        if {$range eq ""} {
            dict set ports $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
}
unset netlist_text
if {[dict size $ports] == 0} {
    error "svc.v declares no ports"
}
puts "netlist: [dict size $ports] port bits"

# design for the netlist, SPEF and SDC checks
if {"netlist" in $checks || "spef" in $checks || $sdc_mode ne ""} {
    if {"liberty" in $checks} {
        error "the liberty check runs in a session of its own"
    }
    load_libraries
    foreach lef $lef_files {
        read_lef $lef
    }
    read_verilog [view_file svc.v]
    link_design svc
    set block [ord::get_db_block]
}

if {"netlist" in $checks} {
    set terms [lmap term [$block getBTerms] {$term getName}]
    if {[llength $terms] != [dict size $ports]} {
        fail netlist "the linked design has [llength $terms] ports, the declarations [dict size $ports]"
    }
    foreach name {VDD VSS} {
        if {[dict exists $ports $name]} {
            fail netlist "supply $name is a port"
        }
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict incr cells [[$inst getMaster] getName]
    }
    # decap cells stay for the chip's LVS, fill cells hold no devices
    set decap 0
    foreach master [dict keys $cells] {
        if {[string match sg13g2_fill_* $master]} {
            fail netlist "[dict get $cells $master] instances of $master"
        }
        if {[string match sg13g2_decap_* $master]} {
            incr decap [dict get $cells $master]
        }
    }
    if {![dict exists $cells $sram_master]} {
        fail netlist "no instance of $sram_master"
    }
    puts "netlist: [llength [$block getInsts]] instances, [dict get $cells $sram_master] of $sram_master, $decap decap cells"
}

if {"lef" in $checks} {
    # the database gives the outline and the shape of every pin
    if {![file exists $views_db]} {
        error "$views_db is missing"
    }
    set design_db [odb::dbDatabase_create]
    odb::read_db $design_db $views_db
    set design [[$design_db getChip] getBlock]
    set design_dbu [$design getDbUnitsPerMicron]
    set die [$design getDieArea]
    set die_width [expr {double([$die dx]) / $design_dbu}]
    set die_height [expr {double([$die dy]) / $design_dbu}]

    # read into a database of its own, beside the netlist
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db [lindex $lef_files 0]
    set library [odb::read_lef $lef_db [view_file svc.lef]]
    set master [expr {$library eq "NULL" ? "NULL" : [$library findMaster svc]}]
    if {$master eq "NULL"} {
        fail lef "no MACRO svc"
    } else {
        set dbu [[$lef_db getTech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {[$master getType] ne "BLOCK"} {
            fail lef "class [$master getType]"
        }
        if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
            fail lef "outline $width by $height um, the database's die $die_width by $die_height um"
        }
        puts "lef: [$master getType] $width by $height um, [llength [$master getMTerms]] pins"

        set pins [dict create]
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [shape $box $dbu]
                }
            }
            dict set pins [$mterm getName] [list [$mterm getSigType] [string tolower [$mterm getIoType]] $shapes]
        }

        # signal pins on their edges
        set edges [dict create]
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                fail lef "no PIN $name"
                continue
            }
            lassign [dict get $pins $name] type pin_direction shapes
            if {$pin_direction ne $direction} {
                fail lef "PIN $name is $pin_direction, the netlist port $direction"
            }
            set place [pin_edge $name]
            if {$place eq ""} {
                fail lef "PIN $name belongs to no edge"
                continue
            }
            lassign $place edge layer
            if {[llength $shapes] != 1} {
                fail lef "PIN $name has [llength $shapes] shapes"
                continue
            }
            lassign [lindex $shapes 0] shape_layer x0 y0 x1 y1
            set touches [dict get [dict create \
                west [expr {abs($x0) < 0.0005}] east [expr {abs($x1 - $width) < 0.0005}] \
                south [expr {abs($y0) < 0.0005}] north [expr {abs($y1 - $height) < 0.0005}]] $edge]
            if {$shape_layer ne $layer || !$touches} {
                fail lef "PIN $name is on $shape_layer at ($x0 $y0) ($x1 $y1), not on $layer at the $edge edge"
            }
            set term [$design findBTerm $name]
            if {$term eq "NULL"} {
                fail lef "PIN $name is no port of the database"
            } else {
                set placed {}
                foreach bpin [$term getBPins] {
                    foreach box [$bpin getBoxes] {
                        lappend placed [shape $box $design_dbu]
                    }
                }
                if {$placed ne $shapes} {
                    fail lef "PIN $name at '$shapes', in the database at '$placed'"
                }
            }
            dict incr edges "$edge $layer"
        }
        dict for {place count} $edges {
            puts "lef: $count pins on the [lindex $place 0] edge on [lindex $place 1]"
        }

        # supply pins
        foreach {name type} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] ne $type} {
                fail lef "no $type PIN $name"
                continue
            }
            set shapes [lindex [dict get $pins $name] 2]
            set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
            if {$layers ne "TopMetal2"} {
                fail lef "PIN $name has shapes on '$layers', not on TopMetal2 alone"
            }
            set straps 0
            foreach item $shapes {
                lassign $item layer x0 y0 x1 y1
                if {$layer eq "TopMetal2" && abs($x0) < 0.0005 && abs($x1 - $width) < 0.0005} {
                    incr straps
                }
            }
            if {$straps == 0} {
                fail lef "PIN $name has no TopMetal2 strap across the block"
            }
            set placed 0
            foreach bpin [[$design findBTerm $name] getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                        incr placed
                    }
                }
            }
            set top [llength [lsearch -all -index 0 $shapes TopMetal2]]
            if {$top != $placed} {
                fail lef "PIN $name has $top TopMetal2 shapes, the database $placed"
            }
            puts "lef: $name on '$layers', $top TopMetal2 shapes, $straps of them straps across the block"
        }
        foreach name [dict keys $pins] {
            if {![dict exists $ports $name] && $name ni {VDD VSS}} {
                fail lef "PIN $name is no port of the netlist"
            }
        }

        # obstructions over the whole outline
        set blocked {}
        set covered {}
        foreach box [$master getObstructions] {
            lassign [shape $box $dbu] layer x0 y0 x1 y1
            lappend blocked $layer
            if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width - 0.0005 && $y1 >= $height - 0.0005} {
                lappend covered $layer
            }
        }
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {$layer ni $covered} {
                fail lef "no OBS over the whole outline on $layer"
            }
        }
        puts "lef: OBS on [lsort -unique $blocked], over the whole outline on [lsort -unique $covered]"
    }
}

if {"spares" in $checks} {
    if {![file exists $views_db]} {
        error "$views_db is missing"
    }
    set spare_db [odb::dbDatabase_create]
    odb::read_db $spare_db $views_db
    set spare_block [[$spare_db getChip] getBlock]
    set spare_dbu [$spare_block getDbUnitsPerMicron]

    # the database's spare cells in the terms of the list
    # a gate counts as used once an input leaves the tie nets or an output is connected
    set spares [dict create]
    foreach inst [$spare_block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set tie [string match spare_*_tie_* [$inst getName]]
        set nets {}
        set use unused
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ($tie ? [$term isOutputSignal] : [$term isInputSignal])} {
                lappend nets [$net getName]
            }
            if {$tie || $net eq "NULL"} continue
            if {[$term isOutputSignal]} {
                set use used
            } elseif {[$term isInputSignal]} {
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend drivers [[$other getInst] getName]
                    }
                }
                if {[llength [$net getBTerms]] > 0 || [llength $drivers] != 1 || ![string match spare_*_tie_* [lindex $drivers 0]]} {
                    set use used
                }
            }
        }
        set box [$inst getBBox]
        if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
            set group ""
        }
        dict set spares [$inst getName] [list $group [[$inst getMaster] getName] \
            [expr {double([$box xMin]) / $spare_dbu}] [expr {double([$box yMin]) / $spare_dbu}] \
            [$inst getOrient] [lsort -unique $nets] $use]
    }

    # the used list, whose function is the rest of the row
    set used [dict create]
    set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
    if {$used_file ne ""} {
        set used_lines [split [string map {"\r" ""} [string trimright [read_text $used_file]]] \n]
        if {[lindex $used_lines 0] ne "instance,function"} {
            fail spares "[file tail $used_file] begins with '[lindex $used_lines 0]', not 'instance,function'"
        }
        foreach row [lrange $used_lines 1 end] {
            if {[string trim $row] eq ""} continue
            if {![regexp {^\s*([^,\s]+)\s*,(.*)$} $row -> name function]} {
                fail spares "row '$row' of [file tail $used_file] names no instance"
                continue
            }
            set function [string trim $function]
            if {[regexp {^"(.*)"$} $function -> quoted]} {
                set function [string map {{""} {"}} $quoted]
            }
            dict set used $name $function
            if {![dict exists $spares $name]} {
                fail spares "$name of [file tail $used_file] is no spare cell of the database"
            }
        }
    }

    set rows [split [string trimright [read_text [view_file svc_spares.csv]] \n] \n]
    if {[lindex $rows 0] ne "group,instance,cell,x_um,y_um,orientation,nets,use,function"} {
        fail spares "header '[lindex $rows 0]'"
    }
    set listed [dict create]
    set used_rows 0
    foreach row [lrange $rows 1 end] {
        set fields [csv_fields $row]
        if {[llength $fields] != 9} {
            fail spares "row '$row' has [llength $fields] fields, not 9"
            continue
        }
        lassign $fields group name cell x y orient nets use function
        if {[dict exists $listed $name]} {
            fail spares "$name is listed twice"
            continue
        }
        dict set listed $name 1
        if {![dict exists $spares $name]} {
            fail spares "$name is no spare cell of the database"
            continue
        }
        lassign [dict get $spares $name] db_group db_cell db_x db_y db_orient db_nets db_use
        if {$group ne $db_group} {
            fail spares "$name in group $group in the list, in group $db_group by its name"
        }
        if {$cell ne $db_cell} {
            fail spares "$name is $cell in the list, $db_cell in the database"
        }
        if {![string is double -strict $x] || ![string is double -strict $y] || abs($x - $db_x) > 0.0005 || abs($y - $db_y) > 0.0005} {
            fail spares [format "%s at (%s, %s) in the list, (%.3f, %.3f) in the database" $name $x $y $db_x $db_y]
        }
        if {$orient ne $db_orient} {
            fail spares "$name is $orient in the list, $db_orient in the database"
        }
        if {[lsort -unique [split $nets " "]] ne $db_nets} {
            fail spares "$name on '$nets' in the list, '[join $db_nets " "]' in the database"
        }
        if {$use ni {used unused}} {
            fail spares "$name is '$use' in the list, neither used nor unused"
            continue
        }
        if {$use eq "used"} {
            incr used_rows
        }
        if {$use ne $db_use} {
            fail spares "$name is $use in the list, $db_use in the database"
        }
        set expected_use [expr {[dict exists $used $name] ? "used" : "unused"}]
        if {$use ne $expected_use} {
            fail spares "$name is $use in the list, $expected_use in [expr {$used_file eq "" ? "the empty used list" : [file tail $used_file]}]"
        } elseif {$use eq "used" && $function ne [dict get $used $name]} {
            fail spares "$name has function '$function' in the list, '[dict get $used $name]' in [file tail $used_file]"
        } elseif {$use eq "unused" && $function ne ""} {
            fail spares "$name is unused in the list but has function '$function'"
        }
    }
    foreach name [dict keys $spares] {
        if {![dict exists $listed $name]} {
            fail spares "$name is not listed"
        }
    }
    puts "spares: [expr {[llength $rows] - 1}] rows, $used_rows used, [dict size $spares] spare cells in the database"
}

if {"spef" in $checks} {
    set spef [view_file svc.spef]
    set file [open $spef]
    set header [read $file 4096]
    set nets 0
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr nets
        }
    }
    close $file
    if {![regexp {\*DESIGN\s+"svc"} $header]} {
        fail spef "no *DESIGN \"svc\" in the header"
    }
    if {$nets == 0} {
        fail spef "no *D_NET"
    }
    puts "spef: $nets *D_NET"

    set log $views_dir/work/check_spef.log
    file mkdir [file dirname $log]
    sta::redirect_file_begin $log
    read_spef $spef
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set text [read_text $log]
    foreach line [split $text "\n"] {
        if {[regexp {Warning|Error|not found} $line]} {
            fail spef $line
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail spef "no annotation counts in $log"
    } else {
        puts "spef: $unannotated drivers without parasitics, $partial partly annotated"
        if {$partial > 0} {
            fail spef "$partial drivers partly annotated"
        }
    }

    # a driver may lack parasitics only where it drives no load
    set listed 0
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set slash [string last / $name]
        if {$slash < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        }
        if {$term eq "NULL"} {
            fail spef "no driver $name in the netlist"
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$loads > 0} {
            fail spef "$name drives $loads loads without parasitics"
        }
    }
    if {[info exists unannotated] && $listed != $unannotated} {
        fail spef "$listed unannotated drivers listed, $unannotated counted"
    }
}

if {$sdc_mode ne ""} {
    set mode [string range $sdc_mode 4 end]
    set sdc [view_file svc_$mode.sdc]
    set text [read_text $sdc]
    foreach word {source at_mean_arrival} {
        if {[regexp "(?n)^\\s*$word\\M" $text]} {
            fail $sdc_mode "calls $word, so it does not stand alone"
        }
    }
    set log $views_dir/work/check_$sdc_mode.log
    file mkdir [file dirname $log]
    sta::redirect_file_begin $log
    read_sdc $sdc
    sta::redirect_file_end
    foreach line [split [read_text $log] "\n"] {
        if {[regexp {Warning|Error|not found|no match} $line]} {
            fail $sdc_mode $line
        }
    }

    # period and test inputs of the mode
    set period [dict get {func 6.734 func_165 6.06 shift 40.0} $mode]
    set test_value [dict get {func 0 func_165 0 shift 1} $mode]
    set clock [sta::find_clock clk]
    if {$clock eq "NULL"} {
        fail $sdc_mode "no clock clk"
    } else {
        set measured [sta::time_sta_ui [$clock period]]
        if {abs($measured - $period) > 0.0005} {
            fail $sdc_mode [format "clk period %.3f ns, the mode's %.3f ns" $measured $period]
        }
        puts [format "$sdc_mode: clk %.3f ns" $measured]
    }
    foreach name {scan_en test_mode} {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
        if {$value ne $test_value} {
            fail $sdc_mode "$name held at '$value', the mode's $test_value"
        }
    }
    puts "$sdc_mode: scan_en and test_mode held at $test_value"
    foreach command {set_input_delay set_output_delay} {
        set count [regexp -all -line "^$command " $text]
        if {$count == 0} {
            fail $sdc_mode "no $command"
        }
        puts "$sdc_mode: $count $command"
    }
}

if {"liberty" in $checks} {
    # constraints of the models
    # write_timing_model counts a driving cell into every arc of its port, which the chip's own clock
    # driver would repeat
    set model_sdc [view_file work/svc_model.sdc]
    foreach line [split [read_text $model_sdc] "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            fail liberty "[file tail $model_sdc] sets a driving cell: $line"
        }
    }

    set arcs [dict create]
    set delays [dict create]
    foreach corner [dict keys $corner_libs] {
        set path [view_file svc_$corner.lib]
        read_liberty $path
        set cell [get_lib_cells -quiet svc_$corner/svc]
        if {[llength $cell] != 1} {
            fail $corner "no cell svc"
            continue
        }

        # voltage of the corner
        regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $path] -> model_voltage
        set cell_library [lindex [dict get $corner_libs $corner] 0]
        regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $cell_library] -> corner_voltage
        if {![info exists model_voltage] || ![info exists corner_voltage] || $model_voltage != $corner_voltage} {
            fail $corner "nominal voltage [expr {[info exists model_voltage] ? $model_voltage : "missing"}], not that of [file tail $cell_library]"
        }
        unset -nocomplain model_voltage corner_voltage

        # pins
        set pins [dict create]
        foreach pin [get_lib_pins svc_$corner/svc/*] {
            if {![$pin is_bus]} {
                dict set pins [get_name $pin] [get_property $pin direction]
            }
        }
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                fail $corner "no pin $name"
            } elseif {[dict get $pins $name] ne $direction} {
                fail $corner "pin $name is [dict get $pins $name], the netlist port $direction"
            }
        }
        foreach name [dict keys $pins] {
            if {![dict exists $ports $name]} {
                fail $corner "pin $name is no port of the netlist"
            }
        }

        # arcs
        # the clock insertion arcs have no from pin
        set roles [dict create]
        set timed [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            set role [$arc_set role]
            dict incr roles $role
            set from [$arc_set from]
            set to [get_name [$arc_set to]]
            set from_name [expr {$from eq "NULL" ? "" : [get_name $from]}]
            dict set arcs $corner "$from_name $to $role" 1
            dict set timed $to 1
            if {$from ne "NULL"} {
                dict set timed $from_name 1
            }
        }
        dict for {role count} $roles {
            puts "$corner: $count arcs '$role'"
        }
        foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
            if {![dict exists $roles $role]} {
                fail $corner "no '$role' arc"
            }
        }
        set untimed {}
        foreach name [dict keys $ports] {
            if {![dict exists $timed $name]} {
                lappend untimed $name
            }
        }
        puts "$corner: [llength $untimed] ports without arcs: [join $untimed { }]"

        # clock latency and clock to output
        set tables [timing_tables $path]
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set values {}
            foreach table {cell_rise cell_fall} {
                if {[dict exists $tables [list clk $type $table]]} {
                    lappend values {*}[dict get $tables [list clk $type $table]]
                }
            }
            if {[llength $values] != 2} {
                fail $corner "clk has no scalar $type"
            } else {
                puts [format "$corner: %s rise %.3f ns, fall %.3f ns" $type {*}$values]
            }
        }
        dict for {key values} $tables {
            lassign $key pin type table
            if {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
                dict set delays $corner $pin,$table $values
            }
        }
        if {![dict exists $delays $corner]} {
            fail $corner "no clock to output table"
        } else {
            set all [concat {*}[dict values [dict get $delays $corner]]]
            puts [format "$corner: clock to output %.3f to %.3f ns over [dict size [dict get $delays $corner]] tables" \
                [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
        }
    }
    if {[dict size $arcs] == 2 && [lsort [dict keys [dict get $arcs slow]]] ne [lsort [dict keys [dict get $arcs fast]]]} {
        fail liberty "the slow and fast models have different arcs"
    }

    # the fast model must be faster in every entry of every clock to output table
    if {[dict exists $delays slow] && [dict exists $delays fast]} {
        set slower 0
        set worst 0.0
        dict for {key fast_values} [dict get $delays fast] {
            if {![dict exists $delays slow $key]} continue
            foreach fast_value $fast_values slow_value [dict get $delays slow $key] {
                if {$fast_value eq "" || $slow_value eq ""} continue
                set worst [expr {max($worst, $fast_value / $slow_value)}]
                if {$fast_value >= $slow_value} {
                    incr slower
                }
            }
        }
        if {$slower > 0} {
            fail liberty "$slower clock to output entries of the fast model are no faster than the slow model's"
        }
        puts [format "liberty: clock to output at fast at most %.2f of slow" $worst]
    }
}

if {[llength $failures] > 0} {
    error "[llength $failures] view checks failed"
}
puts "view checks passed: $checks"
