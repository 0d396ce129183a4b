source flow/settings.tcl

load_libraries
read_db $build_dir/pins/svc.odb

# scan flops
# the scan inputs and enables stay open here, since the chains are stitched by location after placement
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        error "flop [$inst getName] ($master) has no scan twin"
    }
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    }
}
puts "scan flops $scan_flops"

file mkdir $build_dir/scan
write_db $build_dir/scan/svc.odb
