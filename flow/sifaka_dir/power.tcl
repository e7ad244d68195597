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

# M6 landings at most 640 nm tall
# The deck allows M6 (M6.W.2) and M7 shapes up to 640 nm across, and pdngen's M5-M8 via stacks
# fill the whole 2 um of an M8 strap, so their M6 landings stood 1.97 um tall (1,669 markers at
# the first sign-off). Each stack of more than seven cut rows becomes as many stacks of seven rows
# as fit in its span, 112 nm apart between cut groups: a 25-row stack gives three of 512 nm, whose
# landings are at most 534 nm tall and 90 nm apart, with 21 cuts for 25. The technology asks
# 72 nm between M6 shapes wider than 33 nm, and the landings are 46 to 54 nm wide. The fourth
# sign-off still read 1,674 markers with stacks of eight rows 80 nm apart, which were taken then
# for the detailed router's patches; the DRCFILL that bridges the sub-stacks is pdngen's own fill
# over each whole stack, and split_stack_fill below cuts it up. check_supply_fill after the route
# stage counts the fills on M6 and M7 of the supply nets.
proc split_via_stacks {max_rows gap} {
  set block [ord::get_db_block]
  set made {}
  set split 0
  set cuts_before 0
  set cuts_after 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6 M7}} {
          continue
        }
        if {![$via hasParams]} {
          error "power: via [$via getName] has no parameters"
        }
        set params [$via getViaParams]
        set rows [$params getNumCutRows]
        set columns [$params getNumCutCols]
        incr cuts_before [expr {$rows * $columns}]
        if {$rows <= $max_rows} {
          incr cuts_after [expr {$rows * $columns}]
          continue
        }
        set cut [$params getYCutSize]
        set space [$params getYCutSpacing]
        set span [expr {$rows * $cut + ($rows - 1) * $space}]
        set group [expr {$max_rows * $cut + ($max_rows - 1) * $space}]
        set count [expr {($span - $group) / ($group + $gap) + 1}]
        set key [$via getName]
        if {![dict exists $made $key]} {
          $params setNumCutRows $max_rows
          set new [odb::dbVia_create $block ${key}_r$max_rows]
          $new setViaParams $params
          dict set made $key $new
        }
        set new [dict get $made $key]
        lassign [$box getViaXY] x y
        set total [expr {$count * $group + ($count - 1) * $gap}]
        set first [expr {$y - $total / 2 + $group / 2}]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        for {set i 0} {$i < $count} {incr i} {
          odb::dbSBox_create $swire $new $x [expr {$first + $i * ($group + $gap)}] $type
        }
        incr split
        incr cuts_after [expr {$count * $max_rows * $columns}]
      }
    }
  }
  puts [format "power: %d via stack layers split into stacks of %d rows, %d cuts for %d" $split $max_rows $cuts_after $cuts_before]
}
split_via_stacks 7 112

# M6 fill of the split stacks
# pdngen covers each M5-M8 stack's M6 landing with a DRCFILL rectangle of the net (the M5-M6 cut's
# upper enclosure is 46 x 534 nm and the M6-M7 cut's lower one 54 x 512 nm per seven rows, so the
# landing alone is a cross, which RECTONLY forbids). The rectangle spans the whole stack as pdngen
# built it, 1.974 um tall, and it outlives the split: the top's seventh route found 7,040 of them,
# all there from the power stage on, and these, not the router, had joined the landings again
# (the fourth sign-off's M6.W.2 markers). Each such fill is replaced by one rectangle a sub-stack,
# as wide as the fill and as tall as that sub-stack's M6 landings, so that the gaps between
# sub-stacks stay open. Any M6 fill over 640 nm tall, or M7 fill over 640 nm wide, that remains stops the stage.
proc split_stack_fill {} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set replaced 0
  set made 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      # M6 landings of the split vias, by the via's x
      set landings {}
      set fills {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6"} {
              dict lappend landings $x [list $y [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "DRCFILL"
                  && [$box yMax] - [$box yMin] > 640} {
          lappend fills $box
        }
      }
      foreach fill $fills {
        set x0 [$fill xMin]
        set x1 [$fill xMax]
        set y0 [$fill yMin]
        set y1 [$fill yMax]
        set spans {}
        dict for {x items} $landings {
          if {$x <= $x0 || $x >= $x1} {
            continue
          }
          foreach item $items {
            lassign $item y low high
            if {$y < $y0 || $y > $y1} {
              continue
            }
            if {[dict exists $spans $y]} {
              lassign [dict get $spans $y] a b
              dict set spans $y [list [expr {min($a, $low)}] [expr {max($b, $high)}]]
            } else {
              dict set spans $y [list $low $high]
            }
          }
        }
        if {[dict size $spans] < 2} {
          continue
        }
        odb::dbSBox_destroy $fill
        incr replaced
        dict for {y span} $spans {
          lassign $span low high
          odb::dbSBox_create $swire $m6 $x0 $low $x1 $high DRCFILL
          incr made
        }
      }
    }
  }
  set tall 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {($layer eq "M6" && [$box yMax] - [$box yMin] > 640) || ($layer eq "M7" && [$box xMax] - [$box xMin] > 640)} {
          incr tall
        }
      }
    }
  }
  puts "power: $replaced M6 fills over split stacks replaced by $made, one a sub-stack"
  if {$tall > 0} {
    error "power: $tall M6 or M7 fills over 640 nm remain on the supply nets"
  }
}
split_stack_fill

# The M6 and M7 landings of every supply via, checked: at most 640 nm across (M6.W.2, M7.W.2).
proc check_via_landings {} {
  set block [ord::get_db_block]
  set checked {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
          continue
        }
        set via [$box getBlockVia]
        if {[dict exists $checked [$via getName]]} {
          continue
        }
        dict set checked [$via getName] 1
        foreach shape [$via getBoxes] {
          set layer [[$shape getTechLayer] getName]
          set height [expr {[$shape yMax] - [$shape yMin]}]
          set width [expr {[$shape xMax] - [$shape xMin]}]
          if {($layer eq "M6" && $height > 640) || ($layer eq "M7" && $width > 640)} {
            error [format "power: via %s has a %s landing of %d x %d nm" [$via getName] $layer $width $height]
          }
        }
      }
    }
  }
  puts "power: [dict size $checked] supply via definitions checked, M6 and M7 landings at most 640 nm"
}
check_via_landings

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

# second M8 pairs
# The static drop at the slices' midlines was 2.22% against 2% on VSS. A second M8 pair midway
# between each two, joined to M9 only, spreads the slices' current to the bumps' M9 straps
# (runs/top_ir_estimate.rst). pdngen would also stack every new strap onto each slice strap that it
# crosses, and each stack takes M6 and M7 tracks over a slice, so the pairs are copies of the first
# set with their M8-M9 cuts. They were added by the ECO stage on the routed database until the
# grid's M6 landings were split; M8 carries no signal, so the grid takes them here.
set die [$block getDieArea]
set m8_low {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      lappend m8_low [$box yMin]
    }
  }
}
set m8_low [lsort -integer -unique $m8_low]
if {[llength $m8_low] < 2} {
  error "power: fewer than two VSS straps on M8"
}
set m8_step [tcl::mathfunc::min {*}[lmap low [lrange $m8_low 1 end] previous [lrange $m8_low 0 end-1] {expr {$low - $previous}}]]
set shift [expr {$m8_step / 2}]
set added_straps 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set straps {}
    set cuts {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
          lappend cuts [list $via {*}[$box getViaXY]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      if {[$strap yMax] + $shift > [$die yMax]} {
        continue
      }
      odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [expr {[$strap yMin] + $shift}] \
        [$strap xMax] [expr {[$strap yMax] + $shift}] STRIPE
      incr added_straps
      foreach cut $cuts {
        lassign $cut via x y
        if {$y > [$strap yMin] && $y < [$strap yMax]} {
          odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
        }
      }
    }
  }
}
puts [format "power: %d M8 straps added %.3f um above the first set" $added_straps [expr {$shift / 1e3}]]

# west pins in the channels
# The APB and test pins stand on the west edge in the channels of west_channels, on M4 and M6 tracks
# at least two tracks apart on each layer, the APB pins first from the south. A track is left out
# where a supply shape of its layer, a via landing among them, lies within 1 um of the west edge and
# 0.1 um of the track, since the IO placer does not see the straps.
proc supply_boxes {layer x_high} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer
                && $x + [$shape xMin] < $x_high} {
              lappend boxes [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq $layer && [$box xMin] < $x_high} {
          lappend boxes [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}
set slice_height_um [expr {[$slice getHeight] / 1e3}]
set west_names {}
foreach pattern $west_pins {
  foreach name [matching [list $pattern]] {
    if {$name ni $west_names} {
      lappend west_names $name
    }
  }
}
set tracks {}
foreach channel $west_channels {
  set low [expr {int(round(($channel * $row_pitch + $slice_height_um + 0.5) * 1e3))}]
  set high [expr {int(round((($channel + 1) * $row_pitch - 0.5) * 1e3))}]
  foreach {layer offset pitch} {M4 12 48 M6 16 64} {
    set busy [supply_boxes $layer 1000]
    set last -1000000
    for {set y [expr {$offset + (($low - $offset + $pitch - 1) / $pitch) * $pitch}]} {$y <= $high} {incr y $pitch} {
      if {$y - $last < 2 * $pitch} {
        continue
      }
      set free 1
      foreach span $busy {
        if {[lindex $span 0] < $y + 100 && [lindex $span 1] > $y - 100} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend tracks [list $channel $y $layer]
        set last $y
      }
    }
  }
}
set tracks [lsort -integer -index 1 $tracks]
if {[llength $tracks] < [llength $west_names]} {
  error "power: [llength $west_names] west pins, [llength $tracks] free tracks in channels $west_channels"
}
set used {}
foreach name $west_names track [lrange $tracks 0 [expr {[llength $west_names] - 1}]] {
  lassign $track channel y layer
  set size [expr {$layer eq "M4" ? {0.256 0.024} : {0.256 0.032}}]
  place_pin -pin_name $name -layer $layer -location [list 0 [expr {$y / 1e3}]] -pin_size $size \
    -force_to_die_boundary -placed_status
  dict incr used $channel
}
puts "pins: [llength $west_names] west pins on [llength $tracks] free M4 and M6 tracks, by channel: $used"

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
# pins placed so far (rst_n and the four gated outputs in the floorplan, and the APB
# and test pins on the west edge above) are fixed first: place_pins moves every pin that is only placed, and on
# the fifth route it took 172 of the 233 west pins off the west edge.
set fixed_pins 0
set fixed_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      $bpin setPlacementStatus FIRM
      incr fixed_pins
      set box [$bpin getBBox]
      dict set fixed_boxes [$bterm getName] [list [$box xMin] [$box yMin]]
    }
  }
}
puts "pins: $fixed_pins placed pins fixed"
# the constraints name only the pins that place_pins moves (PPL-0107 with a fixed pin among them)
set south [lmap name [matching $south_pins] {expr {[dict exists $fixed_boxes $name] ? [continue] : $name}}]
set north [lmap name [matching $north_pins] {expr {[dict exists $fixed_boxes $name] ? [continue] : $name}}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $spine_from $spine_to] -pin_names $south
set_io_pin_constraint -region [format "top:%.3f-%.3f" $spine_from $spine_to] -pin_names $north
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks {*}$excludes
dict for {name corner} $fixed_boxes {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[list [$box xMin] [$box yMin]] ne $corner} {
    error "power: place_pins moved the fixed pin $name"
  }
}

report_stage power
save_stage 3_power.odb
