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

# south and north pins
# The IO placer does not see the supply straps. On the first route two south pins on M5 stood
# against a VSS strap that runs to the edge, and no pass of the router could part them
# (runs/top_route_second.rst), so the span of each M5 strap that ends within 1 um of either edge,
# widened by 0.1 um on each side for the spacing, is left out there. M7 carries no straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set spans {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
          && ([$box yMin] < [$die yMin] + 1000 || [$box yMax] > [$die yMax] - 1000)} {
        lappend spans [list [expr {[$box xMin] / 1e3 - 0.1}] [expr {[$box xMax] / 1e3 + 0.1}]]
      }
    }
  }
}
if {![llength $spans]} {
  error "no M5 strap reaches the south or north edge"
}
set excludes {}
foreach span [lsort -real -index 0 -unique $spans] {
  lassign $span low high
  lappend excludes -exclude [format "bottom:%.3f-%.3f" $low $high] -exclude [format "top:%.3f-%.3f" $low $high]
}
puts "pins: [llength $spans] strap spans left out at the south and north edges"
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / 1e3}]
set spine_from [expr {$slice_width + 1.0}]
set spine_to [expr {[$die xMax] / 1e3 - $slice_width - 1.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_from $spine_to] -pin_names [matching $south_pins]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_from $spine_to] -pin_names [matching $north_pins]
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$excludes

report_stage power
save_stage 3_power.odb
