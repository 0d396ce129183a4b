source flow/settings.tcl

set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set checks [expr {[info exists ::env(VIEWS_CHECK)] ? $::env(VIEWS_CHECK) : "netlist lef spef sdc"}]
foreach check $checks {
    if {$check ni {netlist lef spef sdc liberty}} {
        error "no check $check"
    }
}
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

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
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
if {"netlist" in $checks || "spef" in $checks || "sdc" in $checks} {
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
    foreach master [dict keys $cells] {
        if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
            fail netlist "[dict get $cells $master] instances of $master"
        }
    }
    if {![dict exists $cells $sram_master]} {
        fail netlist "no instance of $sram_master"
    }
    puts "netlist: [llength [$block getInsts]] instances, [dict get $cells $sram_master] of $sram_master"
}

if {"lef" in $checks} {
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
        if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
            fail lef "class [$master getType], size $width by $height"
        }
        puts "lef: [$master getType] $width by $height um, [llength [$master getMTerms]] pins"

        set pins [dict create]
        foreach mterm [$master getMTerms] {
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            dict set pins [$mterm getName] [list [$mterm getSigType] [string tolower [$mterm getIoType]] [lsort -unique $layers]]
        }
        dict for {name direction} $ports {
            if {![dict exists $pins $name]} {
                fail lef "no PIN $name"
                continue
            }
            lassign [dict get $pins $name] type pin_direction layers
            if {$pin_direction ne $direction} {
                fail lef "PIN $name is $pin_direction, the netlist port $direction"
            }
            if {[llength $layers] == 0 || [llength [lsearch -all -inline -not -regexp $layers {^Metal[2-5]$}]] > 0} {
                fail lef "PIN $name has shapes on '$layers'"
            }
        }
        foreach {name type} {VDD POWER VSS GROUND} {
            if {![dict exists $pins $name] || [lindex [dict get $pins $name] 0] ne $type} {
                fail lef "no $type PIN $name"
            } elseif {[llength [lindex [dict get $pins $name] 2]] == 0} {
                fail lef "PIN $name has no shapes"
            } else {
                puts "lef: $name on [lindex [dict get $pins $name] 2]"
            }
        }
        foreach name [dict keys $pins] {
            if {![dict exists $ports $name] && $name ni {VDD VSS}} {
                fail lef "PIN $name is no port of the netlist"
            }
        }
        set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            if {$layer ni $blocked} {
                fail lef "no OBS on $layer"
            }
        }
        puts "lef: OBS on $blocked"
    }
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

if {"sdc" in $checks} {
    set sdc [view_file svc.sdc]
    set text [read_text $sdc]
    foreach word {source at_mean_arrival} {
        if {[regexp "(?n)^\\s*$word\\M" $text]} {
            fail sdc "calls $word, so it does not stand alone"
        }
    }
    set log $views_dir/work/check_sdc.log
    file mkdir [file dirname $log]
    sta::redirect_file_begin $log
    read_sdc $sdc
    sta::redirect_file_end
    foreach line [split [read_text $log] "\n"] {
        if {[regexp {Warning|Error|not found|no match} $line]} {
            fail sdc $line
        }
    }
    set clock [sta::find_clock clk]
    if {$clock eq "NULL"} {
        fail sdc "no clock clk"
    } else {
        puts [format "sdc: clk %.3f ns" [sta::time_sta_ui [$clock period]]]
    }
    foreach command {set_input_delay set_output_delay} {
        set count [regexp -all -line "^$command " $text]
        if {$count == 0} {
            fail sdc "no $command"
        }
        puts "sdc: $count $command"
    }
}

if {"liberty" in $checks} {
    set arcs [dict create]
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
    }
    if {[dict size $arcs] == 2 && [lsort [dict keys [dict get $arcs slow]]] ne [lsort [dict keys [dict get $arcs fast]]]} {
        fail liberty "the slow and fast models have different arcs"
    }
}

if {[llength $failures] > 0} {
    error "[llength $failures] view checks failed"
}
puts "view checks passed: $checks"
