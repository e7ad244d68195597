source flow/sifaka_dir/backend.tcl
load_corners 7_cts.odb
set ::clock_tree_built 1
read_top_constraints

# global route
# The slices block M1 to M5 under their abstract, so the top's wires cross them on M6 and M7 only.
# The usual quarter of each layer is held back for the detailed router. The worst 5% of nets are
# routed first and resistance-aware, so that the long critical nets up the spine take the upper
# layers.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M6-M7
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set congestion $build_dir/reports/route_congestion.rpt
set text [captured [list global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose \
  -critical_nets_percentage 5 -resistance_aware]]
if {[regexp -line {^\[ERROR.*$} $text line]} {
  error "global route: $line"
}
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
  set overflow unknown
}
set handle [open $build_dir/reports/global_route_overflow.txt w]
puts $handle "overflow $overflow"
close $handle
puts "global route: overflow $overflow"

# repair on global-route parasitics
set hold_margin 10
estimate_parasitics -global_routing
report_corners global_route_before_repair
report_paths global_route_before_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 30 -skip_last_gasp
# Hold repair on global-route parasitics takes about a minute for each 100 endpoints, so it is
# held to a tenth of the cells, and the eco stage repairs what is left on extracted parasitics.
if {[catch {repair_hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "hold repair: $message"
}
global_route -start_incremental
detailed_placement -max_displacement {200 20}
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners global_route
report_paths global_route
report_clock_arrivals global_route

save_stage 8_global_route.odb
