source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 7_global_place.odb
read_constraints constraints/dir_slice.func.sdc
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# electrical repair
set slew_margin 20
set cap_margin 20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup repair
repair_timing -setup -setup_margin 0

global_connect
report_stage resize
save_stage 8_resize.odb
