source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 6_place.odb
read_constraints constraints/sifaka_dir.func.sdc
scan_enable_pace
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# longest segment of each spine bus
# A segment runs from a register or port to a register, slice pin or port. Where it starts at a
# slice output, its delay is counted from the slice pin, so that only the spine's share is shown.
proc spine {unit} {
  return [get_cells u_spine.$unit.*]
}

proc slice_pins {slices pattern} {
  set pins {}
  foreach slice $slices {
    lappend pins {*}[get_pins -quiet u_slice_$slice/$pattern]
  }
  return $pins
}

proc location {pin} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc distance {path_end} {
  set pins [[$path_end path] pins]
  set points {}
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    lappend points [location $pin]
  }
  lassign $points end start
  return [expr {(abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])) / 1e3}]
}

# arrival at the slice pin on the worst path, read from the path report
proc pin_arrival {from_pins to} {
  set text [captured [list report_checks -through $from_pins -to $to -digits 1 -group_path_count 1]]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+\s+){0,3}([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+u_slice_\d+/(\S+)} $line -> - delay time pin]
        && $pin ne "clk"} {
      return $time
    }
  }
  error "no slice pin on the path to [get_full_name [lindex $to 0]]"
}

set handle [open $build_dir/reports/bus_segments.txt w]
puts $handle [format "%-48s %8s %8s %8s" segment "um" "ps" "slack"]
proc segment {name args} {
  global handle
  set through {}
  if {[dict exists $args -through]} {
    set through [dict get $args -through]
  }
  set path_end [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no path for $name"
  }
  # a path report frees the path ends found before it, so these are read first
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  set length [distance $path_end]
  if {[llength $through]} {
    set arrival [expr {$arrival - [pin_arrival $through [dict get $args -to]]}]
  }
  puts $handle [format "%-48s %8.1f %8.1f %8.1f" $name $length $arrival $slack]
}

segment "request, south end to rows 0 and 1" -from [spine u_request] -to [slice_pins {0 1 2 3} req_*]
segment "request, south end to mid" -from [spine u_request] -to [spine u_mid]
segment "request, mid to rows 2 and 3" -from [spine u_mid] -to [slice_pins {4 5 6 7} req_*]
segment "request credit, rows 0 and 1 to south end" -through [slice_pins {0 1 2 3} req_credit] -to [spine u_request]
segment "request credit, rows 2 and 3 to mid" -through [slice_pins {4 5 6 7} req_credit] -to [spine u_mid]
segment "request credit, mid to south end" -from [spine u_mid] -to [spine u_request]
segment "response, rows 0 and 1 to the queues" -through [slice_pins {0 1 2 3} rsp_*] -to [spine u_response]
segment "response, rows 2 and 3 to mid" -through [slice_pins {4 5 6 7} rsp_*] -to [spine u_mid]
segment "response, mid to the queues" -from [spine u_mid] -to [spine u_response]
segment "response credit, south end to rows 0 and 1" -from [spine u_response] -to [slice_pins {0 1 2 3} rsp_credit]
segment "response credit, mid to rows 2 and 3" -from [spine u_mid] -to [slice_pins {4 5 6 7} rsp_credit]
segment "invalidation, rows 2 and 3 to the queues" -through [slice_pins {4 5 6 7} inv_*] -to [spine u_invalidation]
segment "invalidation, rows 0 and 1 to mid" -through [slice_pins {0 1 2 3} inv_*] -to [spine u_mid]
segment "invalidation, mid to the queues" -from [spine u_mid] -to [spine u_invalidation]
segment "invalidation credit, north end to rows 2 and 3" -from [spine u_invalidation] -to [slice_pins {4 5 6 7} inv_credit]
segment "invalidation credit, mid to rows 0 and 1" -from [spine u_mid] -to [slice_pins {0 1 2 3} inv_credit]
segment "acknowledgment, north end to rows 2 and 3" -from [spine u_ack] -to [slice_pins {4 5 6 7} ack_*]
segment "acknowledgment, north end to mid" -from [spine u_ack] -to [spine u_mid]
segment "acknowledgment, mid to rows 0 and 1" -from [spine u_mid] -to [slice_pins {0 1 2 3} ack_*]
segment "error events, slices to mid" -through [slice_pins {0 1 2 3 4 5 6 7} err_*] -to [spine u_mid]
segment "error events, mid to the counters" -from [spine u_mid] -to [spine u_errors]
segment "core reset, south synchronizer to mid" -from [spine u_reset_sync] -to [spine u_mid]
segment "rst_n to req_ready and rsp_valid" -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid}]
segment "rst_n to ack_ready and inv_valid" -from [get_ports rst_n] -to [get_ports {ack_ready inv_valid}]
close $handle
