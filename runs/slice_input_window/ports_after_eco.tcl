source flow/dir_slice/backend.tcl
load_corners 12_eco.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
foreach corner $repair_corners { read_parasitics $build_dir/12_eco.spef $corner }
puts "reference: [array names ::clock_arrival::chosen]"
foreach port {req_data[0] req_data[10] req_data[27] req_data[32] req_data[44] req_valid rsp_credit ack_data[3] cfg_data[2]} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner SS -through [get_ports $port]] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner FF -through [get_ports $port]] 0] slack]
  puts [format "%-14s setup SS %7.1f  hold FF %7.1f" $port $setup $hold]
}
report_checks -path_delay min -corner FF -through [get_ports {req_data[27]}] -format full_clock_expanded
report_checks -path_delay max -corner SS -through [get_ports {req_data[27]}] -format full_clock_expanded
