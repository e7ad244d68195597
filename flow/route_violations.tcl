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
# The signal nets on the pins of the cells given, by name.
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed route of an ECO round. The router can stop with DRT-1231 on a pin that has lost its
# access points, also on a net that the round did not touch. The cell of that pin then loses the
# wires of all its signal nets, which get a new global route, and the route starts again.
proc eco_detailed_route {report passes} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set text [captured [list detailed_route -output_drc $report -droute_end_iter $passes -verbose 1]]
    if {![regexp {\n\[ERROR\] } $text]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error "eco: detailed route stopped: [lindex [regexp -all -line -inline {^\[ERROR.*$} $text] end]"
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for pin $pin"
    }
    global_route -start_incremental
    set nets [signal_nets [list $inst]]
    destroy_wires $nets
    puts "eco: attempt $attempt stopped at $pin without access point, [dict size $nets] nets of [$inst getName] routed again"
    global_route -end_incremental -congestion_iterations 10 -allow_congestion
  }
  error "eco: detailed route stopped on pins without access points five times"
}

# Whether two masters share their outline and every pin shape, as the Vt flavors of one cell do.
# A cell swapped to such a master keeps its place and the wires of its nets.
proc same_footprint {name_a name_b} {
  global footprint_cache
  set key "$name_a $name_b"
  if {[info exists footprint_cache($key)]} {
    return $footprint_cache($key)
  }
  set db [ord::get_db]
  set a [$db findMaster $name_a]
  set b [$db findMaster $name_b]
  set same [expr {$a ne "NULL" && $b ne "NULL" && [$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
    && [llength [$a getMTerms]] == [llength [$b getMTerms]]}]
  if {$same} {
    foreach mterm [$a getMTerms] {
      set other [$b findMTerm [$mterm getName]]
      if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
        set same 0
        break
      }
    }
  }
  set footprint_cache($key) $same
  return $same
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Delay cells out of the setup and slew repair
# The resizer's repair_design and sizing put HB*xp67 delay cells on signal nets although the flow
# lists them as not to be used: the slice's third ECO stage left an HB1xp67 as a wire buffer in
# front of the forwarding table's data register, 135 ps of its -212.8 ps at sign-off. Every cell
# that the repair added or changed into a delay cell becomes the buffer of the same threshold
# voltage (BUFx2), ahead of the hold repair, which uses delay cells on purpose. Returns the count.
proc replace_repair_delay_cells {masters} {
  set db [ord::get_db]
  set replaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^HB\dxp67_ASAP7_75t_([LRS]+)$} $master -> vt]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
      continue
    }
    set buffer [$db findMaster BUFx2_ASAP7_75t_$vt]
    if {$buffer eq "NULL"} {
      error "no BUFx2_ASAP7_75t_$vt for the delay cell $name"
    }
    $inst swapMaster $buffer
    incr replaced
  }
  return $replaced
}
