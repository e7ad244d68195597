source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 8_resize.odb
read_constraints constraints/dir_slice.func.sdc

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# timing as the flow sees it, with scan_en free
estimate_parasitics -placement
report_stage detail_place_flow

# timing as functional sign-off sees it
set_case_analysis 0 [get_ports scan_en]
report_stage detail_place
set report $build_dir/reports/detail_place_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report

save_stage 9_detail_place.odb
