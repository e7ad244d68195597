# Violations of a detailed-route report (-output_drc), for the ECO stages of both levels.
# Returns the number of violations and a dict of the signal nets that they name. A missing report
# is an error: the route stage always writes one, and an ECO stage must not read a clean route
# into its absence.
proc route_violations {report} {
  if {![file exists $report]} {
    error "no route report $report"
  }
  set block [ord::get_db_block]
  set count 0
  set nets {}
  set supply_marks {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
      set supply 0
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^net:} $source {} name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
          set supply 1
        } else {
          dict set nets [$net getName] $net
        }
      }
    } elseif {$supply && [regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend supply_marks [list $layer $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  set ::route_supply_marks $supply_marks
  return [list $count $nets]
}

# Removes the supply vias that touch a violation between a signal and a supply net (the marks that
# route_violations leaves in ::route_supply_marks), within the given distance in um. Straps and
# rails stay, and so do the vias elsewhere on them. Returns the number of vias removed.
proc remove_supply_vias_at_marks {distance} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set removed 0
  set supplies [lsearch -all -inline -not [lmap net [$block getNets] {
    expr {[$net getSigType] in {POWER GROUND} ? $net : "NULL"}}] NULL]
  foreach mark $::route_supply_marks {
    lassign $mark layer x1 y1 x2 y2
    set xl [expr {round(($x1 - $distance) * $scale)}]
    set yl [expr {round(($y1 - $distance) * $scale)}]
    set xh [expr {round(($x2 + $distance) * $scale)}]
    set yh [expr {round(($y2 + $distance) * $scale)}]
    foreach net $supplies {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
            odb::dbSBox_destroy $box
            incr removed
          }
        }
      }
    }
  }
  return $removed
}

# Takes the wires of the given nets (a dict of name and net), so that the router routes them anew.
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
