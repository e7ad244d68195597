source flow/sifaka_dir/backend.tcl
load_corners 8_route.odb
set ::clock_tree_built 1
read_top_constraints
set block [ord::get_db_block]

# parasitics of the routed top
# Sign-off's own SPEF files are read when ECO_SPEF_SS and ECO_SPEF_FF name them, otherwise the
# route stage's extraction. ASAP7 has one set of extraction rules, so both corners share it.
# A net that the repair adds is timed by wire load models (EST-0027), and a placement estimate
# ahead of read_spef stops insert_buffer with EST-0104 under the incremental global route below,
# so setup is repaired without new buffers.
foreach corner $repair_corners {
  set spef $build_dir/8_route.spef
  if {[info exists ::env(ECO_SPEF_$corner)]} {
    set spef $::env(ECO_SPEF_$corner)
  }
  read_parasitics $spef $corner
}
report_corners eco_before
report_paths eco_before

# the slices' trunk against the spine, on the extracted wires
# The tree stage balanced the trunk on estimated wires, and this stage measures it again on the
# extracted ones. Delay buffers go at the trunk's head while the slices are early by more than
# half a buffer, or at the spine's root pins while they are late, as in the tree stage, and the
# repair below then sees the result.
# The error is the mean of those at SS and FF, because the slices' insertion delay and the spine's
# tree scale differently between the corners: balanced at SS alone, the slices stood 23 ps later
# at FF than at SS, and flat timing's FF hold into the slices took it.
proc trunk_error {} {
  set errors {}
  foreach corner {SS FF} {
    set arrivals [lmap inst [slice_instances] {slice_clock_arrival $inst $corner}]
    set slice_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend errors [expr {$slice_mean + [slice_insertion $corner] - [mean_register_arrival $corner]}]
  }
  return [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
}
set trunk_head [$block findInst slice_trunk_1]
if {$trunk_head eq "NULL"} {
  error "eco: no slice_trunk_1 at the trunk's head"
}
set spine_roots {}
set input_buffer [$block findInst clock_input]
if {$input_buffer eq "NULL"} {
  error "eco: no clock_input buffer at the spine's root"
}
foreach iterm [[[$input_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_roots $iterm
  }
}
# Incremental global routing starts ahead of any change: a net that the trunk's delay buffers make
# before it has no segments there, and repair_timing then stopped with GRT-0703.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M6-M7
remove_fillers
global_route -start_incremental

# cells as routed, before the trunk's delay buffers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set trunk_handle [open $build_dir/reports/eco_trunk.txt w]
set error [trunk_error]
puts $trunk_handle [format "before: slices %+.1f ps from the spine's mean, mean of SS and FF" [expr {$error * 1e12}]]
flush $trunk_handle
set step 16e-12
set added 0
for {set round 1} {abs($error) > $step / 2 && $round <= 4} {incr round} {
  set load_iterms [expr {$error > 0 ? $spine_roots : [list [$trunk_head findITerm A]]}]
  set count [expr {max(1, int(round(abs($error) / $step)))}]
  set box [[lindex $load_iterms 0] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set net [[lindex $load_iterms 0] getNet]
    unset_dont_touch [get_nets [$net getName]]
    foreach iterm $load_iterms {
      unset_dont_touch [get_cells [string map {\\ ""} [[$iterm getInst] getName]]]
    }
    set loads [lmap iterm $load_iterms {get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
    incr added
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] -buffer_name eco_clock_delay_$added
    [[lindex $load_iterms 0] getNet] setSigType CLOCK
  }
  set previous $error
  set error [trunk_error]
  set step [expr {max(abs($previous - $error) / $count, 5e-12)}]
  puts $trunk_handle [format "round %d: %d delay buffers, %.1f ps each, slices now %+.1f ps from the spine's mean" \
    $round $count [expr {$step * 1e12}] [expr {$error * 1e12}]]
}
close $trunk_handle
puts [format "eco: %d trunk delay buffers, slices %+.1f ps from the spine's mean" $added [expr {$error * 1e12}]]

# early port registers
# Routing moved some register leaves after the tree stage's balance: one leaf's port register
# (u_spine.u_response.skid_valid_q) stood 55 ps before the registers' mean at SS. A port register
# more than port_early before the mean at SS or FF on the extracted wires gets delay buffers at its
# clock pin, one at a time while the mean of its two errors asks for more than half a buffer. A
# late one cannot be mended here and is only reported.
set port_early 30e-12
set port_handle [open $build_dir/reports/eco_port_clock.txt w]
set port_pins {}
set port_names [port_registers]
dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {[dict exists $port_names [get_full_name [$pin instance]]]} {
    lappend port_pins [get_full_name $pin]
  }
}
set port_means [lmap corner {SS FF} {mean_register_arrival $corner}]
proc port_errors {pin_name} {
  global port_means
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [lmap corner {SS FF} mean $port_means {expr {[dict get $arrivals clk $corner] - $mean}}]
}
set port_delays 0
foreach pin_name $port_pins {
  lassign [port_errors $pin_name] slow fast
  if {max($slow, $fast) > $port_early} {
    puts $port_handle [format "%s late: %+.1f ps at SS, %+.1f ps at FF" $pin_name [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
  }
  if {min($slow, $fast) > -$port_early} {
    continue
  }
  set before [format "%+.1f ps at SS, %+.1f ps at FF" [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
  set step 12e-12
  set count 0
  while {($slow + $fast) / 2 < -$step / 2 && $count < 4} {
    set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
    incr port_delays
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin_name] \
      -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
      -buffer_name eco_port_delay_$port_delays -net_name eco_port_delay_$port_delays
    [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] setSigType CLOCK
    set previous [expr {($slow + $fast) / 2}]
    lassign [port_errors $pin_name] slow fast
    set step [expr {max(($slow + $fast) / 2 - $previous, 5e-12)}]
  }
  puts $port_handle [format "%s early: %s, %d delay buffers, now %+.1f ps at SS, %+.1f ps at FF" $pin_name $before \
    $count [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
}
close $port_handle
puts "eco: $port_delays delay buffers at early port registers"
incr added $port_delays

# routing violations left by the route stage
# Each net named in a violation of the route stage's report loses its wires below and is routed
# again from a new global route.
source flow/route_violations.tcl
lassign [route_violations $build_dir/reports/route_drc.rpt] route_violations drc_nets
puts "eco: route stage left $route_violations violations on [dict size $drc_nets] signal nets"
file delete $build_dir/reports/eco_drc.rpt $build_dir/reports/eco.txt
set eco_figures {}
set eco_violations $route_violations

# slew repair by sizing
# These procedures stand here and not with the stages' shared ones, so that the stages before this one
# keep their inputs.

# pins over a slew bar
# The timer's report of slew checks is read with the bar set on the design, and the bar is then
# lifted above every Liberty limit again (320 ps), so that the limits stand as before. Returns
# pairs of pin name and slew in ps. A line of the report that read_slew_report cannot read stops
# the stage.
proc slew_pins_over {bar_ps} {
  set_max_transition $bar_ps [current_design]
  set text [captured {report_check_types -max_slew -violators}]
  set_max_transition 1e6 [current_design]
  return [read_slew_report $text]
}

proc read_slew_report {text} {
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> pin slew]} {
      lappend pins $pin $slew
      continue
    }
    error "slew check: unread line '$line'"
  }
  return $pins
}

# family, strength and Vt of an ASAP7 cell name FAMILYxSTRENGTH[f]_ASAP7_75t_VT, where a p in the
# strength is a decimal point and f counts a hundredth more; an empty list for other names
proc cell_strength {name} {
  if {![regexp {^(.+?)x(\d+)(?:p(\d+))?(f?)_ASAP7_75t_([A-Z]+)$} $name -> family whole fraction fast vt]} {
    return {}
  }
  return [list $family [expr {$whole + ($fraction eq "" ? 0 : "0.$fraction") + ($fast eq "f" ? 0.01 : 0)}] $vt]
}

# the next stronger cell of a cell's own family and Vt that the flow may use, or ""
proc stronger_cell {master_name} {
  set own [cell_strength $master_name]
  if {![llength $own]} {
    return ""
  }
  lassign $own family own_strength vt
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    lassign [cell_strength $name] other strength
    if {$other ne $family || $strength <= $own_strength || ($best ne "" && $strength >= $best_strength)} {
      continue
    }
    set usable 1
    foreach pattern [env_list FLOW_DONT_USE] {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

# drivers of nets near the slew limit, sized up
# repair_design at a 10% margin leaves some drivers of the routed top between its bar and the
# limit, or over it: the mid station's inverters that drive the north slices' request bits, each
# with about 190 um of wire to four slice pins, are such drivers. The wires that the ECO stage routes
# again then add coupling to the nets that it keeps, and with it slew. For up to `rounds` rounds,
# each standard cell that drives a net with a pin over bar_ps at a loaded corner takes the next
# stronger cell of its family and Vt. The slices' pins are left out, since their views set no slew
# limit and sign-off reads none there. A driver that is kept as routed, a slice, a port or a cell
# without a stronger one is written to the report and left. Returns the sized instances' names.
proc size_slew_drivers {bar_ps rounds report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle "drivers of nets with a pin over $bar_ps ps, sized up one step a round"
  set sized {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    foreach {pin_name slew} [slew_pins_over $bar_ps] {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set net [$iterm getNet]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        puts $handle "round $round: $pin_name $slew ps, net [$net getName] has no cell driver (a port)"
      } elseif {[[$driver getMaster] isBlock]} {
        puts $handle "round $round: $pin_name $slew ps, driven by the slice [$driver getName]"
      } elseif {[$driver isDoNotTouch] || [$net isDoNotTouch]} {
        puts $handle "round $round: $pin_name $slew ps, driver [$driver getName] kept as routed"
      } elseif {![dict exists $drivers [$driver getName]] || [dict get $drivers [$driver getName]] < $slew} {
        dict set drivers [$driver getName] $slew
      }
    }
    if {![dict size $drivers]} {
      break
    }
    dict for {name slew} $drivers {
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      set to [stronger_cell $from]
      if {$to eq ""} {
        puts $handle "round $round: $name $from, $slew ps, no stronger cell"
        continue
      }
      replace_cell [get_cells [string map {\\ ""} $name]] [lindex [get_lib_cells */$to] 0]
      puts $handle "round $round: $name $from -> $to, $slew ps"
      if {$name ni $sized} {
        lappend sized $name
      }
    }
  }
  set left [expr {[llength [slew_pins_over $bar_ps]] / 2}]
  puts $handle "after [llength $sized] sized: $left pins over $bar_ps ps, the slices' pins among them"
  close $handle
  return $sized
}

set hold_margin 10
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene SS max]]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $repair_corners {sta::time_sta_ui [sta::worst_slack_scene $corner min]}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" $setup_slack $hold_slack $electrical]

# drivers are sized up to a slew bar 20% under the Liberty limit of 320 ps on the route stage's
# extraction, since the nets that this stage routes again add coupling to those it keeps: a kept
# net's slew rose by 18% (303 to 356 ps) over this stage in a trial on the routed top of 5b9ded6
# with the slice's clock tree views
set slew_bar_ps 256
set slew_near [expr {[llength [slew_pins_over $slew_bar_ps]] / 2}]
puts "eco: $slew_near pins over $slew_bar_ps ps of slew"

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $slew_near > 0 || $route_violations > 0 || $added > 0} {
  # port nets keep their wires
  # Rerouted from a pin on the die's edge, the west pins' nets stopped this stage's detailed route
  # with DRT-0206 (checkConnectivity) after the slew repair had put buffers on four of them, so no
  # repair touches a net that has a port, nor a cell on one.
  set port_nets 0
  set port_cells 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $net setDoNotTouch 1
    incr port_nets
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        [$iterm getInst] setDoNotTouch 1
        incr port_cells
      }
    }
  }
  puts "eco: $port_nets port nets and $port_cells cells on them kept as routed"

  # setup by sizing and Vt swaps only, which keep the extracted wires of every net valid
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  set slew_sized [size_slew_drivers $slew_bar_ps 3 $build_dir/reports/eco_slew_drivers.txt]
  puts "eco: [llength $slew_sized] drivers sized up for slew"
  repair_timing -setup -setup_margin 0 -max_passes 30 -skip_last_gasp -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
  puts "eco: [replace_repair_delay_cells $masters] delay cells from the setup and slew repair made buffers"
  repair_hold -hold_margin $hold_margin -max_buffer_percent 10
  puts "eco: [move_delay_cells_to_loads $masters] hold delay cells moved beside their loads"

  # only new and resized cells move
  # A Vt swap keeps the cell's outline and pins, so its cell stays and its nets keep their wires.
  set touched {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $masters $name] && [same_footprint [dict get $masters $name] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr swapped
      }
    } else {
      lappend touched $inst
    }
  }
  detailed_placement -max_displacement {200 20}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # The router keeps the wires of every net it is not told about, so the nets whose pins were
  # added, resized or moved lose theirs.
  set nets [dict merge $drc_nets [signal_nets $touched]]
  destroy_wires $nets
  # A signal that the route stage left touching a supply net can be a pin behind a strap's via
  # stack: the vias at such a mark go, and the strap keeps its vias at the other rails.
  puts "eco: [remove_supply_vias_at_marks 0.2] supply vias removed at [llength $::route_supply_marks] marks"
  puts "eco: [llength $touched] cells added or resized, $swapped Vt swaps kept in place, [dict size $nets] nets rerouted (with [dict size $drc_nets] from violations)"
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  # ECO_PASSES bounds the router where the route stage left violations that it cannot clear
  set passes [expr {[info exists ::env(ECO_PASSES)] ? $::env(ECO_PASSES) : 30}]
  eco_detailed_route $build_dir/reports/eco_drc.rpt $passes
  set eco_violations [lindex [route_violations $build_dir/reports/eco_drc.rpt] 0]

  filler_placement [fillers]
  check_placement -verbose
  global_connect
  set eco_figures [list "cells [llength $touched]" "nets [dict size $nets]" "slew_sized [llength $slew_sized]"]
} else {
  global_route -end_incremental
  filler_placement [fillers]
  check_placement -verbose
  global_connect
}

save_stage 9_eco.odb
write_def $build_dir/9_eco.def
write_verilog $build_dir/9_eco.v

# supply patches, read before the extraction drops them, counted in the stage's figures
set supply_patches [check_supply_fill $build_dir/reports/eco_supply_fill.txt]

# extraction for the timing views and the record
# extract_parasitics drops the router's patches in the database, so it runs after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco.spef
foreach corner $repair_corners {
  read_parasitics $build_dir/9_eco.spef $corner
}
report_corners eco

# route figures, after report_corners, which starts the file
# Without a repair round the route stage's wires stand, and so does its count.
set handle [open $build_dir/reports/eco.txt a]
foreach line $eco_figures {
  puts $handle $line
}
puts $handle "drc $eco_violations"
# pins over the limit on this stage's own extraction, which sign-off's extraction follows closely
puts $handle "slew_misses [sta::max_slew_violation_count]"
puts $handle "supply_patches $supply_patches"
close $handle
report_paths eco
report_clock_arrivals eco
