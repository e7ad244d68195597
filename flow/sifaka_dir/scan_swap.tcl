source flow/common.tcl
source flow/sifaka_dir/settings.tcl
load_stage 3_power.odb

# scan flops of the spine
# Every DFFHQN of the spine becomes an SDFHx1 of the same flavour under the same name, with its
# select on scan_en, at the place that the floorplan gave it. The chains are stitched after global
# placement. The slices bring their own chains to their scan pins.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops"

# no flop of the spine may stay outside the chains
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}
global_connect

report_stage scan
save_stage 4_scan.odb
