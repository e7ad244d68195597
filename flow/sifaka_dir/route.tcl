source flow/sifaka_dir/backend.tcl
load_corners 8_global_route.odb
set ::clock_tree_built 1
read_top_constraints

# detailed route
# The routing layers come with the global route's guides.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M6-M7
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# antennas
# The kit's technology LEF states no antenna rule, so this normally finds nothing. The check still
# runs, so that a rule added to the kit is seen.
set antenna_report $build_dir/reports/route_antennas.txt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas > 0} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $antenna_report]
}

# fill
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement [fillers]
check_placement -verbose
global_connect

set drc [drc_count $drc_report]

save_stage 8_route.odb
write_def $build_dir/8_route.def
write_verilog $build_dir/8_route.v

# supply patches, read before the extraction drops them, counted in the stage's figures
set supply_patches [check_supply_fill $build_dir/reports/route_supply_fill.txt]

# extraction for the record and the eco stage
# extract_parasitics drops the router's patches in the database, so it runs after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
foreach corner $repair_corners {
  read_parasitics $build_dir/8_route.spef $corner
}
report_corners route

# route figures, after report_corners, which starts the file
set handle [open $build_dir/reports/route.txt a]
puts $handle "drc $drc"
puts $handle "antennas $antennas"
puts $handle "supply_patches $supply_patches"
close $handle
report_paths route
report_clock_arrivals route
