# outline, cells, macros, M5 straps and pins of a database, as boxes in um for flow/picture.py
source flow/common.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
    [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

puts $handle [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $handle [box_line macro [$inst getBBox]]
  } elseif {[string match *TAPCELL* [$master getName]]} {
    puts $handle [box_line tap [$inst getBBox]]
  } else {
    puts $handle [box_line cell [$inst getBBox]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M8 M9}} {
        puts $handle [box_line strap $wire]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle [box_line pin $box]
    }
  }
}
close $handle
