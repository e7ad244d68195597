source flow/common.tcl
source flow/dir_slice/settings.tcl
source flow/scan_stitch.tcl
load_stage 6_scan.odb
read_constraints constraints/dir_slice.func.sdc

# global placement
set place_density 0.57
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 29} -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1

# the timing-driven placer keeps the buffers it inserts
global_connect

# scan chains
set chains [stitch_chains $chain_limit {} $sync_first_stage]
set handle [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
  puts $handle [join $chain " "]
}
close $handle
puts "stitched [llength $chains] chains"

estimate_parasitics -placement
report_stage global_place
save_stage 7_global_place.odb
