source flow/dir_slice/backend.tcl
source flow/route_violations.tcl

# listing only
# ECO_TRIM_LIST=1 stops ahead of the router and writes only the eco_trim_list reports, so that the
# round's choices can be read on any copy of the slice. ECO_TRIM_ODB then may name another stage's
# database (10_cts.odb, 11_global_route.odb), which is timed on wires estimated from placement.
set listing [expr {[info exists ::env(ECO_TRIM_LIST)] && $::env(ECO_TRIM_LIST) eq "1"}]
set odb 12_eco.odb
if {[info exists ::env(ECO_TRIM_ODB)]} {
  if {!$listing} {
    error "eco trim: ECO_TRIM_ODB is for a listing only, the round itself reads 12_eco.odb"
  }
  set odb $::env(ECO_TRIM_ODB)
}
set report_stem [expr {$listing ? "eco_trim_list" : "eco_trim"}]

load_corners $odb
set ::clock_tree_built 1
read_constraints $slice_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set estimated [expr {$odb ne "12_eco.odb"}]
if {$estimated} {
  set wires "estimated from placement"
  estimate_parasitics -placement
} else {
  # read_parasitics lets a missing file through (its error carries no STA code)
  if {![file exists $build_dir/12_eco.spef]} {
    error "eco trim: no $build_dir/12_eco.spef"
  }
  set wires "extracted, 12_eco.spef"
  foreach corner $repair_corners {
    read_parasitics $build_dir/12_eco.spef $corner
  }
}

proc worst_slacks {} {
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene SS max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd SS max]] \
    [sta::time_sta_ui [sta::worst_slack_scene FF min]] \
    [sta::time_sta_ui [sta::worst_slack_scene SS min]]]
}

proc endpoint_slack {pin corner delay} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# the worst hold path through a buffer at one corner: its slack and the buffer's own delay on it
proc hold_through {name corner} {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -through [get_pins $name/Y]] 0]
  if {$path eq ""} {
    return ""
  }
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return ""
  }
  return [list [get_property $path slack] [expr {$output - $input}]]
}

# A buffer comes out by moving its loads onto its input net, because the resizer's remove_buffers
# refuses hold buffers (RSZ-0097, "is constrained"). Every step is checked in the database and in
# the timer. Returns the input net, whose wires no longer reach the loads.
proc cut_buffer {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set output_name [$output getName]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output

  if {[$block findInst $name] ne "NULL" || [llength [get_cells -quiet $name]]} {
    error "eco trim: $name is still in the netlist"
  }
  if {[$block findNet $output_name] ne "NULL"} {
    error "eco trim: net $output_name of $name is still in the netlist"
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $input} {
      error "eco trim: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$input getName] after $name came out"
    }
  }
  return $input
}

# Whether a buffer can come out: connected on both sides, to signal nets, and with no port on
# either net, since sign-off wants a buffer of its own at every port that switches.
proc cut_refusal {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    return "unconnected"
  }
  if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} {
    return "not on signal nets"
  }
  if {[llength [$input getBTerms]]} {
    return "fed by a port"
  }
  if {[llength [$output getBTerms]]} {
    return "drives a port"
  }
  if {[$inst isDoNotTouch] || [$input isDoNotTouch] || [$output isDoNotTouch]} {
    return "dont_touch"
  }
  return ""
}

# hold buffers on paths that miss setup at SS
# The first round's hold repair times its buffers on estimated wires. At the request inputs, where
# the pins crowd the east edge, its buffers came out of routing about 2.7 times slower than
# estimated, so the inputs missed setup at SS with hold slack to spare at FF (runs/slice_input_window).
# On the stage's own extraction this round takes such buffers out again, one at a time, while the
# hold through each keeps the margin at both corners without the buffer's delay.
set hold_margin 10
set before [worst_slacks]

# Each search of the timer frees the paths of the one before, so the failing paths are read out
# in full before the hold at each endpoint is looked up.
set failing {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port]} {
      lappend names [get_full_name [$pin instance]]
    }
  }
  lappend failing [list [get_property $path endpoint] [get_property $path slack] [lsort -unique $names]]
}
set candidates {}
set endpoints {}
set buffer_endpoints {}
foreach entry $failing {
  lassign $entry endpoint slack names
  set endpoint_name [get_full_name $endpoint]
  foreach name $names {
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set candidates $name 1
    if {![dict exists $endpoints $endpoint_name]} {
      dict set endpoints $endpoint_name [list $endpoint $slack [endpoint_slack $endpoint FF min]]
    }
    dict lappend buffer_endpoints $name $endpoint_name
  }
}

set nets {}
set trimmed {}
set removed 0
set handle [open $build_dir/reports/${report_stem}_buffers.txt w]
foreach name [dict keys $candidates] {
  set inst [$block findInst $name]
  set line "$name [[$inst getMaster] getName]"
  set spare ""
  foreach corner $repair_corners {
    set hold [hold_through $name $corner]
    if {$hold eq ""} {
      set spare ""
      break
    }
    lassign $hold slack delay
    append line [format " %s hold %.1f delay %.1f" $corner $slack $delay]
    set left [expr {$slack - $delay}]
    if {$spare eq "" || $left < $spare} {
      set spare $left
    }
  }
  if {$spare eq ""} {
    puts $handle "$line kept, no hold path"
    continue
  }
  if {$spare < $hold_margin} {
    puts $handle "$line kept"
    continue
  }
  set refusal [cut_refusal $inst]
  if {$refusal ne ""} {
    puts $handle "$line kept, $refusal"
    continue
  }

  # The router follows the netlist from the first cut on. In a chain of buffers cut from its far
  # end a merged net merges again, and its entry goes with it.
  if {!$listing && $removed == 0} {
    global_route -start_incremental
  }
  dict unset nets [[[$inst findITerm Y] getNet] getName]
  set net [cut_buffer $inst]
  dict set nets [$net getName] $net
  puts $handle "$line removed"
  incr removed
  foreach endpoint_name [dict get $buffer_endpoints $name] {
    dict set trimmed $endpoint_name 1
  }
}
close $handle
puts "eco trim: [dict size $candidates] hold buffers on paths that miss setup at SS, $removed taken out, [dict size $nets] nets merged"

# each merged net keeps one driver
dict for {net_name net} $nets {
  set drivers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco trim: net $net_name has $drivers drivers"
  }
}

# Without a cut the first round's database, netlist and extraction stand.
if {$listing} {
  if {$estimated} {
    estimate_parasitics -placement
  } else {
    # The merged nets lose their extracted wires, which reads their hold low and setup high.
    set wires "$wires, merged nets without wires"
  }
} elseif {$removed > 0} {
  # route figure before, the ECO router's or, where the first round did not route, the route stage's
  set drc_report $build_dir/reports/eco_drc.rpt
  if {![file exists $drc_report]} {
    set drc_report $build_dir/reports/route_drc.rpt
  }
  set drc_before [lindex [route_violations $drc_report] 0]

  # only the merged nets are routed again
  destroy_wires $nets
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 30}]
  eco_detailed_route $build_dir/reports/eco_drc.rpt $passes
  set drc_after [lindex [route_violations $build_dir/reports/eco_drc.rpt] 0]
  dict for {net_name net} $nets {
    if {[$net getWire] eq "NULL"} {
      error "eco trim: net $net_name has no wires after detailed route"
    }
  }

  place_fillers

  # extraction for the timing views and the record
  save_routed 12_eco
  set wires "extracted after routing, 12_eco.spef"
}

# trim report
# Slack of every endpoint that lost a buffer, before the round and after it, in ps.
set after [worst_slacks]
set handle [open $build_dir/reports/$report_stem.txt w]
puts $handle "database $odb"
puts $handle "wires $wires"
puts $handle "candidates [dict size $candidates]"
puts $handle "removed $removed"
puts $handle "nets [dict size $nets]"
if {[info exists drc_after]} {
  puts $handle "drc $drc_before before, $drc_after after"
}
foreach label {setup_SS_ps tns_SS_ps hold_FF_ps hold_SS_ps} first $before last $after {
  puts $handle [format "%s before %.1f after %.1f" $label $first $last]
}
puts $handle [format "%-50s %10s %10s %10s %10s" endpoint setup_SS setup_SS hold_FF hold_FF]
puts $handle [format "%-50s %10s %10s %10s %10s" "" before after before after]
foreach endpoint_name [dict keys $trimmed] {
  lassign [dict get $endpoints $endpoint_name] endpoint setup hold
  set values [list $setup [endpoint_slack $endpoint SS max] $hold [endpoint_slack $endpoint FF min]]
  puts $handle [format "%-50s %10s %10s %10s %10s" $endpoint_name {*}[lmap value $values {
    expr {$value eq "" ? "-" : [format %.1f $value]}}]]
}
close $handle
puts "eco trim: [format {setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps} \
  [lindex $before 0] [lindex $after 0] [lindex $before 2] [lindex $after 2]]"

if {!$listing && $removed > 0} {
  report_corners eco
  set handle [open $build_dir/reports/eco.txt a]
  puts $handle "drc $drc_after"
  close $handle
  report_paths eco
  report_clock_arrivals eco
}
