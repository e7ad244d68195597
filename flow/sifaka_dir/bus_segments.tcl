source flow/common.tcl
source flow/sifaka_dir/settings.tcl

# database and parasitics
# SEGMENTS_ODB names a database in the build folder, 6_place.odb by default. SEGMENTS_PARASITICS
# is placement, global_routing or the path of a SPEF file. A database after the clock tree is
# timed with propagated clocks, and the port delays then count from the tree's mean arrival.
set segments_odb [expr {[info exists ::env(SEGMENTS_ODB)] ? $::env(SEGMENTS_ODB) : "6_place.odb"}]
set parasitics [expr {[info exists ::env(SEGMENTS_PARASITICS)] ? $::env(SEGMENTS_PARASITICS) : "placement"}]
set clock_tree [expr {$segments_odb ni {6_place.odb 5_global_place.odb}}]
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
  error "SEGMENTS_PARASITICS: $parasitics is neither placement, global_routing nor a SPEF file"
}

load_stage $segments_odb
set ::clock_tree_built $clock_tree
read_constraints constraints/sifaka_dir.func.sdc
scan_enable_pace
set_case_analysis 0 [get_ports scan_en]
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}

# longest segment of each spine bus
# A segment runs from a register or port to a register, slice pin or port. Where it starts at a
# slice output, its delay is counted from the slice pin, so that only the spine's share is shown.
# Delays count from the launching clock pin, so a propagated tree's latency is left out.
proc spine {args} {
  set cells {}
  foreach unit $args {
    lappend cells {*}[get_cells u_spine.$unit]
  }
  return $cells
}

proc slice_pins {slices args} {
  set pins {}
  foreach slice $slices {
    foreach pattern $args {
      lappend pins {*}[get_pins -quiet u_slice_$slice/$pattern]
    }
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

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1e3}]
}

# arrivals at the slice's clock pin and its output pin on the worst path, read from the path report
proc pin_arrival {from_pins to} {
  set text [captured [list report_checks -through $from_pins -to $to -digits 1 -group_path_count 1]]
  set clock_time 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+\s+){0,3}([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(u_slice_\d+/\S+)} $line -> - delay time pin]} {
      if {[string match */clk $pin]} {
        set clock_time $time
      } else {
        return [list $time $pin $clock_time]
      }
    }
  }
  error "no slice pin on the path to [get_full_name [lindex $to 0]]"
}

# late clock arrival at the launching register, zero at a port or with ideal clocks
proc launch_latency {pin} {
  global clock_tree
  if {!$clock_tree || [$pin is_top_level_port]} {
    return 0.0
  }
  set clock_pin [[$pin instance] find_pin CLK]
  if {$clock_pin eq "NULL"} {
    error "[get_full_name $pin] has no CLK pin"
  }
  set arrivals [dict values [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise max]]
  if {![llength $arrivals]} {
    return 0.0
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# repeaters and routed length by layer on the data part of a path, the latter from the route guides
proc path_wiring {path start} {
  set block [ord::get_db_block]
  set repeaters 0
  set lengths {}
  set nets {}
  foreach pin [$path pins] {
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set master [[[$pin instance] liberty_cell] name]
      if {[regexp {^(BUF|INV|HB)} $master] && $pin ne $start} {
        incr repeaters
      }
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets [get_full_name $net] 1
    }
    if {$pin eq $start} {
      break
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
    }
  }
  set layers {}
  foreach layer [lsort [dict keys $lengths]] {
    if {[dict get $lengths $layer] >= 10} {
      lappend layers "$layer [dict get $lengths $layer]"
    }
  }
  return [list $repeaters [join $layers ", "]]
}

file mkdir $build_dir/reports
set handle [open $build_dir/reports/bus_segments.txt w]
puts $handle "database $segments_odb, parasitics $parasitics, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $handle [format "wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set path_report $build_dir/reports/bus_segments.paths.txt
file delete $path_report
puts $handle [format "%-48s %8s %8s %8s %8s %9s  %s" segment um ps slice slack repeaters "layers (um of guides); from, to"]
proc segment {name args} {
  global handle path_report
  set through {}
  if {[dict exists $args -through]} {
    set through [dict get $args -through]
  }
  set path_end [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path_end eq ""} {
    error "no path for $name"
  }

  # a path report frees the path ends found before it, so these are read first
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path pin]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  lassign [path_wiring $path $start] repeaters layers

  # the slice's part: clock pin to output pin, or setup at an input pin
  set slice_part "-"
  if {[llength $through]} {
    lassign [pin_arrival $through [dict get $args -to]] pin_time start_name clock_time
    set start [get_pins $start_name]
    set arrival [expr {$arrival - $pin_time}]
    set slice_part [format %.1f [expr {$pin_time - $clock_time}]]
  } else {
    set arrival [expr {$arrival - [launch_latency $start] * 1e12}]
    if {[string match u_slice_* $end_name]} {
      set slice_part [format %.1f [expr {[$path_end margin] * 1e12}]]
    }
  }
  set length [distance $start $end]
  report_checks {*}$args -group_path_count 1 -digits 1 -fields {fanout cap slew} >> $path_report
  puts $handle [format "%-48s %8.1f %8.1f %8s %8.1f %9d  %s; %s, %s" $name $length $arrival $slice_part $slack $repeaters $layers \
    $start_name $end_name]
}

# request input
segment "request input, pins to the south end" -from [get_ports {req_valid req_data*}] -to [spine u_request.*]
segment "request input, req_valid to the places' gates" -from [get_ports req_valid] \
  -to [spine u_request.u_head_gate.* u_request.u_spare_gate.*]
segment "request ready, south end to req_ready" -from [spine u_request.*] -to [get_ports req_ready]

# request fan-out
segment "request, south end to rows 0 and 1" -from [spine u_request.*] -to [slice_pins {0 1 2 3} req_valid req_data*]
segment "request valid, south end to rows 0 and 1" -from [spine u_request.*] -to [slice_pins {0 1 2 3} req_valid]
segment "request, south end to mid" -from [spine u_request.*] \
  -to [spine u_mid.request_data_out* u_mid.request_head_q* u_mid.request_open_q*]
segment "request, mid to rows 2 and 3" -from [spine u_mid.*] -to [slice_pins {4 5 6 7} req_valid req_data*]
segment "request valid, mid to rows 2 and 3" -from [spine u_mid.*] -to [slice_pins {4 5 6 7} req_valid]
segment "request credit, rows 0 and 1 to south end" -through [slice_pins {0 1 2 3} req_credit] -to [spine u_request.*]
segment "request credit, rows 2 and 3 to mid" -through [slice_pins {4 5 6 7} req_credit] -to [spine u_mid.*]
segment "request credit, mid to south end" -from [spine u_mid.request_credit_out*] -to [spine u_request.*]

# response merge
segment "response, rows 0 and 1 to the queues" -through [slice_pins {0 1 2 3} rsp_valid rsp_data*] -to [spine u_response.*]
segment "response, rows 2 and 3 to mid" -through [slice_pins {4 5 6 7} rsp_valid rsp_data*] -to [spine u_mid.*]
segment "response, mid to the queues" -from [spine u_mid.g_bus*response_data_q* u_mid.response_valid_out*] -to [spine u_response.*]
segment "response credit, south end to rows 0 and 1" -from [spine u_response.*] -to [slice_pins {0 1 2 3} rsp_credit]
segment "response credit, south end to mid" -from [spine u_response.*] -to [spine u_mid.response_credit_out*]
segment "response credit, mid to rows 2 and 3" -from [spine u_mid.*] -to [slice_pins {4 5 6 7} rsp_credit]

# invalidation merge
segment "invalidation, rows 2 and 3 to the queues" -through [slice_pins {4 5 6 7} inv_valid inv_data*] -to [spine u_invalidation.*]
segment "invalidation, rows 0 and 1 to mid" -through [slice_pins {0 1 2 3} inv_valid inv_data*] -to [spine u_mid.*]
segment "invalidation, mid to the queues" -from [spine u_mid.g_bus*invalidation_data_q* u_mid.invalidation_valid_out*] -to [spine u_invalidation.*]
segment "invalidation credit, north end to rows 2 and 3" -from [spine u_invalidation.*] -to [slice_pins {4 5 6 7} inv_credit]
segment "invalidation credit, north end to mid" -from [spine u_invalidation.*] -to [spine u_mid.invalidation_credit_out*]
segment "invalidation credit, mid to rows 0 and 1" -from [spine u_mid.*] -to [slice_pins {0 1 2 3} inv_credit]

# acknowledgment fan-in
segment "acknowledgment, north end to rows 2 and 3" -from [spine u_ack.*] -to [slice_pins {4 5 6 7} ack_valid ack_data*]
segment "acknowledgment, north end to mid" -from [spine u_ack.*] -to [spine u_mid.ack_data_out* u_mid.ack_valid_out*]
segment "acknowledgment, mid to rows 0 and 1" -from [spine u_mid.*] -to [slice_pins {0 1 2 3} ack_valid ack_data*]

# configuration
segment "configuration, south end to rows 0 and 1" -from [spine config_*] -to [slice_pins {0 1 2 3} cfg_valid cfg_data*]
segment "configuration, south end to mid" -from [spine config_*] -to [spine u_mid.config_*]
segment "configuration, mid to rows 2 and 3" -from [spine u_mid.config_*] -to [slice_pins {4 5 6 7} cfg_valid cfg_data*]

# error events and status
segment "error events, slices to mid" -through [slice_pins {0 1 2 3 4 5 6 7} err_*] -to [spine u_mid.*]
segment "status, slices to mid" -through [slice_pins {0 1 2 3 4 5 6 7} init_done inject_armed] -to [spine u_mid.*]
segment "error events, mid to the counters" -from [spine u_mid.*] -to [spine u_errors.*]

# resets
segment "rst_n to the synchronizer" -from [get_ports rst_n] -to [spine u_reset_sync.*]
segment "core reset, synchronizer to mid" -from [spine u_reset_sync.*] -to [spine u_mid.reset_chain_out*]
segment "core reset, mid to north end" -from [spine u_mid.reset_chain_out*] -to [spine north_reset_n*]
segment "core reset, south end to req_ready and rsp_valid" -from [spine reset_south_q*] -to [get_ports {req_ready rsp_valid}]
segment "core reset, north end to ack_ready and inv_valid" -from [spine north_reset_n*] -to [get_ports {ack_ready inv_valid}]
segment "slice reset, south end to rows 0 and 1" -from [spine slice_reset_near_q*] -to [slice_pins {0 1 2 3} rst_n]
segment "slice reset, mid to rows 2 and 3" -from [spine u_mid.slice_reset_n_out*] -to [slice_pins {4 5 6 7} rst_n]
close $handle
