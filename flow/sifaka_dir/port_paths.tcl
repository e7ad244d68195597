source flow/common.tcl

# top database with the slice's views of one corner
# PORT_ODB and PORT_SPEF name the top's final database and its extraction, PORT_MODE the mode,
# PORT_FRAME the slice's reference latencies at this corner (flow/dir_slice/port_frame.tcl) and
# PORT_OUT the table. EXTRA_LIBS holds the slice's view of the same corner.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set mode $::env(PORT_MODE)
set side [expr {$corner eq "SS" ? "max" : "min"}]
read_libraries
read_db $::env(PORT_ODB)
read_parasitics $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sifaka_dir.$mode.sdc

# The uncertainty is the same on both levels, so it is left out of every figure below.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [expr {[sta::Clock_period [sta::find_clock clk]] * 1e12}]

set handle [open $::env(PORT_FRAME)]
set frame [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^(input|output)_(min|max) ([-\d.]+)$} $line -> direction bound value]} {
    dict set frame ${direction}_$bound $value
  }
}
close $handle
if {[dict size $frame] != 4} {
  error "port_paths: $::env(PORT_FRAME) holds no reference latencies"
}

# port groups of the slice
set groups {
  request in {req_valid req_data*}
  "response credit" in rsp_credit
  "invalidation credit" in inv_credit
  acknowledgment in {ack_valid ack_data*}
  configuration in {cfg_valid cfg_data*}
  "slice reset" in rst_n
  "scan input" in {scan_in*}
  "request credit" out req_credit
  response out {rsp_valid rsp_data*}
  invalidation out {inv_valid inv_data*}
  "error events" out {err_*}
  status out {init_done inject_armed}
  "scan output" out {scan_out*}
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc arrival {pin transition bound} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $bound]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [picoseconds [$path arrival]]
}

# The spine's part of a slice port, counted from the slice's clock pin: at an input, the data's
# arrival at the pin against the clock at the slice's clock pin, and at an output, the time from
# the slice's clock pin that the spine's capture register needs at the pin. Each is read from
# the check against the slice's view, with the common clock path's credit.
proc spine_part {pin direction transition} {
  global side period
  if {$direction eq "in"} {
    set found [find_timing_paths -path_delay $side -${transition}_to $pin -group_path_count 1]
  } else {
    set found [find_timing_paths -path_delay $side -${transition}_through $pin -group_path_count 1]
  }
  set path_end [lindex $found 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    return ""
  }
  set slack [picoseconds [$path_end slack]]
  set margin [picoseconds [$path_end margin]]
  set end [get_full_name [[$path_end path] pin]]
  if {$direction eq "in"} {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    if {$side eq "min"} {
      return [list [expr {$slack + $margin}] $start]
    }
    return [list [expr {$period - $margin - $slack}] $start]
  }
  set clock_pin [[$pin instance] find_pin clk]
  set clock_time [arrival $clock_pin rise $side]
  set pin_time [arrival $pin $transition $side]
  if {$side eq "min"} {
    return [list [expr {$slack - ($pin_time - $clock_time)}] $end]
  }
  return [list [expr {$period - $slack - ($pin_time - $clock_time)}] $end]
}

set copies {}
foreach cell [get_cells -filter "ref_name == dir_slice"] {
  lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
set out [open $::env(PORT_OUT) w]
puts $out "run $::env(PORT_RUN)"
puts $out "database $::env(PORT_ODB), parasitics $::env(PORT_SPEF), slice view [lindex $::env(EXTRA_LIBS) 0]"
puts $out "mode $mode, corner $corner, $side side, period [format %.0f $period] ps, [llength $copies] slices"
puts $out [format "%-20s %-4s %9s %9s %5s  %s" group dir pin_ps slice_ps count "slice, pin, spine register"]
foreach {group direction patterns} $groups {
  set worst ""
  set count 0
  foreach copy $copies {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $copy/$pattern -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"] {
        foreach transition {rise fall} {
          set part [spine_part $pin $direction $transition]
          if {$part eq ""} {
            continue
          }
          incr count
          lassign $part value register
          # shortest path on the minimum side, longest on the maximum side
          if {$worst eq "" || ($side eq "min" && $value < [lindex $worst 0]) || ($side eq "max" && $value > [lindex $worst 0])} {
            set worst [list $value [get_full_name $pin] $register]
          }
        }
      }
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-20s %-4s %9s %9s %5d" [string map {" " _} $group] $direction - - 0]
    continue
  }
  lassign $worst value pin register
  # the slice counts its port delays from its reference register, not from its clock pin
  set reference [dict get $frame [expr {$direction eq "in" ? "input" : "output"}]_$side]
  set slice_value [expr {$direction eq "in" ? $value - $reference : $value + $reference}]
  puts $out [format "%-20s %-4s %9.1f %9.1f %5d  %s, %s" [string map {" " _} $group] $direction $value $slice_value $count $pin $register]
}
close $out
