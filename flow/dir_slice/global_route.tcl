source flow/dir_slice/backend.tcl
load_corners 10_cts.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
set block [ord::get_db_block]

# global route
# A slice has no layer above M5, so the channels between facing macros carry all of a pair's 534
# wires on M3 and M5. M2 and M4 keep the usual quarter back for the detailed router's pin access.
# M5 keeps none, because it holds no cell pin and its straps and the keep-out over the macros are
# already taken from its capacity. M3 keeps 15%. With a quarter of both held back the channels
# read fewer tracks than their wires, and the global router sent the rest over the macros' M1 to
# M4 obstruction, where the detailed router left them as shorts (runs/slice_route_fix).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.0
set congestion $build_dir/reports/route_congestion.rpt
file delete -force $congestion
pin_access
# The router may still end with overflow, so that the stage writes its congestion report. The
# detailed router leaves any overflow in the macro band as shorts.
# Layers are assigned by resistance as well, because the default put 90 um of a critical S4 to S5
# net (net7288, 144 um routed, 6.2 kohm) on M2 and M3, which cost that path 79 ps at routing.
set text [captured [list global_route -congestion_iterations 10 -allow_congestion -resistance_aware \
  -congestion_report_file $congestion -verbose]]
if {[regexp -line {^\[ERROR.*$} $text line]} {
  error "global route: $line"
}
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
  set overflow unknown
}

# overflow in the macro band
# Markers above the bottom of the macros' halo lie in the channels or over the macros' pin edges.
set macro_bottom [expr {[tcl::mathfunc::min {*}[lmap inst [sram_instances] {[$inst getBBox] yMin}]] / 1e3 - $macro_halo}]
set band_markers 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]
        && $y2 > $macro_bottom} {
      incr band_markers
    }
  }
  close $handle
}
# report_corners below writes global_route.txt, so the overflow has its own report
set handle [open $build_dir/reports/global_route_overflow.txt w]
puts $handle "overflow $overflow"
puts $handle "macro_band_markers $band_markers"
close $handle
puts "global route: overflow $overflow, $band_markers congestion markers in the macro band"

# repair on global-route parasitics
# Hold is left to the ECO stage, which reads the routed parasitics. Here every hold buffer
# reroutes its nets globally through the congested macro band, and 838 endpoints had not
# moved after 30 minutes.
estimate_parasitics -global_routing
report_corners global_route_before_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
global_route -start_incremental
detailed_placement
set repair_congestion $build_dir/reports/route_congestion_repair.rpt
file delete -force $repair_congestion
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $repair_congestion
set repair_markers 0
if {[file exists $repair_congestion]} {
  set handle [open $repair_congestion]
  set repair_markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set handle [open $build_dir/reports/global_route_overflow.txt a]
puts $handle "repair_congestion_markers $repair_markers"
close $handle
estimate_parasitics -global_routing
report_corners global_route
report_paths global_route

save_stage 11_global_route.odb
