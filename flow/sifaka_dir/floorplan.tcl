source flow/common.tcl
source flow/sifaka_dir/settings.tcl

read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design sifaka_dir
apply_dont_use
read_constraints constraints/sifaka_dir.func.sdc

# outline from the placed slice
# Two columns of four slices face a spine between them, with plain channels between the rows.
set db [ord::get_db]
set slice [$db findMaster $slice_master]
set slice_width [expr {[$slice getWidth] / 1e3}]
set slice_height [expr {[$slice getHeight] / 1e3}]
set east_x [expr {ceil(($slice_width + $spine_width) / $placement_grid) * $placement_grid}]
set row_pitch [expr {ceil(($slice_height + $row_channel) / 0.048) * 0.048}]
set die_width [expr {$east_x + $slice_width}]
set die_height [expr {3 * $row_pitch + $slice_height}]
puts [format "outline %.3f x %.3f um, spine %.3f um, channels %.3f um" $die_width $die_height \
  [expr {$east_x - $slice_width}] [expr {$row_pitch - $slice_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# slices
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set number [slice_number [$inst getName]]
  set row [expr {$number / 2}]
  set column [expr {$number % 2}]
  $inst setOrient [expr {$column == 0 ? "R0" : "MY"}]
  $inst setLocation [expr {int(round($column * $east_x * 1e3))}] [expr {int(round($row * $row_pitch * 1e3))}]
  $inst setPlacementStatus FIRM
  puts [format "slice %d %s at %.3f %.3f %s" $number [$inst getName] [expr {$column * $east_x}] \
    [expr {$row * $row_pitch}] [$inst getOrient]]
}

# rows in the spine, and in the west half of the pin channels
# Nothing of the top is placed over a slice. The rows stop short of the slices, whose M1 rails end
# at their edges with either polarity, and of the south and north edges, where pdngen drops the
# vias of a rail that lies on the die's edge. The APB and test pins stand on the west edge in the
# channels between the lower slice rows (west_channels), and the rows of those channels run from
# the west edge to the spine, so that each pin gets its port buffer at the pin and repeaters along
# the channel: across the west column on M6 with no repeater, the pins' nets read up to 1.313 ns
# of slew against 0.32 ns at the fourth sign-off.
set spine_low [expr {int(round($slice_width * 1e3))}]
set spine_high [expr {int(round($east_x * 1e3))}]
set rail_gap [expr {int(round($spine_rail_gap * 1e3))}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set die_top_dbu [[$block getDieArea] yMax]
set first [expr {($spine_low + $rail_gap + $site_width - 1) / $site_width * $site_width}]
set sites [expr {($spine_high - $rail_gap - $first) / $site_width}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set channel_bands {}
foreach channel $west_channels {
  lappend channel_bands [list [expr {int(round(($channel * $row_pitch + $slice_height) * 1e3)) + $rail_gap}] \
    [expr {int(round(($channel + 1) * $row_pitch * 1e3)) - $rail_gap}]]
}
set west_first [expr {($rail_gap + $site_width - 1) / $site_width * $site_width}]
set kept 0
set channel_rows 0
foreach row $rows {
  lassign $row y orient
  if {$y < $row_height || $y + 2 * $row_height > $die_top_dbu} {
    continue
  }
  set row_first $first
  foreach band $channel_bands {
    if {$y >= [lindex $band 0] && $y + $row_height <= [lindex $band 1]} {
      set row_first $west_first
      incr channel_rows
    }
  }
  set row_sites [expr {($spine_high - $rail_gap - $row_first) / $site_width}]
  odb::dbRow_create $block "spine_row_$y" $site $row_first $y $orient HORIZONTAL $row_sites $site_width
  incr kept
}
if {$channel_rows < 10 * [llength $west_channels]} {
  error "floorplan: only $channel_rows rows in the [llength $west_channels] west pin channels"
}
puts [format "%d rows reach the west edge in channels %s" $channel_rows $west_channels]
set row_low [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] 0]
set row_high [lindex [lsort -integer [lmap row [$block getRows] {lindex [$row getOrigin] 1}]] end]
puts [format "%d spine rows of %d sites from %.3f to %.3f um" $kept $sites [expr {$first / 1e3}] \
  [expr {($first + $sites * $site_width) / 1e3}]]

# hard blockages over both columns, so that neither the placer nor repair puts a cell there,
# but for the west pin channels' rows, which a soft blockage keeps from the global placer only:
# port buffers and repeaters go there, and the spine's logic stays in the spine.
set die [$block getDieArea]
set low 0
foreach band $channel_bands {
  odb::dbBlockage_create $block 0 $low $spine_low [lindex $band 0]
  set soft [odb::dbBlockage_create $block 0 [lindex $band 0] $spine_low [lindex $band 1]]
  $soft setSoft
  set low [lindex $band 1]
}
odb::dbBlockage_create $block 0 $low $spine_low [$die yMax]
odb::dbBlockage_create $block $spine_high 0 [$die xMax] [$die yMax]

# instances whose names match any of the patterns, as {name instance} pairs in name order
proc members_matching {patterns} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members [list $name $inst]
        break
      }
    }
  }
  return [lsort -dictionary -index 0 $members]
}

# station bands
# The placer's regions count the slices against every region's area and diverge (GPL-0304), so
# each station's registers are set out on a grid over its band in name order instead, and held
# there through global placement. Legalization and repair may move them again.
foreach {station extent patterns} $stations {
  lassign [station_band $station] y_low y_high
  set members [members_matching $patterns]
  set width [expr {$sites * $site_width}]
  set height [expr {$y_high - $y_low}]
  set columns [expr {int(ceil(sqrt([llength $members] * double($width) / $height)))}]
  set grid_rows [expr {int(ceil(double([llength $members]) / $columns))}]
  set step_x [expr {$width / $columns / $site_width * $site_width}]
  set step_y [expr {$height / $grid_rows / $row_height * $row_height}]
  set index 0
  foreach member $members {
    set inst [lindex $member 1]
    set x [expr {$first + ($index % $columns) * $step_x}]
    set y [expr {($y_low + $row_height - 1) / $row_height * $row_height + ($index / $columns) * $step_y}]
    set y [expr {min(max($y, $row_low), $row_high)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "station %s: %d cells from %.1f to %.1f um, %d by %d" $station [llength $members] \
    [expr {$y_low / 1e3}] [expr {$y_high / 1e3}] $columns $grid_rows]
}

# pins on the spine's centre line
# rst_n and the four gated outputs stand at the south and north edges on M7, rst_n in the middle.
set centre [expr {($slice_width + $east_x) / 2.0}]
set die_top [expr {[[$block getDieArea] yMax] / 1e3}]
set offset -0.64
foreach name $gated_outputs {
  set y [expr {$name in [matching $north_pins] ? $die_top : 0}]
  place_pin -pin_name $name -layer M7 -location [list [expr {$centre + $offset}] $y] -pin_size {0.032 0.256} \
    -force_to_die_boundary -placed_status
  set offset [expr {$offset > 0 ? -0.64 : 0.64}]
}
place_pin -pin_name rst_n -layer M7 -location [list $centre 0] -pin_size {0.032 0.256} -force_to_die_boundary \
  -placed_status

# core reset carry at both ends, by the centre pins
# The synchronizer stands by rst_n, and each end's copy by the two outputs that it gates, so these
# registers leave the band grid's name order for one row at the pin edge of their band. In name
# order the north copy fell at the far edge of its band, 80 um from its pins.
set centre_site [expr {$first + int(round(($centre * 1e3 - $first) / $site_width)) * $site_width}]
foreach {station patterns} $reset_carry {
  if {$station eq "mid"} {
    continue
  }
  set y [expr {$station eq "south" ? $row_low : $row_high}]
  set members [members_matching $patterns]
  set x [expr {$centre_site - [llength $members] * 16 * $site_width}]
  foreach member $members {
    set inst [lindex $member 1]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {32 * $site_width}]
  }
  puts [format "core reset carry: %d registers of the %s end at %.3f um" [llength $members] $station [expr {$y / 1e3}]]
}

# The west, south and north pins are placed in the power stage, where the straps that they must
# keep clear of exist.

# the tie cells of the netlist each get one load
# One tie cell drove the ten constant outputs' buffers across the spine, at 2 ns of slew.
repair_tie_fanout -separation 0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_[lindex $vt_tags 0]/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]/H] 0]

save_stage 2_floorplan.odb
