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

# west port buffers at their pins
# buffer_ports leaves an input whose net already ends at one buffer, which timing-driven global
# placement may have put there, in the spine, since the channels are kept from the global placer:
# the port then drove 190 um of wire to it. Each west pin's only buffer moves to the pin, in its
# channel's rows, and repair buffers the rest of the wire along the channel.
set moved_port_buffers 0
foreach name [matching $west_pins] {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$box xMax] + 1000}]
  set y [$box yMin]
  lassign [[lindex $cells 0] getLocation] cell_x cell_y
  if {abs($cell_x - $x) + abs($cell_y - $y) > 10000} {
    [lindex $cells 0] setLocation $x $y
    incr moved_port_buffers
  }
}
puts "west ports: $moved_port_buffers port buffers moved to their pins"

# west pin repeaters along the channels
# Repair buffers a long wire along its estimated route, and from a pin in a channel to the spine
# that route crosses the west column, where no row lies: on the first placement with the pins in
# the channels, 69 pins read up to 621 ps of slew against 320 ps, on nets from the spine's edge to
# the channel's west end. Each west pin's net therefore gets two repeaters on the pin's track, at
# the middle of the channel and at its mouth by the spine, between its port buffer and the spine;
# the nets between them are kept, and repair may size the repeaters.
set west_master BUFx4f_ASAP7_75t_[lindex $vt_tags 0]
# An input that reaches every slice runs the spine's length from the mouth, and such a net
# (test_mode, ten loads) read 0.328 ns of slew at sign-off against 0.32 ns behind a BUFx4f, while
# the flow's own estimate stayed under its 20% margin, so its mouth repeater is the strongest buffer.
set wide_fanout 4
set wide_master BUFx12f_ASAP7_75t_[lindex $vt_tags 0]
set slice_width_dbu [[[ord::get_db] findMaster $slice_master] getWidth]
set mid_x [expr {$slice_width_dbu / 2e3}]
set mouth_x [expr {($slice_width_dbu - 3000) / 1e3}]
set west_repeaters 0
set west_nets {}
proc load_pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}
foreach name [matching $west_pins] {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set y [expr {[[[lindex [$bterm getBPins] 0] getBBox] yMin] / 1e3}]
  set tag [regsub -all {[^A-Za-z0-9]} $name _]
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    puts "west ports: $name has no port buffer of its own, no repeaters"
    continue
  }
  set port_buffer [lindex $cells 0]
  if {[$bterm getIoType] eq "INPUT"} {
    # port buffer, then the middle, then the mouth, then the loads
    set out_net [[$port_buffer findITerm Y] getNet]
    set mouth_master $west_master
    if {[llength [load_pin_names $out_net]] > $wide_fanout} {
      set mouth_master $wide_master
    }
    set mouth [get_full_name [insert_buffer -buffer_cell $mouth_master -load_pins [load_pin_names $out_net] \
      -location [list $mouth_x $y] -buffer_name west_mouth_$tag -net_name west_mouth_${tag}_in]]
    set mid [get_full_name [insert_buffer -buffer_cell $west_master -load_pins [get_pins $mouth/A] \
      -location [list $mid_x $y] -buffer_name west_mid_$tag -net_name west_mid_${tag}_in]]
    lappend west_nets [[[$block findInst $mid] findITerm A] getNet] [[[$block findInst $mid] findITerm Y] getNet]
  } else {
    # the logic, then the mouth, then the middle, then the port buffer
    set port_name "[string map {\\ ""} [$port_buffer getName]]/A"
    set mid [get_full_name [insert_buffer -buffer_cell $west_master -load_pins [get_pins $port_name] \
      -location [list $mid_x $y] -buffer_name west_mid_$tag -net_name west_mid_${tag}_out]]
    set mouth [get_full_name [insert_buffer -buffer_cell $west_master -load_pins [get_pins $mid/A] \
      -location [list $mouth_x $y] -buffer_name west_mouth_$tag -net_name west_mouth_${tag}_out]]
    lappend west_nets [[[$block findInst $mid] findITerm A] getNet] [[[$block findInst $mid] findITerm Y] getNet]
  }
  incr west_repeaters 2
}
set_dont_touch [get_nets [lmap net $west_nets {$net getName}]]
puts "west ports: $west_repeaters repeaters in the channels, [llength $west_nets] nets kept"

# the channels' rows for the west pins' cells
# A few cells end global placement over the columns, up to a slice width from the spine, and the
# legalizer would put those near a channel into its rows, far from their logic: on the first
# placement with rows in the channels, such buffers strung nets from the spine to a channel's
# west end and back. Every cell west of the spine but the west pins' port buffers and repeaters
# and the channels' taps and end caps moves to the spine's edge before repair and again before legalization. An exclusive
# region over the channels' rows, which would keep the cells of later stages out too, failed the
# legalizer's region check at its own taps and end caps and at port buffers that it had placed
# inside (DPL-0008), so later stages are not fenced: their new cells are legalized near where
# repair puts them, which is along the nets' routes in the spine.
proc move_strays_to_spine {} {
  global slice_master west_pins spine_rail_gap
  set block [ord::get_db_block]
  set spine_low [[[ord::get_db] findMaster $slice_master] getWidth]
  set members {}
  foreach name [matching $west_pins] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
      dict set members [[lindex $cells 0] getName] 1
    }
  }
  foreach inst [$block getInsts] {
    if {[string match west_mid_* [$inst getName]] || [string match west_mouth_* [$inst getName]]} {
      dict set members [$inst getName] 1
    }
  }
  set spine_x [expr {$spine_low + int(round($spine_rail_gap * 1e3))}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $members [$inst getName]]
        || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $spine_low} {
      $inst setLocation $spine_x $y
      incr moved
    }
  }
  puts "west channels: [dict size $members] port buffers and repeaters, $moved other cells moved to the spine's edge"
}
move_strays_to_spine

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

move_strays_to_spine

# legalization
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
