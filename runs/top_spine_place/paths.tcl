source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 6_place.odb
read_constraints constraints/sifaka_dir.func.sdc
scan_enable_pace
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set handle [open $::env(PATHS_OUT) w]
puts $handle [format "%-44s %9s %9s  %s" path arrival slack "from, to"]
proc worst {name args} {
  global handle
  set path_end [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $handle [format "%-44s %9s %9s" $name - -]
    return
  }
  set path [$path_end path]
  puts $handle [format "%-44s %9.1f %9.1f  %s, %s" $name [expr {[$path_end data_arrival_time] * 1e12}] \
    [expr {[$path_end slack] * 1e12}] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
}

# request input and head
set places [get_cells {u_spine.u_request.slice_data* u_spine.u_request.spare_q* u_spine.u_request.head_valid*}]
worst "req_data to the places" -from [get_ports req_data*] -to $places
worst "req_valid to the places' gates" -from [get_ports req_valid] -to [get_cells {u_spine.u_request.u_head_gate.* u_spine.u_request.u_spare_gate.*}]
worst "req_valid to the place registers" -from [get_ports req_valid] -to $places
worst "head to ready_q" -from [get_cells {u_spine.u_request.slice_data* u_spine.u_request.head_valid*}] -to [get_cells u_spine.u_request.ready_q*]
worst "ready_q to req_ready" -from [get_cells u_spine.u_request.ready_q*] -to [get_ports req_ready]
foreach slice {0 1 2 3} {
  worst "head to u_slice_$slice/req_valid" -from [get_cells u_spine.u_request.*] -to [get_pins u_slice_$slice/req_valid]
}
worst "head to the mid station" -from [get_cells u_spine.u_request.*] -to [get_cells u_spine.u_mid.*]
foreach slice {4 5 6 7} {
  worst "mid to u_slice_$slice/req_valid" -from [get_cells u_spine.u_mid.*] -to [get_pins u_slice_$slice/req_valid]
}

# core reset
worst "rst_n to the synchronizer" -from [get_ports rst_n]
worst "synchronizer to the mid relay" -from [get_cells u_spine.u_reset_sync.*] -to [get_cells u_spine.u_mid.reset_chain_out*]
worst "mid relay to the north copy" -from [get_cells u_spine.u_mid.reset_chain_out*] -to [get_cells u_spine.north_reset_n*]
worst "south copies, worst endpoint" -from [get_cells u_spine.reset_south_q*]
worst "mid copy, worst endpoint" -from [get_cells u_spine.u_mid.reset_local_q*]
worst "north copy, worst endpoint" -from [get_cells u_spine.north_reset_n*]
worst "south copy to req_ready, rsp_valid" -from [get_cells u_spine.reset_south_q*] -to [get_ports {req_ready rsp_valid}]
worst "north copy to ack_ready, inv_valid" -from [get_cells u_spine.north_reset_n*] -to [get_ports {ack_ready inv_valid}]
close $handle
