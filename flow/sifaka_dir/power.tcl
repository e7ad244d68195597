source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 2_floorplan.odb

# welltaps in the spine
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_tags 0]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The spine has its own M1 and M2 rails and M5 straps. M8 and M9 cover the outline, and each
# slice's M5 straps are reached from M8 through stacked vias, which are the only use of M6 and M7
# over a slice. The cut pitches keep the stacked vias apart by the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08}
pdngen

report_stage power
save_stage 3_power.odb
