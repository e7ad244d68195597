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

# gated outputs at their pins
# The buffers that timing-driven placement put between each gated output's AND gate and its port
# buffer are taken out, and the gate and the port buffer stand at the pin. The gate's inputs come
# from registers of the station's band, and repair buffers them again where needed.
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

set extra {}
foreach name $gated_outputs {
  set port_buffer [driver_of [[$block findBTerm $name] getNet]]
  for {set inst [driver_of [[$port_buffer findITerm A] getNet]]} {[string match BUF* [[$inst getMaster] getName]]} \
    {set inst [driver_of [[$inst findITerm A] getNet]]} {
    lappend extra [$inst getName]
  }
}
set extra [lsort -unique $extra]
if {[llength $extra]} {
  puts "removing [llength $extra] placement buffers ahead of the gated outputs' port buffers"
  remove_buffers {*}[get_cells $extra]
}

foreach name $gated_outputs {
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

# pin gates ahead of the reset trees
# Global placement buffers each end's copy of the core reset as one tree over the station, and a
# pin gate can end up deep in it: on a trial placement the south copy reached rsp_valid's gate
# through two buffers. A gate input that buffers connect to a core reset register is moved to
# that register's own net.
set carry_patterns [concat {*}[dict values $reset_carry]]
foreach name $gated_outputs {
  set port_buffer [driver_of [[$block findBTerm $name] getNet]]
  set gate [driver_of [[$port_buffer findITerm A] getNet]]
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set net [$input getNet]
    set driver [driver_of $net]
    while {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set driver [driver_of $net]
    }
    set register [string map {\\ ""} [$driver getName]]
    set carry 0
    foreach pattern $carry_patterns {
      if {[string match $pattern $register]} {
        set carry 1
      }
    }
    if {!$carry || $net eq [$input getNet]} {
      continue
    }
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    puts "$name: [$gate getName]/[[$input getMTerm] getName] on $register's own net"

    # buffers left without a load go
    while {![llength [$old_net getBTerms]] && [llength [$old_net getITerms]] == 1} {
      set buffer [[lindex [$old_net getITerms] 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
      set old_net $next
    }
  }
}

# repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 20
global_connect

move_strays_to_spine

# legalization
detailed_placement -max_displacement {200 20}
check_placement -verbose

# core reset carry in its bands
# The floorplan set these registers in their bands and global placement held them there, so
# only legalization can have moved them. One outside its band stops the stage.
set handle [open $build_dir/reports/place_reset_carry.txt w]
set outside {}
foreach {station patterns} $reset_carry {
  lassign [station_band $station] low high
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    incr found
    set box [$inst getBBox]
    puts $handle [format "%-6s %-40s %8.3f %8.3f  band %.3f to %.3f" $station $name [expr {[$box xMin] / 1e3}] \
      [expr {[$box yMin] / 1e3}] [expr {$low / 1e3}] [expr {$high / 1e3}]]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      lappend outside $name
    }
  }
  if {!$found} {
    lappend outside "no register of $station ($patterns)"
  }
}
close $handle
if {[llength $outside]} {
  error "core reset carry outside its station bands: $outside"
}
puts "core reset carry: every register inside its station's band"

estimate_parasitics -placement
report_stage place_flow
set_case_analysis 0 [get_ports scan_en]
report_stage place
set report $build_dir/reports/place_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report

save_stage 6_place.odb
