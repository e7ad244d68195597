source flow/common.tcl
source flow/dir_slice/settings.tcl

set slice_sdc constraints/dir_slice.func.sdc
set repair_corners {SS FF}

# slow and fast libraries in one session
# Repair after the tree sees setup at SS and hold at FF together. Timing views are written one
# corner a session instead (views.tcl), because a second corner leaks into the first's arcs there.
proc read_corner_libraries {} {
  global platform_dir vt_tags repair_corners
  define_corners {*}$repair_corners
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $repair_corners {
    foreach tag $vt_tags {
      foreach group {AO INVBUF OA SIMPLE} {
        # the kit ships a second, newer RVT FF SIMPLE file, and the flow reads the first
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib.gz]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  }
}

proc load_corners {odb} {
  global build_dir
  read_corner_libraries
  read_db $build_dir/$odb
  apply_dont_use
  setup_parasitics
}

# clock wires on M5
# The platform's clock wire estimate (51 ohm/um) is the average of thin layers, while the tree is
# built on M5 (19 ohm/um), so the stock figure overstates insertion delay.
proc clock_wires_on_m5 {} {
  set_wire_rc -clock -layer M5
}

proc sram_instances {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# setup at SS, hold at both corners, as the stage left them
proc report_corners {name} {
  global build_dir repair_corners
  set handle [open $build_dir/reports/$name.txt w]
  set block [ord::get_db_block]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match FILLER* [$master getName]]
              && ![string match DECAP* [$master getName]]} {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "std_area_um2 %.1f" $std_area]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  foreach corner $repair_corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts $handle [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner $setup $tns $hold]
  }
  close $handle
}

# worst paths at each corner
proc report_paths {name} {
  global build_dir repair_corners
  set report $build_dir/reports/$name.paths.txt
  file delete $report
  foreach corner $repair_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# plain fillers in the free sites, then the supplies of every cell
# Decap cells placed after routing can break spacing to the wires, so none are used.
proc place_fillers {} {
  global vt_tags
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# database, DEF, netlist and extracted SPEF of a routed stage, the SPEF then read at each corner
# extract_parasitics drops the router's patches in the database, so it runs after the database is
# written.
proc save_routed {stage} {
  global build_dir platform_dir repair_corners
  save_stage $stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner $repair_corners {
    read_parasitics $build_dir/$stage.spef $corner
  }
}

proc sram_pins {name} {
  set found {}
  foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set is_clock [expr {[get_property $pin lib_pin_name] eq "clk"}]
      if {($name eq "clk") == $is_clock} {
        lappend found $pin
      }
    }
  }
  return $found
}

# registers on the data ports' paths
# The reset and the test inputs are left out: they reach every register by design.
proc port_registers {} {
  set found {}
  set inputs [get_ports -filter "direction == input && name != clk && name != rst_n && name != scan_en && name != test_mode"]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [[[$path path] start_path] pin]
    if {![$pin is_top_level_port]} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

# clock arrival at the port registers and the SRAM clock pins
# Arrivals are the midpoint of early and late, as sign-off measures them, against the mean over
# every register.
proc report_clock_arrivals {name} {
  global build_dir
  set handle [open $build_dir/reports/$name.clock.txt w]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set port_registers [port_registers]
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set registered [dict exists $port_registers [get_full_name [$pin instance]]]
    dict for {corner time} $corners {
      dict lappend all $corner $time
      if {$registered} {
        dict lappend ports $corner $time
      }
    }
  }
  set means {}
  dict for {corner times} $all {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $mean
    puts $handle [format "%s registers %d mean %.1f min %.1f max %.1f ps" $corner [llength $times] \
      [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
    if {[dict exists $ports $corner]} {
      set times [dict get $ports $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $handle [format "%s port registers %d from %+.1f to %+.1f ps of the mean, spread %.1f ps" $corner \
        [llength $times] [expr {($low - $mean) * 1e12}] [expr {($high - $mean) * 1e12}] [expr {($high - $low) * 1e12}]]
    }
  }
  foreach pin [sram_pins clk] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk]} {
      puts $handle "[get_full_name $pin]: no clock arrives"
      continue
    }
    dict for {corner time} [dict get $arrivals clk] {
      puts $handle [format "%s %s %.1f ps, %+.1f ps from the mean" $corner [get_full_name $pin] [expr {$time * 1e12}] \
        [expr {($time - [dict get $means $corner]) * 1e12}]]
    }
  }
  close $handle
}

# clock leaves with slow edges
# The tree builder drives some leaf nets that spread far, such as the sharer registers of one
# recall entry over 70 um, with a BUFx8: the fourth sign-off read 68.1 ps of clock slew at TT
# against 60 ps at two of them. Each buffer that drives a clock net on which a register's clock pin
# reads more than the given slew (ps, at the worst corner loaded) is sized up one step, in up to two
# rounds. The macros' clock pins are left out: their buffers set the macros' clock offset. Returns
# the number of steps; a line for each goes to the report.
proc upsize_slow_clock_leaves {threshold report} {
  set block [ord::get_db_block]
  set steps {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  set handle [open $report w]
  set sized 0
  for {set round 1} {$round <= 2} {incr round} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $threshold} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF[^_]+)_(ASAP7_75t_\w+)$} $master -> size tail]} {
      puts $handle [format "%s: %.1f ps, driven by %s, not a buffer, left" [$net getName] $worst $master]
      continue
    }
    set index [lsearch -exact $steps $size]
    if {$index < 0 || $index == [llength $steps] - 1} {
      puts $handle [format "%s: %.1f ps, driven by %s, no larger step, left" [$net getName] $worst $master]
      continue
    }
    set new [[ord::get_db] findMaster [lindex $steps [expr {$index + 1}]]_$tail]
    $driver swapMaster $new
    incr sized
    puts $handle [format "round %d, %s: %.1f ps, %s sized from %s to %s" $round [$net getName] $worst [$driver getName] \
      $master [$new getName]]
  }
  }
  close $handle
  return $sized
}
