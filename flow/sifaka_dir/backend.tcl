source flow/common.tcl
source flow/sifaka_dir/settings.tcl

set top_sdc constraints/sifaka_dir.func.sdc
set repair_corners {SS FF}
set slice_views $::env(TOP_SLICE_DIR)

# slow and fast libraries in one session, the slice's view of each corner with them
# Repair sees setup at SS and hold at FF together. The top's own views are written one corner a
# session (views.tcl), because a second corner leaks into the first's arcs there.
proc read_corner_libraries {} {
  global platform_dir vt_tags repair_corners slice_views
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
    read_liberty -corner $corner $slice_views/dir_slice_$corner.lib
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
# The platform's clock wire estimate (51 ohm/um) is the average of thin layers, while the spine's
# tree is built on M5 (19 ohm/um) and the trunk above it.
proc clock_wires_on_m5 {} {
  set_wire_rc -clock -layer M5
}

# functional constraints with the flow's settings for scan_en
proc read_top_constraints {} {
  global top_sdc
  read_constraints $top_sdc
  scan_enable_pace
}

proc slice_instances {} {
  global slice_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[slice_number [$a getName]] - [slice_number [$b getName]]}}}} $found]
}

# slice insertion delay
# The slice's registers are clocked this long after its clk pin. The routed views carry it as the
# clock pin's clock tree path arcs, midway between min and max as sign-off takes arrivals. The
# placement abstract has no such arcs, so its slice counts as clocked at the pin.
proc slice_insertion {corner} {
  global slice_views
  set handle [open $slice_views/dir_slice_$corner.lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\(\s*"([-\d.]+)} $type]
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  # the views are in ps, the timer in seconds
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e-12}]
}

# setup at SS, hold at both corners, as the stage left them
proc report_corners {name} {
  global build_dir repair_corners
  set handle [open $build_dir/reports/$name.txt w]
  set block [ord::get_db_block]
  set std_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
        && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / 1e6}]
      incr cells
    }
  }
  puts $handle [format "cells %d" $cells]
  puts $handle [format "std_area_um2 %.1f" $std_area]
  foreach corner $repair_corners {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    puts $handle [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f" $corner $setup $tns $hold]
  }
  close $handle
}

# worst paths at each corner, and those from the core reset's registers to the gated outputs
proc report_paths {name} {
  global build_dir repair_corners reset_carry gated_outputs
  set report $build_dir/reports/$name.paths.txt
  file delete $report
  foreach corner $repair_corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  }
  report_checks -scenes SS -from [get_cells [concat {*}[dict values $reset_carry]]] -to [get_ports $gated_outputs] \
    -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# registers on the data ports' paths
# The resets and the test inputs are left out: they reach every register by design.
proc port_registers {} {
  set found {}
  set inputs [get_ports -filter "direction == input && name != clk && name != pclk && name != rst_n && name != presetn && name != scan_en && name != test_mode"]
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

# mean arrival of clk at the spine's registers, as sign-off counts it
proc mean_register_arrival {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# arrival of clk at a slice's clock pin
proc slice_clock_arrival {inst corner} {
  sta::worst_slack_cmd max
  set pin [get_pins [string map {\\ ""} [$inst getName]]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [dict get $arrivals clk $corner]
}

# clock arrival at the port registers and the slices
# Arrivals are the midpoint of early and late, as sign-off measures them. A slice's registers are
# reached its insertion delay after its pin, which is compared with the spine registers' mean.
proc report_clock_arrivals {name} {
  global build_dir repair_corners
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
  foreach corner $repair_corners {
    set insertion [slice_insertion $corner]
    foreach inst [slice_instances] {
      set arrival [slice_clock_arrival $inst $corner]
      if {$arrival eq ""} {
        puts $handle "$corner [$inst getName]/clk: no clock arrives"
        continue
      }
      puts $handle [format "%s %s/clk %.1f ps, registers %.1f ps, %+.1f ps from the spine's mean" $corner \
        [$inst getName] [expr {$arrival * 1e12}] [expr {($arrival + $insertion) * 1e12}] \
        [expr {($arrival + $insertion - [dict get $means $corner]) * 1e12}]]
    }
  }
  close $handle
}

proc fillers {} {
  global vt_tags
  set names {}
  foreach tag $vt_tags {
    lappend names FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  return $names
}

proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# hold repair with delay cells
# The flow leaves out every *xp* cell, and with that the HB delay cells too, so the tree stage's
# hold repair at FF took 8,496 BUFx2 where HB4xp67 had served with 4,560. The delay cells are free
# for the hold repair only, so that no other repair takes them as buffers.
proc repair_hold {args} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use $delay_cells
  if {$failed} {
    error $message
  }
}

# DRCFILL patches of the detailed router on the supply nets
# A DRCFILL shape on the grid's M6 or M7 via landings that spans more than one split stack joins
# them into one shape taller than the deck allows (M6.W.2, M7.W.2). Every M6 or M7 fill on VDD or
# VSS, in the special wiring or in a regular wire, is written to the report with its size, and the
# report counts them by layer and by their longer side (the power stage's fills of one sub-stack
# are 534 nm at most). The count is a diagnosis, not a verdict: in an earlier form this check failed
# the route stage on 7,040 fills of 1.974 um, which turned out to be pdngen's and there since the
# power stage, and no sign-off ran on that route. The stage now goes on, and sign-off's drc group
# judges the layout; the count goes to the stage's figures. Returns the count.
proc check_supply_fill {report} {
  set block [ord::get_db_block]
  set patches {}
  set buckets {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "supply fill: no net $name"
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
          continue
        }
        lappend boxes [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        lappend boxes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach item $boxes {
      lassign $item kind layer x0 y0 x1 y1
      if {$layer ni {M6 M7}} {
        continue
      }
      set long [expr {max($x1 - $x0, $y1 - $y0)}]
      set bucket [expr {$long <= 100 ? "up to 100 nm" : ($long <= 640 ? "101 to 640 nm" : "over 640 nm")}]
      dict incr buckets "$layer $kind $bucket"
      lappend patches [format "%s %s %s %.3f %.3f %.3f %.3f" $name $layer $kind [expr {$x0 / 1e3}] \
        [expr {$y0 / 1e3}] [expr {$x1 / 1e3}] [expr {$y1 / 1e3}]]
    }
  }
  set handle [open $report w]
  puts $handle "M6 and M7 patches on the supply nets: [llength $patches]"
  foreach key [lsort [dict keys $buckets]] {
    puts $handle "  $key: [dict get $buckets $key]"
  }
  foreach patch $patches {
    puts $handle $patch
  }
  close $handle
  puts "supply fill: [llength $patches] M6 or M7 patches on VDD or VSS (see $report)"
  return [llength $patches]
}

# hold delay cells beside their loads
# The hold repair places a delay cell where the estimate puts it, and on a routed database its
# output net is routed only afterwards. At the fourth sign-off an HB4xp67 drove the long wire from
# ack_valid's input buffer to u_spine.u_ack.port_valid_q, and the path missed setup by 135.7 ps.
# Each delay cell that the repair added (an HB cell not in the given dict of names) is moved to the
# centre of its loads, so that the wire ahead of it stays on the stronger driver; the legalizer
# then places it. Returns the number moved.
proc move_delay_cells_to_loads {masters} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
