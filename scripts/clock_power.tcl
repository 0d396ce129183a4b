source flow/settings.tcl

proc option {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [option POWER_DB $build_dir/final/svc.odb]
set spef [option POWER_SPEF ""]
set activity_file [option POWER_ACTIVITY ""]
set table_file [option POWER_TABLE $build_dir/clock_power/cells.tsv]

foreach file [list $database {*}[expr {$spef eq "" ? {} : $spef}] {*}[expr {$activity_file eq "" ? {} : $activity_file}]] {
    if {![file isfile $file]} {
        puts "FAIL no file $file"
        exit 1
    }
}

# typical corner, as in sign-off's power check
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $database
if {$spef ne ""} {
    # sign-off writes its SPEF with its own hierarchy divider
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/svc_func.sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

# the activity file of a sign-off run sets ::so::activity and applies it to every pin it names
if {$activity_file ne ""} {
    namespace eval ::so {}
    source $activity_file
}

# tree cells from the clock port down to the register and macro clock pins
set cells {}
set pending [list [list [get_nets clk] 0 ""]]
set seen [dict create]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level parent
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set master [get_property $cell ref_name]
        if {[string match sg13g2_sdf* $master] || $master eq $sram_master} continue
        set output ""
        foreach candidate {X GCLK Y} {
            set term [get_pins -quiet $name/$candidate]
            if {$term ne "" && [get_nets -quiet -of_objects $term] ni {"" NULL}} {
                set output $term
                break
            }
        }
        lappend cells [list $name $master [expr {$level + 1}] $pin $output $parent]
        if {$output ne ""} {
            lappend pending [list [get_nets -of_objects $output] [expr {$level + 1}] $name]
        }
    }
}
puts "clock tree cells: [llength $cells]"

# estimated activity
# a cell whose output the workload names keeps its activity, and a cell that the workload does not know,
# such as a new tree buffer, takes that of its driver. the activities are read before any is set, since
# every setting makes the timer propagate them all again.
if {$activity_file ne ""} {
    set activity [dict create]
    set named [dict create]
    foreach entry $cells {
        lassign $entry name master level pin output parent
        if {$output eq ""} continue
        lassign [get_property $output activity] density duty origin
        dict set activity $name [list $density $duty]
        dict set named $name [expr {$origin eq "user"}]
    }
    set settings {}
    foreach entry $cells {
        lassign $entry name master level pin output parent
        if {$output eq "" || [dict get $named $name]} continue
        set inherited [expr {$parent eq "" ? $::so::activity(clk) : [dict get $activity $parent]}]
        dict set activity $name $inherited
        lappend settings [list $output $inherited] [list $pin $inherited]
    }
    foreach setting $settings {
        sta::set_power_pin_activity {*}[lindex $setting 0] {*}[lindex $setting 1]
    }
    puts "clock tree cells with an inherited activity: [expr {[llength $settings] / 2}]"
}

file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table [join {instance master level fanout registers wire_pf pin_pf slew_ns arrival_ns internal_w switching_w parent} \t]
foreach entry $cells {
    lassign $entry name master level pin output parent
    set row [list $name $master $level 0 0 0 0 0 0]
    if {$output ne ""} {
        set net [get_nets -of_objects $output]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set registers [llength [lsearch -all [lmap load $loads {get_property [get_cells -of_objects $load] ref_name}] sg13g2_sdf*]]
        set row [list $name $master $level [llength $loads] $registers \
            [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] \
            [get_property $output slew_max] [get_property $output arrival_max_rise]]
    }
    set power {0 0}
    if {$activity_file ne ""} {
        set power [lrange [sta::instance_power [get_cells $name] $scene] 0 1]
    }
    puts $table [join [concat $row $power [list $parent]] \t]
}
close $table
puts "written to $table_file"
