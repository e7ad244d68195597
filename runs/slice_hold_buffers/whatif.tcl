source $::env(HOLD_DIR)/setup.tcl

# port registers whose hold the repair left: setup room at SS with and without the buffers
proc port_setup {label} {
  set pins [get_pins {ack_data_q*/D ack_valid_q*/D}]
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
  }
  set hold 1e9
  foreach path [find_timing_paths -to $pins -path_delay min -scenes FF -group_path_count 1000 -endpoint_path_count 1] {
    set hold [expr {min($hold, [$path slack])}]
  }
  puts [format "%s: ack port registers setup SS %.1f ps, hold FF %.1f ps" $label [sta::time_sta_ui $worst] [sta::time_sta_ui $hold]]
}
port_setup "with the hold buffers"

set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_names [$inst getName] }
}
remove_buffers {*}$hold_names
estimate_parasitics -placement
port_setup "without them"

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match *u_sram* [get_full_name $pin]]} { lappend register_pins $pin }
}
proc mean_latency {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrivals clk $corner]} {
      set total [expr {$total + [dict get $arrivals clk $corner]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# worst hold at each macro's inputs, its clock offset, and the read and input setup
proc macro_report {label} {
  global register_pins
  sta::worst_slack_cmd max
  set means {}
  foreach corner {FF SS} { dict set means $corner [mean_latency $register_pins $corner] }
  puts "== $label"
  set below 0
  foreach inst [sram_instances] {
    set name [string map {\\ ""} [$inst getName]]
    set clock_pin [get_pins $name/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    set line [format "%-34s" $name]
    foreach corner {FF SS} {
      set offset [expr {([dict get $arrivals clk $corner] - [dict get $means $corner]) * 1e12}]
      set hold 1e9
      foreach path [find_timing_paths -to [get_pins $name/wd_in*] -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1] {
        set hold [expr {min($hold, [sta::time_sta_ui [$path slack]])}]
        if {$corner eq "FF" && [sta::time_sta_ui [$path slack]] < 15} { incr below }
      }
      append line [format "  %s offset %+6.1f hold %6.1f" $corner $offset $hold]
    }
    set read 1e9
    foreach path [find_timing_paths -from $clock_pin -path_delay max -scenes SS -group_path_count 1 -endpoint_path_count 1] {
      set read [sta::time_sta_ui [$path slack]]
    }
    set input 1e9
    foreach path [find_timing_paths -to [get_pins $name/wd_in*] -path_delay max -scenes SS -group_path_count 1 -endpoint_path_count 1] {
      set input [sta::time_sta_ui [$path slack]]
    }
    append line [format "  read setup SS %.1f input setup SS %.1f" $read $input]
    puts $line
  }
  puts "wd_in pins below 15 ps at FF: $below"
}
macro_report "as built, hold buffers removed"

# what-if: each macro's clock buffer beside its clock pin, at the top of the channel
set row_height 270
foreach inst [sram_instances] {
  set pin_box [[$inst findITerm clk] getBBox]
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  dict set original $buffer [$buffer getLocation]
  set master [$buffer getMaster]
  set macro_box [$inst getBBox]
  # the channel side of the pin
  if {[$pin_box xMin] > [$macro_box xMin] + 1000} {
    set x [expr {[$pin_box xMax] + 200}]
  } else {
    set x [expr {[$pin_box xMin] - [$master getWidth] - 200}]
  }
  set y [expr {([$pin_box yMin] / $row_height) * $row_height - $row_height}]
  $buffer setLocation $x $y
}
estimate_parasitics -placement
macro_report "clock buffer beside the clock pin, BUFx4f"

foreach buffer [dict keys $original] {
  $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
}
estimate_parasitics -placement
macro_report "clock buffer beside the clock pin, BUFx12f"

dict for {buffer location} $original {
  $buffer setLocation {*}$location
}
estimate_parasitics -placement
macro_report "clock buffer at the foot as built, BUFx12f"
