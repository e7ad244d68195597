# 10_cts.odb timed as the tree stage left it: SS and FF, propagated clock, placement parasitics
# run from the repository root with BUILD_DIR set to the slice's build folder (read only)
source flow/dir_slice/backend.tcl
load_corners [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "10_cts.odb"}]
set ::clock_tree_built 1
read_constraints $slice_sdc
clock_wires_on_m5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
