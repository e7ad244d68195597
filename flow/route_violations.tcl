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
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        regsub {^net:} $source {} name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $handle
  return [list $count $nets]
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
