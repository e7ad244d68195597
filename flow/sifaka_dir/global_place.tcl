source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 3_power.odb
read_constraints constraints/sifaka_dir.func.sdc

# global placement in the spine
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 29} -density 0.60 -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_stage global_place
save_stage 4_global_place.odb
