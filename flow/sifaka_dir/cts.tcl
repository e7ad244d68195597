source flow/sifaka_dir/backend.tcl
load_corners 6_place.odb
read_top_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# slice clocks off the tree
# The slices are fed by a trunk of their own below, so the tree builder sees only the spine's
# registers and clock gates.
set clock_port [$block findBTerm clk]
foreach inst [slice_instances] {
  [$inst findITerm clk] disconnect
}

# spine tree
clock_wires_on_m5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spine clock groups to the registers' mean
# The tree builder balances the subtrees behind the 129 clock gates, and the long wires that it
# buffers afterwards, only coarsely, and left groups of registers from 90 ps before to 160 ps after
# the mean at SS. Every clock gate, and every buffer that drives registers alone, is a group whose
# input can move to another net of the main tree. Each group far from the mean takes the net whose
# arrival, plus the measured delay from that net to the group's input, comes nearest the group's
# own arrival less its error, with wire length as the tie-break, and the delays are measured again
# after each round. Groups that no net reaches late enough get delay buffers ahead of their input.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# nets of the tree below a net, through buffers but not through gates
proc tree_below {net} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend open [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# nets of the main tree, from the clock port down to the gates and the registers
proc main_tree {} {
  return [tree_below [[[ord::get_db_block] findBTerm clk] getNet]]
}

# clock pins below a group's output, through buffers but not through further gates
proc group_sinks {net} {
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
      if {[is_buffer $inst]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend open [[$inst findITerm Y] getNet]
        }
      } elseif {![is_gate $inst]} {
        lappend found "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# mean of a pin's arrivals over the given corners
proc corner_mean {arrivals corners} {
  set sum 0.0
  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      return ""
    }
    set sum [expr {$sum + [dict get $arrivals $corner]}]
  }
  return [expr {$sum / [llength $corners]}]
}

proc iterm_arrival {iterm corners} {
  set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [corner_mean [dict get $arrivals clk] $corners]
}

# every register's arrival, the mean over the given corners
proc register_latencies {corners} {
  sta::worst_slack_cmd max
  set latencies {}
  dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set latencies [get_full_name $pin] [corner_mean $arrivals $corners]
  }
  return $latencies
}

proc balance_groups {corners rounds threshold report} {
  global build_dir
  # groups: the gates, and the buffers of the main tree whose loads are registers only
  set groups {}
  set candidates {}
  foreach net [main_tree] {
    set driver [clock_driver $net]
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_gate $inst]} {
        dict set groups [$inst getName] [$inst findITerm CLK]
        set leaf 0
      } elseif {[is_buffer $inst]} {
        set leaf 0
      }
    }
    if {$driver ne "" && [is_buffer $driver]} {
      if {$leaf} {
        dict set groups [$driver getName] [$driver findITerm A]
      } else {
        lappend candidates $net
      }
    }
  }
  set handle [open $build_dir/reports/$report.txt w]
  puts $handle "[dict size $groups] groups, [llength $candidates] nets to hang them on"
  set delays {}
  set best_spread 1.0
  for {set round 0} {$round <= $rounds} {incr round} {
    set latencies [register_latencies $corners]
    set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
    set errors {}
    dict for {name input} $groups {
      set inst [$input getInst]
      set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
      set times {}
      foreach sink [group_sinks [$output getNet]] {
        if {[dict exists $latencies $sink]} {
          lappend times [dict get $latencies $sink]
        }
      }
      if {[llength $times]} {
        dict set errors $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      }
    }
    set values [dict values $errors]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set all [dict values $latencies]
    puts $handle [format "round %d: mean %.1f ps, groups from %+.1f to %+.1f ps, registers from %.1f to %.1f ps" $round \
      [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}]]
    flush $handle
    if {$spread < $best_spread} {
      set best_spread $spread
      set best_round {}
      dict for {name input} $groups {
        dict set best_round $name [$input getNet]
      }
    }
    if {$round == $rounds} {
      break
    }

    # measured delay from each group's source net to its input
    set arrivals {}
    foreach net $candidates {
      set time [iterm_arrival [[clock_driver $net] findITerm Y] $corners]
      if {$time ne ""} {
        dict set arrivals [$net getName] $time
      }
    }
    set targets {}
    dict for {name input} $groups {
      if {![dict exists $errors $name]} {
        continue
      }
      set here [iterm_arrival $input $corners]
      set source [[clock_driver [$input getNet]] findITerm Y]
      dict set delays $name [expr {$here - [iterm_arrival $source $corners]}]
      if {abs([dict get $errors $name]) > $threshold} {
        dict set targets $name [expr {$here - [dict get $errors $name]}]
      }
    }
    set moved 0
    dict for {name target} $targets {
      set input [dict get $groups $name]
      lassign [[$input getInst] getLocation] x y
      set best ""
      set best_cost 1e9
      foreach net $candidates {
        if {![dict exists $arrivals [$net getName]]} {
          continue
        }
        lassign [[clock_driver $net] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3}]
        # 1 ps of arrival counts as 2 um of wire
        set cost [expr {abs([dict get $arrivals [$net getName]] + [dict get $delays $name] - $target) * 1e12 + $distance / 2.0}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $net
        }
      }
      if {$best ne "" && $best ne [$input getNet]} {
        $input disconnect
        $input connect $best
        incr moved
      }
    }
    puts $handle "round [expr {$round + 1}]: [dict size $targets] groups off by more than [expr {$threshold * 1e12}] ps, $moved moved"
    estimate_parasitics -placement
  }

  # the best round stands
  dict for {name input} $groups {
    if {[$input getNet] ne [dict get $best_round $name]} {
      $input disconnect
      $input connect [dict get $best_round $name]
    }
  }
  estimate_parasitics -placement
  puts $handle [format "kept the round with groups within %.1f ps" [expr {$best_spread * 1e12}]]

  # Groups that no net of the tree reaches late enough get delay buffers ahead of their input.
  set latencies [register_latencies $corners]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set step 16e-12
  set added 0
  dict for {name input} $groups {
    set inst [$input getInst]
    set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set times {}
    foreach sink [group_sinks [$output getNet]] {
      if {[dict exists $latencies $sink]} {
        lappend times [dict get $latencies $sink]
      }
    }
    if {![llength $times]} {
      continue
    }
    set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    set count [expr {int(round(-$error / $step))}]
    if {-$error < $threshold || $count < 1} {
      continue
    }
    set pin [get_pins "[string map {\\ ""} [$inst getName]]/[[$input getMTerm] getName]"]
    set box [$input getBBox]
    for {set index 0} {$index < $count} {incr index} {
      incr added
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] \
        -buffer_name ${report}_delay_$added -net_name ${report}_delay_$added
      [$input getNet] setSigType CLOCK
    }
    puts $handle [format "%s %+.1f ps: %d delay buffers" $name [expr {$error * 1e12}] $count]
  }
  estimate_parasitics -placement
  set all [dict values [register_latencies $corners]]
  puts $handle [format "%d delay buffers; registers from %.1f to %.1f ps, mean %.1f ps" $added \
    [expr {[tcl::mathfunc::min {*}$all] * 1e12}] [expr {[tcl::mathfunc::max {*}$all] * 1e12}] \
    [expr {[tcl::mathop::+ {*}$all] / [llength $all] * 1e12}]]
  close $handle
}

# long leaf nets
# The tree builder's max_length buffers can stand far from the registers that they drive: one
# BUFx24 drove the north reset synchronizer and four queue flags over 150 um of the spine, and
# sign-off read 135 ps of clock slew at TT there against 60 ps (41 pins). Each leaf net (registers
# only) whose farthest load lies more than max_um from its driver gets a buffer at the centre of
# each group of its loads (clock_load_groups), and repeaters back towards the driver at most
# max_um apart. Nets above the leaves are
# left alone: split at their loads' centre, a first trial slowed the whole tree by 220 ps. The
# groups are balanced afterwards.
proc split_long_clock_nets {max_um} {
  set block [ord::get_db_block]
  set groups 0
  set split 0
  # every net of the tree, behind the clock gates too
  set nets {}
  set open [list [[$block findBTerm clk] getNet]]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [expr {[is_buffer $inst] ? "Y" : ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" ? "GCLK" : "")}]
      if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
        lappend open [[$inst findITerm $output] getNet]
      }
    }
  }
  foreach net $nets {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set output [expr {[is_gate $driver] ? "GCLK" : "Y"}]
    lassign [[$driver findITerm $output] getAvgXY] - dx dy
    set loads {}
    set far 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      lappend loads [list $x $y [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]]
    }
    if {!$leaf || ![llength $loads] || $far <= $max_um * 1e3} {
      continue
    }
    incr split
    foreach group [clock_load_groups $loads $max_um] {
      incr groups
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 0]}]
        set sy [expr {$sy + [lindex $load 1]}]
      }
      set x [expr {$sx / [llength $group]}]
      set y [expr {$sy / [llength $group]}]
      set pins [lmap load $group {lindex $load 2}]
      add_leaf_buffers $pins $x $y $dx $dy $max_um
    }
  }
  puts "long clock leaves: $split nets over $max_um um, $groups groups, $::leaf_buffers buffers"
}

# A leaf's registers in groups along the spine, each spanning at most max_um (half perimeter), so
# that no group buffer drives a longer net than the limit. The first trial put one buffer at the
# centre of a leaf whose twelve registers spread over 335 um, and sign-off read 420.6 ps of clock
# slew there.
proc clock_load_groups {loads max_um} {
  set groups {}
  set group {}
  foreach load [lsort -real -index 1 $loads] {
    if {[llength $group]} {
      set members [concat $group [list $load]]
      set xs [lmap member $members {lindex $member 0}]
      set ys [lmap member $members {lindex $member 1}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span > $max_um * 1e3} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  lappend groups $group
  return $groups
}

# one buffer at a group's centre and repeaters back towards the leaf's driver at most max_um apart
set leaf_buffers 0
proc add_leaf_buffers {loads x y dx dy max_um} {
  set block [ord::get_db_block]
  while {1} {
    incr ::leaf_buffers
    set name clock_leaf_$::leaf_buffers
    # insert_buffer appends a number to both names
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {$x / 1e3}] [expr {$y / 1e3}]] -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    [[$inst findITerm A] getNet] setSigType CLOCK
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance <= $max_um * 1e3} {
      break
    }
    set step [expr {$max_um * 1e3 / $distance}]
    set x [expr {$x + ($dx - $x) * $step}]
    set y [expr {$y + ($dy - $y) * $step}]
    set loads [list [get_pins [get_full_name $buffer]/A]]
  }
}
split_long_clock_nets 60
estimate_parasitics -placement

# gate drivers at the end of long repeated wires
# The tree builder can hang a clock gate's driver on a far branch through its long-wire repeaters
# (wire*): the request port gate's leaf hung 509 um down the north branch, on 465 um of coupled
# M7, and its 67 port registers arrived 63 ps after the mean at FF once routed. Such a driver moves
# to the nearest net of the tree that drives buffers, outside its own subtree, and the repeaters
# left without a load go.
proc is_repeater {inst} {
  return [expr {[is_buffer $inst] && [string match wire* [$inst getName]]}]
}

# wire length from a buffer up to the first driver that is not a repeater, and the repeaters' nets
proc repeated_wire {inst} {
  set length 0
  set nets {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] dx dy
    set length [expr {$length + (abs($dx - $x) + abs($dy - $y)) / 1e3}]
    if {![is_repeater $driver]} {
      break
    }
    lappend nets $net
    set inst $driver
  }
  return [list $length $nets]
}

proc drives_gate {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [is_gate [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc move_gate_drivers {max_um} {
  set tree [main_tree]
  set wire_nets {}
  set movers {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst] || [is_repeater $inst] || ![drives_gate $inst]} {
        continue
      }
      lassign [repeated_wire $inst] length nets
      if {[llength $nets] && $length > $max_um} {
        lappend movers [list $inst $length]
        foreach item $nets {
          dict set wire_nets [$item getName] 1
        }
      }
    }
  }

  set moved 0
  set removed 0
  foreach mover $movers {
    lassign $mover inst length
    set own [lmap net [tree_below [[$inst findITerm Y] getNet]] {$net getName}]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e9
    foreach candidate $tree {
      set name [$candidate getName]
      if {[dict exists $wire_nets $name] || $name in $own || [clock_driver $candidate] eq ""} {
        continue
      }
      set has_buffer 0
      set near 1e9
      foreach iterm [$candidate getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set has_buffer 1
        }
        lassign [[$iterm getInst] getLocation] px py
        set near [expr {min($near, (abs($px - $x) + abs($py - $y)) / 1e3)}]
      }
      if {$has_buffer && $near < $best_distance} {
        set best_distance $near
        set best $candidate
      }
    }
    if {$best eq ""} {
      continue
    }
    set old_net [[$inst findITerm A] getNet]
    puts [format "gate driver %s: %.0f um down a repeated wire, now on %s %.1f um away" [$inst getName] $length \
      [$best getName] $best_distance]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $best
    incr moved

    # the abandoned wire, from its far end back while a repeater has no load left
    set net $old_net
    while {$net ne "NULL"} {
      set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
      set driver [clock_driver $net]
      if {$loads || $driver eq "" || ![is_repeater $driver]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  estimate_parasitics -placement
  puts "gate drivers: $moved moved, $removed repeaters removed"
}
move_gate_drivers 150

# Groups are balanced to the mean of SS and FF, since a group that is right at SS alone stood
# 20 ps further from the mean at FF.
balance_groups {SS FF} 2 10e-12 cts_groups

# clock input buffer
# One buffer at the pin drives the spine's tree and the slice trunk, so the port sees one load.
set port_net [$clock_port getNet]
set spine_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_roots $iterm
  }
}
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set input_master [$db findMaster BUFx16f_ASAP7_75t_L]
set input_buffer [odb::dbInst_create $block $input_master clock_input]
# A net never takes its driver's name: yosys rejects a netlist where a cell and a wire share one.
set input_net [odb::dbNet_create $block clock_input_net]
$input_net setSigType CLOCK
foreach iterm $spine_roots {
  $iterm disconnect
  $iterm connect $input_net
}
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $input_net
$input_buffer setLocation [expr {$pin_x - [$input_master getWidth] / 2}] 1080
$input_buffer setPlacementStatus PLACED

# slice trunk
# The trunk runs up the spine's centre line from the clock pin to the middle of the two inner rows
# and splits there, and again halfway to the rows, so that every row's tap is reached through the
# same cells and lengths. Each tap stands between its row's two clock pins.
set slices [slice_instances]
set row_y {}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst $slices {
  if {[slice_number [$inst getName]] % 2} {
    set east_edge [expr {min($east_edge, [[$inst getBBox] xMin])}]
  } else {
    set west_edge [expr {max($west_edge, [[$inst getBBox] xMax])}]
  }
  set box [[$inst findITerm clk] getBBox]
  dict lappend row_y [expr {[slice_number [$inst getName]] / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre [expr {($west_edge + $east_edge) / 2}]
dict for {row values} $row_y {
  dict set row_y $row [expr {int([tcl::mathop::+ {*}$values] / [llength $values])}]
}

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set tap_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_pitch 200.0
set trunk_cells {}

proc trunk_cell {master name x y input} {
  global block trunk_cells
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  return $net
}

set split_y [expr {([dict get $row_y 1] + [dict get $row_y 2]) / 2.0}]
set repeaters [expr {int(ceil($split_y / 1e3 / $trunk_pitch))}]
set net $input_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set net [trunk_cell $trunk_master slice_trunk_$index $centre [expr {$split_y * $index / $repeaters}] $net]
}
set first_trunk [lindex $trunk_cells 0]
foreach {half rows} {0 {0 1} 1 {2 3}} {
  set branch_y [expr {([dict get $row_y [lindex $rows 0]] + [dict get $row_y [lindex $rows 1]]) / 2.0}]
  set branch [trunk_cell $trunk_master slice_branch_$half $centre $branch_y $net]
  foreach row $rows {
    set tap [trunk_cell $tap_master slice_tap_$row $centre [dict get $row_y $row] $branch]
    foreach inst $slices {
      if {[slice_number [$inst getName]] / 2 == $row} {
        [$inst findITerm clk] connect $tap
      }
    }
  }
}
global_connect
estimate_parasitics -placement

# balance the slices to the spine
# A slice's registers must see the clock when the spine's do, so its pin gets the clock its
# insertion delay earlier. Buffers are added at the head of whichever side is early, as many as the
# last measured delay per buffer asks for, until the two sides meet within half a buffer's delay
# at SS.
set delay_master BUFx4f_ASAP7_75t_L
set insertion [slice_insertion SS]

# Buffers at the spine's root delay every spine register alike, so the registers' mean is taken
# once and then moved by the root pins' own arrival.
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk SS]
}
set spine_mean [mean_register_arrival SS]
set root_arrival [pin_arrival [lindex $spine_roots 0]]
proc balance_error {} {
  global slices insertion spine_mean root_arrival spine_roots
  set arrivals [lmap inst $slices {slice_clock_arrival $inst SS}]
  set slice_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spine [expr {$spine_mean + [pin_arrival [lindex $spine_roots 0]] - $root_arrival}]
  return [expr {$slice_mean + $insertion - $spine}]
}
set error [balance_error]
set step 15e-12
set added 0
set handle [open $build_dir/reports/cts_balance.txt w]
puts $handle [format "slice insertion %.1f ps at SS, %.1f ps at FF" [expr {$insertion * 1e12}] [expr {[slice_insertion FF] * 1e12}]]
puts $handle [format "spine registers' mean %.1f ps at SS" [expr {$spine_mean * 1e12}]]
puts $handle [format "before: slices %+.1f ps from the spine's mean" [expr {$error * 1e12}]]
for {set round 1} {abs($error) > $step / 2 && $round <= 6} {incr round} {
  if {$error > 0} {
    set load_iterms $spine_roots
    set side spine
  } else {
    set load_iterms [list [$first_trunk findITerm A]]
    set side slices
  }
  set count [expr {max(1, int(round(abs($error) / $step)))}]
  set box [[lindex $load_iterms 0] getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set loads [lmap iterm $load_iterms {get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]}]
    incr added
    insert_buffer -buffer_cell $delay_master -load_pins $loads \
      -location [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}]] -buffer_name clock_delay_$added
    # the new buffer drives the loads now, under a name that the command may have numbered
    set net [[lindex $load_iterms 0] getNet]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend trunk_cells [$iterm getInst]
      }
    }
  }
  estimate_parasitics -placement
  set previous $error
  set error [balance_error]
  set step [expr {max(abs($previous - $error) / $count, 5e-12)}]
  puts $handle [format "round %d: %d delay buffers on the %s side, %.1f ps each, slices now %+.1f ps from the spine's mean" \
    $round $count $side [expr {$step * 1e12}] [expr {$error * 1e12}]]
  flush $handle
}
close $handle
puts [format "slice balance: %d delay buffers, slices %+.1f ps from the spine's mean at SS" $added [expr {$error * 1e12}]]

# repair keeps to the trunk's cells and nets as placed here
# global_connect skips cells that are marked so, so their supplies are connected first
global_connect
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
set_dont_touch [get_cells clock_input]

# legal places for the tree and the trunk
# Legalization moves the tree's buffers by up to a few um, which shifts some groups again, so the
# early ones get their delay buffers once more.
detailed_placement -max_displacement {200 20}
balance_groups {SS FF} 0 10e-12 cts_groups_placed
detailed_placement -max_displacement {200 20}

# port budgets follow the tree
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree
report_corners cts_tree

# repair after the tree
# Setup repair works on the worst path of each pass. Hold is repaired with a margin, because flat
# timing across the levels reads hold a few ps worse than the block's views.
set hold_margin 10
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 30 -skip_last_gasp
# Hold repair stops with RSZ-0060 at its buffer limit, and the stage then goes on with what it
# reached, since the route stage repairs hold again on its own parasitics.
if {[catch {repair_hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  puts "hold repair: $message"
}
detailed_placement -max_displacement {200 20}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_arrivals cts
report_corners cts
report_paths cts
save_stage 7_cts.odb
