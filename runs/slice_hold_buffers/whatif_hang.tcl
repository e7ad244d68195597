source $::env(HOLD_DIR)/setup.tcl

# the tree stage's own procs, read from the flow script so that the what-if runs its code unchanged
set handle [open flow/dir_slice/cts.tcl]
set command ""
foreach line [split [read $handle] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (tree_nets|net_arrival|mean_register_arrival|sram_clock_arrival|hang_srams|sram_offset) } $command]} {
      eval $command
    }
    set command ""
  }
}
close $handle

set hold_names {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend hold_names [$inst getName] }
}
remove_buffers {*}$hold_names
estimate_parasitics -placement

# the macros' netlist clock net and their buffers, as the stage knew them
set sram_clock_nets {}
set sram_buffers {}
foreach inst [sram_instances] {
  dict set sram_clock_nets [$inst getName] clk
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { dict set sram_buffers [$inst getName] [$iterm getInst] }
  }
}

proc report_macros {label} {
  puts "== $label"
  set below 0
  set worst 1e9
  foreach inst [sram_instances] {
    set name [string map {\\ ""} [$inst getName]]
    set line [format "%-34s" $name]
    foreach corner {FF SS} {
      set offset [expr {([sram_clock_arrival $inst $corner] - [mean_register_arrival $corner]) * 1e12}]
      set hold 1e9
      foreach path [find_timing_paths -to [get_pins $name/wd_in*] -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        set hold [expr {min($hold, $slack)}]
        if {[info exists ::dump]} { puts $::dump [format "%s\t%s\t%.2f" [get_full_name [$path pin]] $corner $slack] }
        if {$slack < 15} { incr below }
      }
      append line [format "  %s offset %+6.1f hold %6.1f" $corner $offset $hold]
    }
    set read [sta::time_sta_ui [[lindex [find_timing_paths -from [get_pins $name/clk] -path_delay max -scenes SS -group_path_count 1] 0] slack]]
    append line [format "  read setup SS %.1f" $read]
    puts $line
  }
  puts "wd_in checks below 15 ps (FF and SS): $below"
}
report_macros "as built"

# buffer beside the clock pin, then the stage's own choice of tree net for the same target
set row_height 270
foreach inst [sram_instances] {
  set buffer [dict get $sram_buffers [$inst getName]]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set master [$buffer getMaster]
  if {[$pin_box xMin] > [$macro_box xMin] + 1000} {
    set x [expr {[$pin_box xMax] + 200}]
  } else {
    set x [expr {[$pin_box xMin] - [$master getWidth] - 200}]
  }
  $buffer setLocation $x [expr {([$pin_box yMin] / $row_height) * $row_height - $row_height}]
}
estimate_parasitics -placement
hang_srams $::env(HOLD_OFFSET) FF
set dump [open $::env(HOLD_DIR)/whatif_pins_$::env(HOLD_OFFSET).tsv w]
report_macros "buffer beside the clock pin, hung again for $::env(HOLD_OFFSET) s at FF"
close $dump
