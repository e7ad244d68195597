# usage: env PIN_MAP_ODB=build/sifaka_dir/10_final.odb PIN_MAP_OUT=FILE openroad -no_init -exit scripts/pin_map.tcl
# Writes one reStructuredText table per edge of the top's outline: port group, layer, pin count and
# the range of pin centres along the edge. The supply nets are left out.
read_db $::env(PIN_MAP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# pins by edge and group
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "pin_map: $name has no pin"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    set edge south
    set position $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set position $x
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } else {
    error "pin_map: $name at ([expr {$x / 1e3}], [expr {$y / 1e3}]) um is not on the outline"
  }
  regsub {\[\d+\]$} $name {} group
  dict lappend groups [list $edge $group] [list $position $layer]
}

set out [open $::env(PIN_MAP_OUT) w]
puts $out [format "Outline %.3f um by %.3f um, %d signal pins." [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}] \
  [tcl::mathop::+ {*}[lmap key [dict keys $groups] {llength [dict get $groups $key]}]]]

# A group whose pins lie in separate channels gets a row for each run of pins; a gap of more than
# 10 um starts a new run.
proc runs {pins} {
  set result {}
  set run {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {[llength $run] && [lindex $pin 0] - [lindex $run end 0] > 10000} {
      lappend result $run
      set run {}
    }
    lappend run $pin
  }
  lappend result $run
  return $result
}

proc layer_counts {run} {
  set counts {}
  foreach pin $run {
    dict incr counts [lindex $pin 1]
  }
  if {[dict size $counts] == 1} {
    return [dict keys $counts]
  }
  return [join [lmap layer [lsort [dict keys $counts]] {format "%s (%d)" $layer [dict get $counts $layer]}] ", "]
}

# one table an edge, rows in the order of their first pin
# Positions along the south and north edges are x from the west corner, along the west and east
# edges y from the south corner.
foreach edge {south north west east} {
  set rows {}
  dict for {key pins} $groups {
    lassign $key side group
    if {$side ne $edge} {
      continue
    }
    foreach run [runs $pins] {
      lappend rows [list [lindex $run 0 0] [lindex $run end 0] $group [layer_counts $run] [llength $run]]
    }
  }
  puts $out ""
  if {![llength $rows]} {
    puts $out "The $edge edge has no signal pin."
    continue
  }
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  puts $out ".. list-table:: [string totitle $edge] edge"
  puts $out "   :header-rows: 1"
  puts $out ""
  puts $out "   * - Port group"
  puts $out "     - Layer"
  puts $out "     - Pins"
  puts $out "     - Pin centres, $axis (um)"
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high group layer count
    if {$low == $high} {
      set range [format "%.3f" [expr {$low / 1e3}]]
    } else {
      set range [format "%.3f to %.3f" [expr {$low / 1e3}] [expr {$high / 1e3}]]
    }
    puts $out "   * - ``$group``"
    puts $out "     - $layer"
    puts $out "     - $count"
    puts $out "     - $range"
  }
}
close $out
