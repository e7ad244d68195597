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
# Pin edges on the M3 track grid
# The macros' pins are 24 nm squares on M4 at their channel-facing edge, inside an obstruction on
# M1 to M4 that covers the whole macro, and the router reaches them on the M3 tracks beside that
# edge (pitch 36 nm from 9 nm). On the frozen slice's route stage the violations at the macros'
# channel-facing corners followed the distance from each pin edge to the first M3 track outside
# it: 1 nm at pair 1's west macro (about 400 violations), 9 nm at pair 2's (106), 17 nm at pair
# 3's (66) and 29 nm at pair 0's (none). Each macro therefore moves by less than one track pitch
# (and by a whole pitch more where it would otherwise overlap its neighbour) so that its first
# outside track lies 29 nm beyond its pin edge. A first try put the east macros at 15 nm, where
# the outer pair's east macro had been clean, and the inner pairs' east corners then held 180 of
# 444 violations after five passes (runs/slice_macro_phase.rst).
set m3_pitch 36
set m3_offset 9
proc pin_edge_shift {edge_nm pins_east pitch offset} {
  # distance from the pin edge to the first track outside the macro, and the wanted one
  if {$pins_east} {
    set gap [expr {($offset - $edge_nm) % $pitch}]
    set wanted 29
    return [expr {($gap - $wanted) % $pitch}]
  }
  set gap [expr {($edge_nm - $offset) % $pitch}]
  set wanted 29
  return [expr {($wanted - $gap) % $pitch}]
}
set placed {}
foreach inst $macros {
  lassign [macro_slot [$inst getName]] bank pair
  set x [expr {$pair * $pair_width + $bank * ($macro_width + $channel_width)}]
  lappend placed [list [expr {int(round($x * 1e3))}] $inst $bank $pair]
}
set width_nm [$master getWidth]
set previous_right 0
set die_right [$die xMax]
foreach entry [lsort -integer -index 0 $placed] {
  lassign $entry x_nm inst bank pair
  set orient [expr {$bank == 0 ? "MY" : "R0"}]
  set edge [expr {$bank == 0 ? $x_nm + $width_nm : $x_nm}]
  set shift [pin_edge_shift $edge [expr {$bank == 0}] $m3_pitch $m3_offset]
  # the smallest move to that phase that keeps the macro inside the die and off its neighbour
  set chosen ""
  foreach candidate [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} \
      [list $shift [expr {$shift - $m3_pitch}] [expr {$shift + $m3_pitch}] [expr {$shift - 2 * $m3_pitch}]]] {
    set left [expr {$x_nm + $candidate}]
    if {$left >= $previous_right && $left + $width_nm <= $die_right} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "macros: no place for [$inst getName] with its pin edge on the track phase"
  }
  set x_nm [expr {$x_nm + $chosen}]
  set previous_right [expr {$x_nm + $width_nm}]
  $inst setOrient $orient
  $inst setLocation $x_nm [expr {int(round($macro_y * 1e3))}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s bank %d pair %d at %.3f %.3f %s, moved %d nm for its pin edge" [$inst getName] $bank \
    $pair [expr {$x_nm / 1e3}] $macro_y $orient $chosen]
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
