source flow/dir_slice/backend.tcl
load_corners 11_global_route.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# detailed route
# The first full route stayed at 22 to 24 violations from pass 25 to pass 49, and pass 50 alone
# took a quarter of an hour, so the router stops after 30 passes and the ECO stage takes the rest.
# A report every five passes shows where the last violations sit while the stage still runs.
# ROUTE_PASSES stops it sooner, for a first look at a slice whose channel mouths the router
# cannot clear (runs/slice_route_fourth.rst).
set drc_report $build_dir/reports/route_drc.rpt
set route_passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 30}]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
  -droute_end_iter $route_passes -verbose 1

# antennas
# The kit's technology LEF states no antenna rule, so this normally finds nothing. The check still
# runs, so that a rule added to the kit is seen.
set antenna_report $build_dir/reports/route_antennas.txt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $drc_report \
    -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}

# fill
place_fillers

# router violations
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# extraction for the record and the eco stage
save_routed 11_route
report_corners route

# route figures, after report_corners, which starts the file
set handle [open $build_dir/reports/route.txt a]
puts $handle "drc $violations"
puts $handle "antennas $antennas"
close $handle
report_paths route
report_clock_arrivals route
