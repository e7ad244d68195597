source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 3_macros.odb

# welltaps
# Taps stand every 25 um in alternate rows, so no cell is more than the kit's 30 um from one along
# either well. The rows end below the macro band, so no short row beside a macro is left without one.
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

report_stage taps
save_stage 4_taps.odb
