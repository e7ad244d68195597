source flow/dir_slice/backend.tcl
load_corners 11_route.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
puts "reference: [array names ::clock_arrival::chosen]"
foreach corner $repair_corners { read_parasitics $build_dir/11_route.spef $corner }
foreach port {req_data[27] req_data[32] req_data[0] req_valid ack_data[22]} {
  set ss [get_property [lindex [find_timing_paths -path_delay max -corner SS -through [get_ports $port]] 0] slack]
  set ffh [get_property [lindex [find_timing_paths -path_delay min -corner FF -through [get_ports $port]] 0] slack]
  set ssh [get_property [lindex [find_timing_paths -path_delay min -corner SS -through [get_ports $port]] 0] slack]
  puts "$port setup_SS $ss hold_FF $ffh hold_SS $ssh"
}
report_checks -path_delay min -corner FF -through [get_ports {req_data[27]}]
