# outline, cells, macros, power straps, signal wires, pins and gcell loads of a database, as boxes
# in um for flow/picture.py
source flow/common.tcl
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(PICTURE_BOXES) w]

proc box_line {kind box} {
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
    [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

# window of the picture in um, the whole die by default
# PICTURE_CHANNEL names a macro pair (k of g_pair[k]), and the window is then the foot of the
# channel between its two macros.
set die [$block getDieArea]
set window [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[env_list PICTURE_WINDOW] ne ""} {
  set window [lmap value $::env(PICTURE_WINDOW) {expr {round($value * 1e3)}}]
}
if {[env_list PICTURE_CHANNEL] ne ""} {
  set pair {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] && [string first "g_pair\\\[$::env(PICTURE_CHANNEL)\\\]" $name] >= 0} {
      lappend pair [$inst getBBox]
    }
  }
  if {[llength $pair] != 2} {
    error "pair $::env(PICTURE_CHANNEL): [llength $pair] macros found, 2 expected"
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pair] left right
  set foot [expr {min([$left yMin], [$right yMin])}]
  set window [list [expr {[$left xMax] - 2000}] [expr {$foot - 9000}] [expr {[$right xMin] + 2000}] \
    [expr {$foot + 7000}]]
}
proc in_window {box {window ""}} {
  if {$window eq ""} {
    set window $::window
  }
  lassign $window x1 y1 x2 y2
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}
puts $handle [format "window %.3f %.3f %.3f %.3f" {*}[lmap value $window {expr {$value / 1e3}}]]

puts $handle [box_line die $die]

# instances
# Fillers and decaps are left out, so that the logic stands apart from the empty rows.
set draw_cells [expr {[env_list PICTURE_CELLS] ne "0"}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![in_window $box]} {
    continue
  }
  if {[$master isBlock]} {
    puts $handle "[box_line macro $box] [$inst getName]"
  } elseif {!$draw_cells || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    puts $handle [box_line tap $box]
  } else {
    puts $handle [box_line cell $box]
  }
}

# power straps, every PICTURE_STRAP_STEP-th strap of a net and layer
# A strap that is cut into pieces (at a macro, say) keeps or loses all of them together, because
# the pieces share the position that is counted.
set strap_layers [expr {[info exists ::env(PICTURE_STRAPS)] ? $::env(PICTURE_STRAPS) : {M5 M8 M9}}]
set strap_step [expr {[env_list PICTURE_STRAP_STEP] ne "" ? $::env(PICTURE_STRAP_STEP) : 1}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $strap_layers || ![in_window $wire]} {
        continue
      }
      if {[$wire getDX] < [$wire getDY]} {
        set position [$wire xMin]
      } else {
        set position [$wire yMin]
      }
      dict lappend straps $layer $position $wire
    }
  }
  dict for {layer pieces} $straps {
    set positions [lsort -integer -unique [dict keys $pieces]]
    set kept {}
    for {set i 0} {$i < [llength $positions]} {incr i $strap_step} {
      dict set kept [lindex $positions $i] 1
    }
    foreach {position wire} $pieces {
      if {[dict exists $kept $position]} {
        puts $handle [box_line strap $wire]
      }
    }
  }
}

# routed signal wires on the layers of PICTURE_WIRES, vias left out, and macro pins
# PICTURE_MACRO_BAND (um) keeps only the wires that reach that far below the lowest macro or
# higher, so that a full view still shows the cells under them.
set wire_layers [env_list PICTURE_WIRES]
set wire_window $window
if {[env_list PICTURE_MACRO_BAND] ne ""} {
  set macro_bottoms [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getBBox] yMin
  }]
  set band_bottom [expr {[tcl::mathfunc::min {*}$macro_bottoms] - round($::env(PICTURE_MACRO_BAND) * 1e3)}]
  set wire_window [list [$die xMin] $band_bottom [$die xMax] [$die yMax]]
}
if {[llength $wire_layers]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      if {[$iterm getSigType] ni {POWER GROUND} && [in_window $box] && [in_window $box $wire_window]} {
        puts $handle [box_line macro_pin $box]
      }
    }
  }

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer in $wire_layers && [in_window $shape] && [in_window $shape $wire_window]} {
          puts $handle [box_line $layer $shape]
        }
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
      if {[in_window $box]} {
        puts $handle [box_line pin $box]
      }
    }
  }
}

# gcell load after global route
# each gcell's larger of horizontal and vertical usage over track capacity, from the odb's gcell grid
# The router counts the tracks that blockages and its layer adjustments take as usage, so a gcell
# under a macro reads full and an empty gcell reads about the adjustment of its layers.
if {[env_list PICTURE_GCELLS] eq "1"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$::env(PICTURE_ODB) holds no gcell grid, so it was not saved after global route"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set directions {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      dict lappend directions [$layer getDirection] $layer
    }
  }
  set loaded 0
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set x1 [lindex $grid_x $i]
    set x2 [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x $i+1] : [$die xMax]}]
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set y1 [lindex $grid_y $j]
      set y2 [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y $j+1] : [$die yMax]}]
      set load 0.0
      dict for {direction layers} $directions {
        set capacity 0.0
        set usage 0.0
        foreach layer $layers {
          set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
          set usage [expr {$usage + [$grid getUsage $layer $i $j]}]
        }
        # usage on a direction without tracks counts as overflow
        if {$capacity > 0} {
          set load [expr {max($load, $usage / $capacity)}]
        } elseif {$usage > 0} {
          set load [expr {max($load, 2.0)}]
        }
      }
      if {$load > 0} {
        incr loaded
      }
      puts $handle [format "gcell %.3f %.3f %.3f %.3f %.3f" [expr {$x1 / 1e3}] [expr {$y1 / 1e3}] \
        [expr {$x2 / 1e3}] [expr {$y2 / 1e3}] $load]
    }
  }
  if {$loaded == 0} {
    error "$::env(PICTURE_ODB): the gcell grid holds no usage"
  }
}
close $handle
