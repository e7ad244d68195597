source flow/dir_slice/backend.tcl
load_corners 11_route.odb
set ::clock_tree_built 1
read_constraints $slice_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# parasitics of the routed slice
# Sign-off's own SPEF files are read when ECO_SPEF_SS and ECO_SPEF_FF name them, otherwise the
# route stage's extraction. ASAP7 has one set of extraction rules, so both corners share it.
foreach corner $repair_corners {
  set spef $build_dir/11_route.spef
  if {[info exists ::env(ECO_SPEF_$corner)]} {
    set spef $::env(ECO_SPEF_$corner)
  }
  read_parasitics $spef $corner
}
report_corners eco_before
report_paths eco_before

# routing violations left by the route stage
# Each net named in a violation of the route stage's report loses its wires below and is routed
# again from a new global route, since more passes of the route stage no longer moved them.
source flow/route_violations.tcl
lassign [route_violations $build_dir/reports/route_drc.rpt] route_violations drc_nets
puts "eco: route stage left $route_violations violations on [dict size $drc_nets] signal nets"

file delete $build_dir/reports/eco_drc.rpt
set eco_violations $route_violations
# The constraints' 10 ps hold uncertainty is the margin, and 2 ps more covers the difference
# between this extraction and sign-off's. A margin of 10 ps found 1,351 endpoints and added
# 1,624 buffers in the tenth pass.
set hold_margin 2
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene SS max]]
set hold_slack [tcl::mathfunc::min {*}[lmap corner $repair_corners {sta::time_sta_ui [sta::worst_slack_scene $corner min]}]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance misses" $setup_slack $hold_slack $electrical]

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $route_violations > 0} {
  # cells as routed
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Setup is repaired by Vt swaps only, which keep every cell's outline and pins, so no net is
  # routed again for them. A buffer that the repair adds is timed by wire load models (EST-0027),
  # which in the first run of this stage saw -3.4 ps where the routed result read -240.5 ps
  # (runs/slice_route_third.rst). Sizing up as well took 577 cells to new outlines in the tenth
  # pass, and with 1,624 hold buffers at a 10 ps margin the router had 4,450 nets to route again
  # and could not settle them within the stage (runs/signoff_tenth.rst).
  remove_fillers
  global_route -start_incremental
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin 0 -max_passes 30 -skip_last_gasp -sequence vt_swap
  puts "eco: [replace_repair_delay_cells $masters] delay cells from the setup and slew repair made buffers"
  puts "eco: [upsize_slow_clock_leaves 55.0 $build_dir/reports/eco_clock_leaves.txt] clock leaf buffers sized up"
  # hold at the ports
  # The ack_data inputs miss hold at FF and have little setup slack at SS on the same direct path
  # (port buffer, reset gate, input register): on the clock tree stage's database, ack_data[5] read
  # -29.7 ps of hold at FF and +24.8 ps of setup at SS, and a delay cell that gains 10 ps at FF
  # costs about 22 ps at SS. With the minimum input delay of 0 and the maximum of 800 ps, both
  # counted from the register at the tree's mean arrival, and 5% OCV on both clock branches, no
  # delay and no skew closes both (runs/signoff_fifth.rst); the registers' hold repair below acts
  # where setup slack allows.
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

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
  detailed_placement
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

  place_fillers
}

# extraction for the timing views and the record
save_routed 12_eco
report_corners eco

# route figure, after report_corners, which starts the file
# Without a repair round the route stage's wires stand, and so does its count.
set handle [open $build_dir/reports/eco.txt a]
puts $handle "drc $eco_violations"
close $handle
report_paths eco
report_clock_arrivals eco
