set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT ""} $vt]
}

proc read_lefs {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  foreach lef [env_list EXTRA_LEFS] {
    read_lef $lef
  }
}

# The slow corner unless FLOW_CORNER names TT or FF.
proc read_libraries {} {
  global platform_dir vt_tags
  set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
  set lib_dir $platform_dir/lib/NLDM
  foreach tag $vt_tags {
    # the newest release where the kit ships two
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib.gz]] end]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  foreach lib [env_list EXTRA_LIBS] {
    read_liberty $lib
  }
}

# cells the flow must not add, from the flow's settings
# make exports FLOW_DONT_USE; a stage started without it would be free to use every cell, as the
# top's sixth route was when its stages were run by hand (HB1xp67 delay cells as wire buffers).
proc apply_dont_use {} {
  if {![info exists ::env(FLOW_DONT_USE)] || $::env(FLOW_DONT_USE) eq ""} {
    error "FLOW_DONT_USE is not set"
  }
  foreach pattern [env_list FLOW_DONT_USE] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc load_stage {odb} {
  global build_dir
  read_libraries
  read_db $build_dir/$odb
  apply_dont_use
  setup_parasitics
}

proc setup_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
}

# Output of a command, printed and returned, so that a check can read the tool's own warnings.
proc captured {command} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    append text "\n\[ERROR\] $message\n"
  }
  return $text
}

# A constraint file that names anything missing stops the flow. OpenSTA reports such names as
# warnings and goes on, so its messages are read back.
proc read_constraints {sdc} {
  set text [captured [list read_sdc $sdc]]
  set problems [regexp -all -line -inline {^(\[(WARNING|ERROR)[^\]]*\]|Warning|Error).*$} $text]
  if {[llength $problems]} {
    error "$sdc: [join $problems {; }]"
  }

  # scan_en is left free in the flow so that shift paths are timed and repaired too
  unset_case_analysis [get_ports scan_en]

  # scan_en itself changes only between shift and capture, at the 10 ns shift pace
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Extracted parasitics, which must match the netlist net for net. OpenSTA only warns about a
# name that it cannot find (STA-1652) and times such a net without its wires, so that stops here.
proc read_parasitics {spef {corner ""}} {
  set command [list read_spef $spef]
  if {$corner ne ""} {
    set command [list read_spef -corner $corner $spef]
  }
  set text [captured $command]
  set problems [regexp -all -line -inline {^\[(WARNING|ERROR) STA-[^\]]*\].*$} $text]
  if {[llength $problems]} {
    error "$spef: [llength $problems] problems, first: [lindex $problems 0]"
  }
}

proc save_stage {odb} {
  global build_dir
  write_db $build_dir/$odb.tmp
  file rename -force $build_dir/$odb.tmp $build_dir/$odb
}

proc report_stage {name} {
  global build_dir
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
    } else {
      set std_area [expr {$std_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts $handle [format "cells %d" $cells]
  puts $handle [format "std_area_um2 %.1f" $std_area]
  puts $handle [format "macro_area_um2 %.1f" $macro_area]
  if {$core_area > 0} {
    puts $handle [format "utilization_pct %.2f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
  }
  if {[llength [sta::all_clocks]]} {
    puts $handle [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  }
  close $handle
}
