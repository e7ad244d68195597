source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1e3}]
set die_height [expr {[$die yMax] / 1e3}]

# macro row
# Pair k holds its even-bank macro in MY (pins east), then the channel, then its odd-bank macro in
# R0 (pins west), so both face the channel. Pairs stand back to back along the north edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / 1e3}]
set macro_height [expr {[$master getHeight] / 1e3}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set macro_y [expr {$die_height - $macro_height}]
foreach inst $macros {
  lassign [macro_slot [$inst getName]] bank pair
  set x [expr {$pair * $pair_width + $bank * ($macro_width + $channel_width)}]
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [expr {int(round($x * 1e3))}] [expr {int(round($macro_y * 1e3))}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s bank %d pair %d at %.3f %.3f %s" [$inst getName] $bank $pair $x $macro_y $orient]
}

# keep-out
# No row reaches into the macro band or its halo, so channels stay free for the pairs' wires.
set band_bottom [expr {int(round(($macro_y - $macro_halo) * 1e3))}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "removed $removed rows in the macro band"

# pins on the east edge
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    set matched [lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    foreach name $matched {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
}
set missing [lmap name $names {expr {$name in $ordered ? [continue] : $name}}]
if {[llength $missing]} {
  error "ports without a place on the east edge: $missing"
}

set track_pitch 0.048
set track_offset 0.012
set low 1.0
set high [expr {$macro_y - $macro_halo - 1.0}]
set step [expr {floor(($high - $low) / ([llength $ordered] - 1) / $track_pitch) * $track_pitch}]
if {$step < $pin_pitch} {
  error [format "%d pins do not fit on %.1f um of edge" [llength $ordered] [expr {$high - $low}]]
}
set y [expr {ceil(($low - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
foreach name $ordered {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width $y] -pin_size {0.192 0.024} \
    -force_to_die_boundary -placed_status
  set y [expr {$y + $step}]
}
puts [format "%d pins at a step of %.3f um" [llength $ordered] $step]

report_stage macros
save_stage 3_macros.odb
