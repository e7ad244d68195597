source flow/dir_slice/backend.tcl
source flow/route_violations.tcl
load_corners 12_eco.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach corner $repair_corners {
  read_parasitics $build_dir/12_eco.spef $corner
}
foreach name {eco eco.paths eco.clock} {
  file copy -force $build_dir/reports/$name.txt $build_dir/reports/${name}_first.txt
}

# hold buffers in excess
# The first round's hold repair times its buffers on estimated wires. At the request inputs,
# where the pins crowd the east edge, its buffers came out of routing about 2.7 times slower than
# estimated, so the inputs missed setup at SS with hold slack to spare at FF
# (runs/slice_input_window). On its own extraction this round takes such buffers out again, one
# at a time, while the hold through each keeps the margin at every corner without its delay.
set hold_margin 10

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

# A buffer comes out by moving its loads onto its input net. The resizer's remove_buffers refuses
# these (RSZ-0097, "is constrained"). Returns the input net, whose wires are now stale, or "" for a
# buffer that drives a port.
proc cut_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]]} {
    return ""
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# the buffer's own delay on the worst hold path through it, and that path's slack
proc hold_through {name corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]] 0]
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

set candidates {}
foreach path [find_timing_paths -path_delay max -corner SS -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set name [instance_of [get_full_name [get_property $point pin]]]
    if {[regexp {^hold[0-9]+$} $name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        dict set candidates $name 1
      }
    }
  }
}

global_route -start_incremental
set nets {}
set removed 0
set handle [open $build_dir/reports/eco_trim_buffers.txt w]
foreach name [dict keys $candidates] {
  set spare ""
  set line $name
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
  if {$spare eq "" || $spare < $hold_margin} {
    puts $handle "$line kept"
    continue
  }
  set net [cut_buffer [$block findInst $name]]
  if {$net eq ""} {
    puts $handle "$line kept, drives a port"
    continue
  }
  puts $handle "$line removed"
  dict set nets [$net getName] $net
  incr removed
}
close $handle
puts "eco trim: [dict size $candidates] hold buffers on paths that miss setup at SS, $removed taken out"

set eco_violations [lindex [route_violations $build_dir/reports/eco_drc.rpt] 0]
if {$removed > 0} {
  destroy_wires $nets
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 30}]
  eco_detailed_route $build_dir/reports/eco_drc.rpt $passes
  set eco_violations [lindex [route_violations $build_dir/reports/eco_drc.rpt] 0]

  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
} else {
  global_route -end_incremental
}

set handle [open $build_dir/reports/eco_trim.txt w]
puts $handle "candidates [dict size $candidates]"
puts $handle "removed $removed"
puts $handle "drc $eco_violations"
close $handle

save_stage 12_eco.odb
write_def $build_dir/12_eco.def
write_verilog $build_dir/12_eco.v

# extraction for the timing views and the record
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco.spef
foreach corner $repair_corners {
  read_parasitics $build_dir/12_eco.spef $corner
}
report_corners eco
report_paths eco
report_clock_arrivals eco
