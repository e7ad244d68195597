source flow/common.tcl
source flow/dir_slice/settings.tcl
source flow/scan_stitch.tcl

# the latest placement: detailed, else global, which is then legalized in this session only
set database ""
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  foreach stage {9_detail_place 7_global_place} {
    if {[file exists $build_dir/$stage.odb]} {
      set database $build_dir/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL no placed slice in $build_dir"
  exit 1
}
puts "checking $database"
read_db $database
if {[catch {check_placement} message]} {
  detailed_placement
}
set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc layer_index {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# settings
verdict [expr {abs($utilization - 0.56) < 1e-6}] "utilization setting $utilization (plan 0.56)"
verdict [expr {abs($channel_width - 14.0) < 1e-6}] "channel width setting $channel_width um (plan 14)"
verdict [expr {$pin_layer eq "M4"}] "pin layer setting $pin_layer (plan M4)"
verdict [expr {[layer_index $max_signal_layer] <= [layer_index M5]}] "top routing layer setting $max_signal_layer (at most M5)"
verdict [expr {$chain_limit <= 1000}] "chain length setting $chain_limit (at most 1000)"

# utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
}
set percent [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($percent - 56.0) <= 1.0}] [format "utilization %.2f%% (56 +/- 1)" $percent]

# macro row
set macro_count [llength $macros]
verdict [expr {$macro_count == 8}] "$macro_count macros (8)"
# Each macro stands at its slot of the plan's row (pairs of two macros around a 14 um channel,
# back to back), moved by less than two M3 pitches so that the first M3 track outside its pin edge
# lies 29 nm beyond that edge (the slice's macro placement gives the reason). A channel or a gap
# between pairs therefore differs from the plan by at most the two macros' moves.
set m3_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
if {$m3_tracks eq "NULL" || [$m3_tracks getNumGridPatternsX] != 1} {
  verdict 0 "one pattern of vertical M3 tracks"
  exit 1
}
lassign [$m3_tracks getGridX] m3_offset m3_second
set m3_pitch [expr {$m3_second - $m3_offset}]
set move_limit [expr {2 * $m3_pitch}]
set slots {}
foreach inst $macros {
  lassign [macro_slot [$inst getName]] bank pair
  set box [$inst getBBox]
  dict set slots $pair $bank $inst
  set want [expr {$bank == 0 ? "MY" : "R0"}]
  verdict [expr {[$inst getOrient] eq $want}] "[$inst getName] bank $bank in [$inst getOrient] ($want)"
  verdict [expr {[$box yMax] == [$die yMax]}] "[$inst getName] on the north edge"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
  set macro_width_nm [[$inst getMaster] getWidth]
  set slot_nm [expr {int(round(($pair * (2 * $macro_width_nm / 1e3 + $channel_width)
    + $bank * ($macro_width_nm / 1e3 + $channel_width)) * 1e3))}]
  set moved [expr {[$box xMin] - $slot_nm}]
  verdict [expr {abs($moved) <= $move_limit}] "[$inst getName] $moved nm from its slot (at most $move_limit)"
  if {$bank == 0} {
    set outside [expr {($m3_offset - [$box xMax]) % $m3_pitch}]
  } else {
    set outside [expr {([$box xMin] - $m3_offset) % $m3_pitch}]
  }
  verdict [expr {$outside == 29}] "[$inst getName] first M3 track $outside nm outside its pin edge (29)"
}
set spread [expr {2 * $move_limit / 1e3}]
for {set pair 0} {$pair < $macro_count / 2} {incr pair} {
  if {![dict exists $slots $pair 0] || ![dict exists $slots $pair 1]} {
    verdict 0 "pair $pair has an even and an odd macro"
    continue
  }
  set even [[dict get $slots $pair 0] getBBox]
  set odd [[dict get $slots $pair 1] getBBox]
  set channel [expr {([$odd xMin] - [$even xMax]) / 1e3}]
  verdict [expr {abs($channel - 14.0) <= $spread + 1e-6}] [format "pair %d channel %.3f um (14 +/- %.3f)" $pair $channel $spread]
  if {[dict exists $slots [expr {$pair + 1}] 0]} {
    set next [[dict get $slots [expr {$pair + 1}] 0] getBBox]
    set gap [expr {([$next xMin] - [$odd xMax]) / 1e3}]
    verdict [expr {$gap >= 0 && $gap <= $spread + 1e-6}] \
      [format "pairs %d and %d back to back (%.3f um apart, at most %.3f)" $pair [expr {$pair + 1}] $gap $spread]
  }
}

# keep-outs
set band_bottom [expr {[$die yMax] - [[[lindex $macros 0] getMaster] getHeight] - int(round($macro_halo * 1e3))}]
set intruders 0
foreach inst $cells {
  if {[[$inst getBBox] yMax] > $band_bottom} {
    incr intruders
  }
}
verdict [expr {$intruders == 0}] "$intruders cells in the macro band, its channels or the ${macro_halo} um halo"

# pins
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne "M4"} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend off_edge [$bterm getName]
  }
}
verdict [expr {![llength $off_edge]}] "signal pins on the east edge on M4 ([llength $off_edge] not: [lrange $off_edge 0 4])"

# routing layers
set top [layer_index M5]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
        lappend high [$net getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "no wire above M5 ([llength [lsort -unique $high]] nets)"

# scan chains
proc next_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_flops [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set chained {}
set flop_count 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
foreach bterm [lsort -dictionary -index 0 [lmap b [$block getBTerms] {
    expr {[string match scan_in* [$b getName]] ? [list [$b getName] $b] : [continue]}}]] {
  lassign $bterm name port
  set net [$port getNet]
  set chain {}
  set end ""
  while {$net ne "NULL"} {
    set next [next_flops $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained $item]} {
      break
    }
    dict set chained $item 1
    lappend chain $item
    set net [[$item findITerm QN] getNet]
  }
  if {![llength $chain]} {
    verdict 0 "$name starts no chain"
    continue
  }
  set domains [lsort -unique [lmap inst $chain {clock_root [$inst findITerm CLK]}]]
  set last [lindex $chain end]
  lassign [data_source [$last findITerm D]] kind source
  set first_stage [expr {[regexp $sync_first_stage [string map {\\ ""} [$last getName]]]
    || ($kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]
        && [clock_root [$source findITerm CLK]] ne [lindex $domains 0])}]
  verdict [expr {$end ne ""}] "$name reaches [expr {$end eq "" ? "no scan output" : $end}]"
  verdict [expr {[llength $chain] <= $chain_limit}] "$name holds [llength $chain] flops (at most $chain_limit)"
  verdict [expr {[llength $domains] == 1}] "$name in one clock domain ($domains)"
  verdict [expr {!$first_stage}] "$name does not end on a synchronizer's first stage"
}
verdict [expr {[dict size $chained] == $flop_count}] "[dict size $chained] of $flop_count scan flops on a chain"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
