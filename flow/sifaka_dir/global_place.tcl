source flow/common.tcl
source flow/sifaka_dir/settings.tcl
source flow/scan_stitch.tcl
load_stage 4_scan.odb
read_constraints constraints/sifaka_dir.func.sdc
scan_enable_pace

# global placement in the spine
global_placement -timing_driven -timing_driven_net_reweight_overflow {64 29} -density 0.60 -pad_left 1 -pad_right 1
global_connect

# the station registers held by the floorplan are free again for legalization and repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# scan chains of the spine
# The spine's chains use the scan ports that reach no slice, also through the buffers that
# timing-driven placement may have put on a port's net. They are stitched by domain, cut from
# bands of the placement.
proc reaches_block {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [reaches_block [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set spine_ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && ![reaches_block [$bterm getNet]]} {
    lappend spine_ports [$bterm getName]
  }
}
set chains [stitch_chains $chain_limit {rst_n presetn} $sync_first_stage $spine_ports]
set handle [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
  puts $handle [join $chain " "]
}
close $handle
puts "stitched [llength $chains] chains on [llength $spine_ports] spine scan ports"

estimate_parasitics -placement
report_stage global_place
save_stage 5_global_place.odb
