# a trial run can take its own folder
set build_dir build/svc
if {[info exists ::env(SVC_BUILD)]} {
    set build_dir $::env(SVC_BUILD)
}

# views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_master.lef]
set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# floorplan
set core_utilization 0.53
set core_aspect 1.5
set core_margin 10.0
set site CoreSite

# macros
set macro_halo 40.0
set macro_gap 40.0
# the banks' nwell reaches their non-pin edge and their Metal2 comes within 0.03 um of it, so the two
# rows that stand back to back keep this seam, over the 1.8 um of NW.b1 and six Metal2 tracks wide
set macro_seam 2.52
set west_share [expr {2.0 / 3.0}]

# routing and grid
set signal_layers Metal2-Metal5
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# the clock is kept on Metal4 and Metal5, whose resistance per um is a quarter of Metal2's. on the
# lower layers the global router's detours around the macros made 1.2 mm tree nets 1 ns slower than
# the tree builder had estimated.
set clock_layers Metal4-Metal5

# placement
set place_density 0.65

proc load_libraries {} {
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Metal2 and Metal3 keep more room for pin access, where the cells and the macro pin rows crowd.
# 0.65 and 0.5 left overflow after 50 extra iterations, 0.3 and 0.25 routed after 10.
proc global_route_settings {} {
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
}

proc load_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# setup repair with buffering can string rebuffer cells one behind another on the side load of a
# critical net, and at the 165 MHz grade it left a chain of 51 sg13g2_buf_1 in front of a scan data
# pin at global route, whose check is timed in func too (-1.67 ns, run grade-1). each chain of three or
# more such cells, each driving only the next, keeps its last cell, which still parts the side load
# from the critical net, and loses the others.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set has_previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match *rebuffer* [$inst getName]]} continue
        set loads [lmap term [[[$inst findITerm X] getNet] getITerms] {
            if {![$term isInputSignal]} continue
            set term
        }]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {[string match *rebuffer* [$load getName]]} {
            dict set next [$inst getName] [$load getName]
            dict set has_previous [$load getName] 1
        }
    }
    set removed {}
    dict for {start link} $next {
        if {[dict exists $has_previous $start]} continue
        set chain [list $start]
        set current $start
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend chain $current
        }
        if {[llength $chain] >= 3} {
            lappend removed {*}[lrange $chain 0 end-1]
        }
    }
    puts "rebuffer chains: [llength $removed] cells removed"
    # remove_buffers without names would strip every buffer, the clock tree too
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
}
