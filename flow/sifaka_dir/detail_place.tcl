source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 4_global_place.odb
read_constraints constraints/sifaka_dir.func.sdc
estimate_parasitics -placement

# port buffers and repair
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 20
global_connect
save_stage 5_resize.odb

# legalization
# a few cells end global placement over the columns, up to a slice width from the spine
detailed_placement -max_displacement {200 20}
check_placement -verbose

estimate_parasitics -placement
report_stage place_flow
set_case_analysis 0 [get_ports scan_en]
report_stage place
set report $build_dir/reports/place_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
save_stage 6_place.odb
