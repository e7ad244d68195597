source $::env(HOLD_DIR)/setup.tcl
set out $::env(HOLD_DIR)

# clock cells from the pin up to the port, nearest first
proc tree_branch {iterm} {
  set cells {}
  while {[llength $cells] < 40} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { break }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    lappend cells [string map {\\ ""} [$inst getName]]
    set iterm ""
    foreach input {A CLK} {
      set candidate [$inst findITerm $input]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set iterm $candidate; break }
    }
    if {$iterm eq ""} { break }
  }
  return $cells
}

# clock pin latency of every register and macro, early and late at each corner, and its leaf driver
sta::worst_slack_cmd max
set handle [open $out/clock_pins.tsv w]
foreach pin [concat [sta::all_registers -clock_pins] [sram_pins clk]] {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge eq "rise"} { dict set times $corner $side $time }
    }
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  set leaf [expr {$driver eq "" ? "" : [get_full_name [$driver instance]]}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set branch [tree_branch [$inst findITerm [get_property $pin lib_pin_name]]]
  lassign [$inst getLocation] x y
  foreach corner {FF SS} {
    if {![dict exists $times $corner]} { continue }
    puts $handle [join [list [get_full_name $pin] $corner [dict get $times $corner min] [dict get $times $corner max] $leaf \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $branch ,]] \t]
  }
}
close $handle
