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

# M8 pairs on the slices' supply midline
# Sign-off feeds each slice's current into its M5 supply pins at their midpoints, so the drop
# along a pin up to the nearest M8 crossing counts in full. Twelve M8 pairs to a row pitch put
# one pair across that midline in every row, VSS and VDD 0.5 um either side of it. pdngen's
# offset places the centre of a pair's first strap, VSS.
set slice [[ord::get_db] findMaster $slice_master]
set pin_low 1e12
set pin_high -1e12
foreach mpin [[$slice findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set pin_low [expr {min($pin_low, [$box yMin])}]
      set pin_high [expr {max($pin_high, [$box yMax])}]
    }
  }
}
if {$pin_low > $pin_high} {
  error "power: the slice has no M5 VDD pin"
}
set slice_midline [expr {($pin_low + $pin_high) / 2e3}]
set slice_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slice_rows [lindex [$inst getLocation] 1]
  }
}
set slice_rows [lsort -integer -unique $slice_rows]
if {[llength $slice_rows] != 4} {
  error "power: slices in [llength $slice_rows] rows, not four"
}
set row_pitch [expr {([lindex $slice_rows end] - [lindex $slice_rows 0]) / 3e3}]
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch [expr {$row_pitch / 12.0}]
set m8_first [expr {$slice_midline - ($m8_width + $m8_spacing) / 2.0}]
set m8_offset [expr {$m8_first - floor($m8_first / $m8_pitch) * $m8_pitch}]
puts [format "power: slice midline %.3f um, M8 pitch %.3f um, offset %.3f um" $slice_midline $m8_pitch $m8_offset]

# rails and straps
# The spine has its own M1 and M2 rails and M5 straps. M8 and M9 cover the outline, and each
# slice's M5 straps are reached from M8 through stacked vias, which are the only use of M6 and M7
# over a slice. The cut pitches keep the stacked vias apart by the deck's spacing. M8 and M9 are
# at the deck's widest strap (2 um) and its spacing for wide metal (1 um), M9 as dense as that
# allows, since its sheet resistance sets most of the top's own drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08}
pdngen

# each row's midline between one VDD and one VSS strap on M8
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set midline [expr {[lindex [$inst getLocation] 1] / 1e3 + $slice_midline}]
  foreach name {VDD VSS} {
    set nearest 1e9
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          set nearest [expr {min($nearest, abs(([$box yMin] + [$box yMax]) / 2e3 - $midline))}]
        }
      }
    }
    if {abs($nearest - ($m8_width + $m8_spacing) / 2.0) > 0.01} {
      error [format "power: %s M8 strap %.3f um from the midline of %s" $name $nearest [$inst getName]]
    }
  }
}

# south and north pins
# The IO placer does not see the supply straps. On the first route two south pins on M5 stood
# against a VSS strap that runs to the edge, and no pass of the router could part them
# (runs/top_route_second.rst), so the span of each M5 strap that ends within 1 um of either edge,
# widened by 0.1 um on each side for the spacing, is left out there. M7 carries no straps.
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
set slice_width [expr {[$slice getWidth] / 1e3}]
set spine_from [expr {$slice_width + 1.0}]
set spine_to [expr {[$die xMax] / 1e3 - $slice_width - 1.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_from $spine_to] -pin_names [matching $south_pins]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_from $spine_to] -pin_names [matching $north_pins]
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$excludes

report_stage power
save_stage 3_power.odb
