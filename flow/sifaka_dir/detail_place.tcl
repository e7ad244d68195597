source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 5_global_place.odb
read_constraints constraints/sifaka_dir.func.sdc
scan_enable_pace
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# test_mode
# buffer_ports skips an input under case analysis, as test_mode is in the flow's constraints, so
# its port drove every load across the die itself: 0.637 ns of slew at the port at SS in the
# first sign-off of the ECO stage. It gets its port buffer here, and repair buffers the rest.
foreach name {test_mode} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    error "port $name drives no cell"
  }
  set box [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]] \
    -buffer_name input_${name} -net_name input_${name}_net
  puts "port $name: one buffer for [llength $loads] loads"
}

# raw reset gates at their ports
# The buffers that timing-driven placement put on the raw reset, behind the gates that it feeds
# and between each gated output's AND gate and its port buffer are taken out, and repair buffers
# these nets again once their gates stand at the end that they serve. The gate and the port buffer then stand at the pin,
# so that the reset is the only long wire of its path.
set db [ord::get_db]
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# buffers below a net, port buffers aside
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![llength [[[$inst findITerm Y] getNet] getBTerms]]} {
      lappend found $inst {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set reset_buffer [[lindex [[[$block findBTerm $reset_port] getNet] getITerms] 0] getInst]
set reset_buffers [buffers_below [[$reset_buffer findITerm Y] getNet]]
set extra [lmap inst $reset_buffers {$inst getName}]
set reset_gates {}
foreach net [concat [list [[$reset_buffer findITerm Y] getNet]] [lmap inst $reset_buffers {[$inst findITerm Y] getNet}]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isSequential]} {
      lappend reset_gates $inst
    }
  }
}
foreach gate $reset_gates {
  foreach output [$gate getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend extra {*}[lmap inst [buffers_below [$output getNet]] {$inst getName}]
    }
  }
}
foreach name $reset_outputs {
  set port_buffer [driver_of [[$block findBTerm $name] getNet]]
  for {set inst [driver_of [[$port_buffer findITerm A] getNet]]} {[string match BUF* [[$inst getMaster] getName]]} \
    {set inst [driver_of [[$inst findITerm A] getNet]]} {
    lappend extra [$inst getName]
  }
}
set extra [lsort -unique $extra]
if {[llength $extra]} {
  puts "removing [llength $extra] placement buffers from the raw reset paths"
  remove_buffers {*}[get_cells $extra]
}

foreach name $reset_outputs {
  set bterm [$block findBTerm $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$pin_box yMin] > $die_top / 2 ? $die_top - 3000 : 1000}]
  set port_buffer [driver_of [$bterm getNet]]
  set gate [driver_of [[$port_buffer findITerm A] getNet]]
  $port_buffer setLocation $x $y
  $gate setLocation $x [expr {$y > $die_top / 2 ? $y - 1000 : $y + 1000}]
  puts "[$gate getName] ([[$gate getMaster] getName]) and [$port_buffer getName] at $name"
}

# raw reset repeaters north
# The loads of rst_n that serve the north end move to the end of a chain of repeaters that starts
# at the port buffer and runs straight to their centre. A gate belongs to the end that its output
# serves, and stands there, since placement can leave a gate of one end at the other.
proc fanout_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
      incr count
    }
  }
  if {!$count} {
    return [$inst getLocation]
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set reset_net [[$reset_buffer findITerm Y] getNet]
set spine_box [[lindex [$block getRows] 0] getBBox]
set north_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
  } else {
    lassign [fanout_centre $inst] x y
    set x [expr {max([$spine_box xMin], min($x, [$spine_box xMax] - [[$inst getMaster] getWidth]))}]
    $inst setLocation $x $y
  }
  if {$y > $die_top / 2} {
    lappend north_loads $iterm
    incr sum_x $x
    incr sum_y $y
  }
}
lassign [$reset_buffer getLocation] start_x start_y
set end_x [expr {$sum_x / [llength $north_loads]}]
set end_y [expr {$sum_y / [llength $north_loads]}]
set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / 1e3}]
set count [expr {int(ceil($length / $reset_repeater_pitch))}]
puts [format "rst_n: %d loads north, %.1f um, %d repeaters of %s" [llength $north_loads] $length $count $reset_repeater]

set repeater_master [$db findMaster $reset_repeater]
set previous $reset_net
set chain_nets {}
for {set index 1} {$index <= $count} {incr index} {
  set fraction [expr {double($index - 1) / $count + 0.5 / $count}]
  set inst [odb::dbInst_create $block $repeater_master "reset_north_$index"]
  $inst setLocation [expr {int($start_x + $fraction * ($end_x - $start_x))}] [expr {int($start_y + $fraction * ($end_y - $start_y))}]
  $inst setPlacementStatus PLACED
  # A net never takes its driver's name: yosys rejects a netlist where a cell and a wire share one.
  set net [odb::dbNet_create $block "reset_north_${index}_net"]
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $net
  set previous $net
  if {$index < $count} {
    lappend chain_nets reset_north_${index}_net
  }
}
foreach iterm $north_loads {
  $iterm disconnect
  $iterm connect $previous
}
global_connect
estimate_parasitics -placement
# the nets between repeaters are kept, and repair may still size the repeaters
set_dont_touch [get_nets $chain_nets]

# repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 20
global_connect

# legalization
# a few cells end global placement over the columns, up to a slice width from the spine
detailed_placement -max_displacement {200 20}
check_placement -verbose

estimate_parasitics -placement
report_stage place_flow
set_case_analysis 0 [get_ports scan_en]
report_stage place
set report $build_dir/reports/place_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report

# raw reset paths with the wire of M7
# The repeater chain is meant for M7, whose resistance per micron is under half the estimate's
# mean, so the reset paths are also reported with the wire of M7 alone.
set_wire_rc -signal -layer M7
estimate_parasitics -placement
set handle [open $build_dir/reports/place_reset_m7.txt w]
puts $handle [captured [list report_checks -from [get_ports $reset_port] -to [get_ports $reset_outputs] \
  -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1]]
close $handle
source $platform_dir/setRC.tcl
save_stage 6_place.odb
