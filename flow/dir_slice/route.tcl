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
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# route figures
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $build_dir/reports/route.txt w]
puts $handle "drc $violations"
puts $handle "antennas $antennas"
close $handle

save_stage 11_route.odb
write_def $build_dir/11_route.def
write_verilog $build_dir/11_route.v

# extraction for the record and the eco stage
# extract_parasitics drops the router's patches in the database, so it runs after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_route.spef
foreach corner $repair_corners {
  read_parasitics $build_dir/11_route.spef $corner
}
report_corners route
report_paths route
report_clock_arrivals route
