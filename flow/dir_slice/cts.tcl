source flow/dir_slice/backend.tcl
load_corners 9_detail_place.odb
read_constraints $slice_sdc
set block [ord::get_db_block]

# sram clocks off the tree
# The tree builder would put the eight macros on a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off here and hung on the register tree after it is built.
set sram_clock_nets {}
foreach inst [sram_instances] {
  set iterm [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}

# register tree
clock_wires_on_m5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins below a net, through the tree's buffers, and through clock gates when asked
proc sinks_below {net {through_gates 0}} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # the tree's dummy loads drive nothing
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend open [[$inst findITerm Y] getNet]
        }
      } elseif {$through_gates && [string match ICG* $master]} {
        if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend open [[$inst findITerm GCLK] getNet]
        }
      } else {
        lappend found "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# live loads of a net: cells other than buffers, and buffers that drive something
proc live_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# clock gates onto the register tree
# The tree builder files the 55 clock gates with the macros (CTS-0011) and builds them a tree of
# their own that meets the register tree only at clk, so a path between a free and a gated
# register has no common clock path to credit, and the worst path lost 52 ps to derate there.
# Each leaf of that tree, the buffer that drives a few gates, moves to the net of the register
# tree whose arrival, plus the measured delay from that net to the buffer, comes nearest the free
# registers' mean less the buffer's own delay to its registers. Wire length and the leaves
# already on a net are the tie-breaks, and each leaf hangs through a buffer of its own beside the
# net's driver, since a first trial that hung the 55 gates themselves loaded the trunk with their
# wires and slowed every register by 34 ps. The delays are measured again after each round, and
# the branch that the leaves leave goes.
# tree nets below a net, through buffers other than those named in skip
# Only the tree's buffers are followed, so a macro stays behind the same clock gate as in the
# netlist and never hangs on another macro's buffer.
proc tree_nets {net_name {skip {sram_clkbuf*}}} {
  set block [ord::get_db_block]
  set found {}
  set open [list [$block findNet $net_name]]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern [$inst getName]]} {
          set skipped 1
        }
      }
      set output [$inst findITerm Y]
      if {!$skipped && [$output getNet] ne "NULL"} {
        lappend open [$output getNet]
      }
    }
  }
  return $found
}

proc register_tree_nets {} {
  if {[[ord::get_db_block] findNet clk_regs] eq "NULL"} {
    error "cts: no register tree net clk_regs"
  }
  return [tree_nets clk_regs {sram_clkbuf* gate_tap_*}]
}

# nets from the clock port down to clk_regs, which every register shares
proc register_trunk_nets {} {
  set block [ord::get_db_block]
  set found {}
  set driver [clock_driver_inst [$block findNet clk_regs]]
  while {$driver ne ""} {
    set net [[$driver findITerm A] getNet]
    if {[$net getBTermCount]} {
      break
    }
    lappend found $net
    set driver [clock_driver_inst $net]
  }
  return $found
}

# mean arrival of the registers outside the given set of clock pins
proc free_register_mean {gated corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $gated [get_full_name $pin]]} {
      lappend times [dict get $corners $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [dict get $arrivals clk $corner]
}

proc hang_gates {corner rounds} {
  global build_dir
  set block [ord::get_db_block]
  set register_nets {}
  foreach net [register_tree_nets] {
    dict set register_nets [$net getName] 1
  }

  # the leaves: drivers of the nets that feed gates, off the register tree
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $register_nets [$net getName]]} {
      continue
    }
    set driver [clock_driver_inst $net]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      dict set groups [$driver getName] [$driver findITerm A]
    } else {
      dict set groups [$inst getName] [$inst findITerm CLK]
    }
  }

  # each leaf's delay from its input to its registers
  sta::worst_slack_cmd max
  set latencies {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [get_full_name $pin] [dict get $corners $corner]
  }
  set insertions {}
  set gated {}
  dict for {name input} $groups {
    set inst [$input getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set times {}
    foreach sink [sinks_below [[$inst findITerm $output] getNet] 1] {
      if {[dict exists $latencies $sink]} {
        lappend times [dict get $latencies $sink]
        dict set gated $sink 1
      }
    }
    set here [pin_arrival $input $corner]
    if {[llength $times] && $here ne ""} {
      dict set insertions $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $here}]
    }
  }

  set handle [open $build_dir/reports/cts_gates.txt w]
  puts $handle "[dict size $insertions] leaves of the gates' tree"
  set delays {}
  set taps {}
  set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [free_register_mean $gated $corner]
    set candidates {}
    foreach net [concat [register_trunk_nets] [register_tree_nets]] {
      set arrival [net_arrival $net $corner]
      if {$arrival ne ""} {
        lappend candidates [list $net $arrival [clock_driver_inst $net]]
      }
    }
    set taken {}
    dict for {name insertion} $insertions {
      set input [dict get $groups $name]
      set delay [expr {[dict exists $delays $name] ? [dict get $delays $name] : 10e-12}]
      set target [expr {$mean - $insertion - $delay}]
      lassign [[$input getInst] getLocation] x y
      set best ""
      set best_cost 1e9
      foreach candidate $candidates {
        lassign $candidate net arrival driver
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3}]
        # 1 ps of arrival counts as 2 um of wire, and each leaf already on the net as 3 ps. Late
        # counts twice, since the gated groups' delay step below mends an early group only.
        set others [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
        set error [expr {($arrival - $target) * 1e12}]
        set cost [expr {($error > 0 ? 2.0 * $error : -$error) + $distance / 2.0 + 3.0 * $others}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      dict incr taken [$best getName]
      if {![dict exists $taps $name]} {
        set tap [odb::dbInst_create $block $tap_master gate_tap_[dict size $taps]]
        set tap_net [odb::dbNet_create $block [$tap getName]_out]
        $tap_net setSigType CLOCK
        $input disconnect
        $input connect $tap_net
        [$tap findITerm Y] connect $tap_net
        dict set taps $name $tap
      }
      set tap [dict get $taps $name]
      if {[[$tap findITerm A] getNet] ne $best} {
        if {[[$tap findITerm A] getNet] ne "NULL"} {
          [$tap findITerm A] disconnect
        }
        [$tap findITerm A] connect $best
        lassign [[clock_driver_inst $best] getLocation] dx dy
        $tap setLocation $dx [expr {$dy + 270}]
        $tap setPlacementStatus PLACED
      }
    }
    global_connect
    estimate_parasitics -placement

    set mean [free_register_mean $gated $corner]
    set worst 0.0
    dict for {name insertion} $insertions {
      set input [dict get $groups $name]
      set arrival [pin_arrival $input $corner]
      set source [net_arrival [[[dict get $taps $name] findITerm A] getNet] $corner]
      dict set delays $name [expr {$arrival - $source}]
      set worst [expr {max($worst, abs($arrival + $insertion - $mean))}]
    }
    puts $handle [format "round %d: free registers' mean %.1f ps, worst leaf %.1f ps from it at %s" $round \
      [expr {$mean * 1e12}] [expr {$worst * 1e12}] $corner]
    flush $handle
    if {$round == 1 || $worst < $best_worst} {
      set best_worst $worst
      set best_round {}
      dict for {name tap} $taps {
        dict set best_round $name [[$tap findITerm A] getNet]
      }
    }
  }

  # the best round stands
  dict for {name tap} $taps {
    set net [dict get $best_round $name]
    if {[[$tap findITerm A] getNet] ne $net} {
      [$tap findITerm A] disconnect
      [$tap findITerm A] connect $net
      lassign [[clock_driver_inst $net] getLocation] dx dy
      $tap setLocation $dx [expr {$dy + 270}]
    }
  }
  estimate_parasitics -placement
  puts $handle [format "kept the round with the worst leaf %.1f ps from the mean" [expr {$best_worst * 1e12}]]

  # the branch left behind, from its leaves up
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [live_loads $output]} {
        continue
      }
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr count
      set removed 1
    }
  }
  estimate_parasitics -placement
  dict for {name tap} $taps {
    set net [[$tap findITerm A] getNet]
    puts $handle [format "%s on %s at %.1f ps, %+.1f ps at its registers" $name [$net getName] \
      [expr {[net_arrival $net $corner] * 1e12}] \
      [expr {([pin_arrival [dict get $groups $name] $corner] + [dict get $insertions $name] - [free_register_mean $gated $corner]) * 1e12}]]
  }
  puts $handle "$count buffers of the gates' branch removed"
  close $handle
}

proc clock_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# arrival at SS of the net's driver, a buffer's output or the clock port
proc net_arrival {net corner} {
  # arrivals inside the tree are kept only after a full search
  sta::worst_slack_cmd max
  set name [$net getName]
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
  if {![llength $pins]} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [dict get $arrivals clk $corner]
}

proc mean_register_arrival {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

hang_gates SS 4

# One clock buffer for each macro at the top of the logic below its clock pin, so that the pin's
# 25 fF and the 84 um up the channel load no register leaf.
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach inst [sram_instances] {
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf_[llength [$block getInsts]]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {[$pin_box xMin] - [$sram_buffer_master getWidth] / 2}]
  set y [expr {[[$inst getBBox] yMin] - int(($macro_halo + 0.3) * 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $name $buffer
}
global_connect

proc sram_clock_arrival {inst corner} {
  sta::worst_slack_cmd max
  set name [string map {\\ ""} [$inst getName]]/clk
  foreach pin [sram_pins clk] {
    if {[get_full_name $pin] eq $name} {
      return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner]
    }
  }
  error "no clock pin $name"
}

# choose the tree net that drives each macro's buffer
# All eight macros share one clock net in the netlist. Each gets the net of the tree below it whose
# arrival plus the measured delay from that net to the macro's pin comes nearest the target, with
# wire length as the tie-break. The delays are measured again after each choice, because a far
# net adds its own wire.
proc hang_srams {offset corner} {
  global sram_clock_nets sram_buffers
  set delays {}
  foreach inst [sram_instances] {
    dict set delays [$inst getName] 40e-12
  }
  for {set round 1} {$round <= 4} {incr round} {
    # arrivals are read once a round, since one buffer's load hardly moves the tree
    set mean [mean_register_arrival $corner]
    set candidates {}
    foreach net [tree_nets [lindex [dict values $sram_clock_nets] 0]] {
      set arrival [net_arrival $net $corner]
      if {$arrival eq ""} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend candidates [list $net $arrival [[$iterm getInst] getBBox]]
        }
      }
    }
    foreach inst [sram_instances] {
      set name [$inst getName]
      set buffer [dict get $sram_buffers $name]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      set target [expr {$mean + $offset - [dict get $delays $name]}]
      set best ""
      set best_cost 1e9
      lassign [$buffer getLocation] bx by
      foreach candidate $candidates {
        lassign $candidate net arrival box
        set distance [expr {(abs([$box xMin] - $bx) + abs([$box yMin] - $by)) / 1e3}]
        # 1 ps of arrival counts as 2 um of wire
        set cost [expr {abs($arrival - $target) * 1e12 + $distance / 2.0}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      $input connect $best
    }
    estimate_parasitics -placement

    set worst_error 0.0
    set mean [mean_register_arrival $corner]
    foreach inst [sram_instances] {
      set name [$inst getName]
      set buffer [dict get $sram_buffers $name]
      set source [net_arrival [[$buffer findITerm A] getNet] $corner]
      set arrival [sram_clock_arrival $inst $corner]
      dict set delays $name [expr {$arrival - $source}]
      set worst_error [expr {max($worst_error, abs($arrival - $mean - $offset))}]
    }
    puts [format "sram clock round %d: worst error %.1f ps at %s" $round [expr {$worst_error * 1e12}] $corner]
    if {$round == 1 || $worst_error < $best_error} {
      set best_error $worst_error
      set best_round {}
      foreach inst [sram_instances] {
        set buffer [dict get $sram_buffers [$inst getName]]
        dict set best_round [$inst getName] [[$buffer findITerm A] getNet]
      }
    }
    if {$worst_error < 10e-12} {
      break
    }
  }

  # the best round stands
  foreach inst [sram_instances] {
    set input [[dict get $sram_buffers [$inst getName]] findITerm A]
    if {[$input getNet] ne [dict get $best_round [$inst getName]]} {
      $input disconnect
      $input connect [dict get $best_round [$inst getName]]
    }
  }
  estimate_parasitics -placement
}

# measured offset of each corner, the mean over the macros
proc sram_offset {corner} {
  set mean [mean_register_arrival $corner]
  set offsets {}
  foreach inst [sram_instances] {
    lappend offsets [expr {[sram_clock_arrival $inst $corner] - $mean}]
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# sram clock offset
# The macros first hang near the registers' mean arrival, and the slacks found there are referred
# to offset 0. A later clock gives the inputs' setup what the read path's setup can spare, and an
# earlier one gives the inputs' hold at FF what it lacks. Hold buffers on 1,100 input pins are the
# cost of lateness, so the offset never asks them for more than the hold budget.
set setup_reserve 50e-12
set hold_target 10e-12
set hold_budget 40e-12
hang_srams 0.0 SS
set sram_inputs [sram_pins data]
set sram_clocks [sram_pins clk]
proc worst {paths} {
  set slack 1.0
  foreach path $paths {
    set slack [expr {min($slack, [$path slack])}]
  }
  return $slack
}
set slow_offset [sram_offset SS]
set fast_offset [sram_offset FF]
set read_setup [expr {[worst [find_timing_paths -from $sram_clocks -scenes SS -path_delay max -group_path_count 1]] + $slow_offset}]
set input_setup [expr {[worst [find_timing_paths -to $sram_inputs -scenes SS -path_delay max -group_path_count 1]] - $slow_offset}]
set input_hold [expr {[worst [find_timing_paths -to $sram_inputs -scenes FF -path_delay min -group_path_count 1]] + $fast_offset}]
set low [expr {$setup_reserve - $input_setup}]
set high [expr {min($read_setup - $setup_reserve, $input_hold - $hold_target + $hold_budget)}]
if {$low > $high} {
  set offset $high
} else {
  set offset [expr {min(max(min($input_hold - $hold_target, 0.0), $low), $high)}]
}

# An early clock is set for hold, so it is judged at FF, and a late one at SS.
set offset_corner [expr {$offset < 0 ? "FF" : "SS"}]
hang_srams $offset $offset_corner
set message [format "sram clock: at offset 0 read setup %.1f ps, input setup %.1f ps, input hold %.1f ps; offset %+.1f ps at %s, reached %+.1f ps at SS and %+.1f ps at FF" \
  [expr {$read_setup * 1e12}] [expr {$input_setup * 1e12}] [expr {$input_hold * 1e12}] [expr {$offset * 1e12}] \
  $offset_corner [expr {[sram_offset SS] * 1e12}] [expr {[sram_offset FF] * 1e12}]]
puts $message
set handle [open $build_dir/reports/cts_sram_offset.txt w]
puts $handle $message
close $handle

# gated branches to the registers' mean
# The tree builder balances the branches behind clock gates against the free registers coarsely, and
# left some gated groups 15 to 25 ps early, which paths into them lose at SS. A buffer after the
# gate, ahead of its own subtree, brings such a group back towards the mean.
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set latencies [get_full_name $pin] [dict get $corners SS]
}
set register_mean [mean_register_arrival SS]
set gate_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delayed 0
set handle [open $build_dir/reports/cts_gated_groups.txt w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set times {}
  foreach sink [sinks_below $gated] {
    if {[dict exists $latencies $sink]} {
      lappend times [dict get $latencies $sink]
    }
  }
  if {![llength $times]} {
    continue
  }
  set early [expr {$register_mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $handle [format "%s %d registers %.1f ps before the mean" [$inst getName] [llength $times] [expr {$early * 1e12}]]
  if {$early < 12e-12} {
    continue
  }
  set buffer [odb::dbInst_create $block $gate_buffer gate_delay_[incr delayed]]
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $handle
global_connect
estimate_parasitics -placement
puts "$delayed gated groups delayed"

# legal places for the tree and the macro buffers
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $slice_sdc
estimate_parasitics -placement
report_clock_arrivals cts_tree
report_corners cts_tree

# repair after the tree
# Setup repair works on the worst path of each pass only. With every endpoint in scope, its first
# pass had not ended after 15 minutes on the clock gates' enables, which sizing cannot mend.
# Hold is repaired with a margin, because flat timing across the levels read hold inside a block a
# few ps worse than the block alone. The ECO stage repairs hold again on the extracted wires with a
# 10 ps margin, so this one covers the estimate's error only. At 15 ps it inserted 8,607 buffers,
# 6,162 of them on scan links that the tree had left with about 14 ps.
set hold_margin 8
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 20 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals cts
report_corners cts
report_paths cts
save_stage 10_cts.odb
