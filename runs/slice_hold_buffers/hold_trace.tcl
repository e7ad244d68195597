source $::env(HOLD_DIR)/setup.tcl
set out $::env(HOLD_DIR)
puts "reference pins: [array names ::clock_arrival::chosen]"

proc sta_name {name} {
  return [string map {\\ ""} $name]
}

proc is_endpoint_master {name} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $name]
}

# hold buffers, by the repair's own instance names
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts "hold buffers [llength $hold_buffers]"

# macro pin edges: the bounding box of each macro's signal pins
set macro_edges {}
foreach inst [sram_instances] {
  set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    set xl [expr {min($xl, [$box xMin])}]; set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]; set yh [expr {max($yh, [$box yMax])}]
  }
  set mbox [$inst getBBox]
  lappend macro_edges [list [sta_name [$inst getName]] $xl $yl $xh $yh [$mbox xMin] [$mbox yMin] [$mbox xMax] [$mbox yMax]]
}
set handle [open $out/macros.tsv w]
foreach edge $macro_edges { puts $handle [join $edge \t] }
close $handle

# forward trace from each buffer to its endpoints
set handle [open $out/buffers.tsv w]
set endpoints {}
foreach buffer $hold_buffers {
  set open [list [[$buffer findITerm Y] getNet]]
  set seen {}
  set found {}
  set logic 0
  set chain 1
  while {[llength $open] && [dict size $seen] < 400} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [sta_name [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_endpoint_master $master]} {
        lappend found "[sta_name [$inst getName]]/[[$iterm getMTerm] getName]"
      } else {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr chain } else { incr logic }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend open [$output getNet] }
        }
      }
    }
  }
  set found [lsort -unique $found]
  foreach pin $found { dict set endpoints $pin 1 }
  lassign [$buffer getLocation] x y
  set master [$buffer getMaster]
  set cx [expr {($x + [$master getWidth] / 2) / 1000.0}]
  set cy [expr {($y + [$master getHeight] / 2) / 1000.0}]
  set input_net [[[$buffer findITerm A] getNet] getName]
  set output_net [[[$buffer findITerm Y] getNet] getName]
  puts $handle [join [list [$buffer getName] [$master getName] $cx $cy $input_net $output_net $logic [dict size $seen] [join $found ,]] \t]
}
close $handle
set handle [open $out/endpoints.txt w]
foreach pin [dict keys $endpoints] { puts $handle $pin }
close $handle
puts "endpoints [dict size $endpoints]"

proc endpoint_objects {names} {
  set pins {}
  set ports {}
  foreach name $names {
    if {[string first / $name] >= 0} { lappend pins $name } else { lappend ports $name }
  }
  set objects [get_pins $pins]
  if {[llength $ports]} { set objects [concat $objects [get_ports $ports]] }
  return $objects
}
set targets [endpoint_objects [dict keys $endpoints]]

# worst hold path to each served endpoint, with the buffers
foreach corner {FF SS} {
  report_checks -to $targets -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -format json -digits 2 > $out/with_$corner.json
  puts "$corner hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]"
}

# the same without them
# The repair's buffers are taken out of the database in memory only, so the slacks below are those
# that the repair started from, less the placement moves that followed it.
set hold_names {}
foreach buffer $hold_buffers { lappend hold_names [$buffer getName] }
remove_buffers {*}$hold_names
estimate_parasitics -placement
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr left }
}
puts "hold buffers left after removal $left"
foreach corner {FF SS} {
  report_checks -to $targets -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -format json -digits 2 > $out/without_$corner.json
  report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 15 \
    -format json -digits 2 > $out/without_all_$corner.json
  puts "$corner hold without buffers [sta::time_sta_ui [sta::worst_slack_scene $corner min]]"
}
