source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 5_power.odb

# scan flops
# Every DFFHQN becomes an SDFHx1 of the same flavour under the same name. Its select goes to
# scan_en now, and its scan input is wired when the chains are stitched after global placement.
# SDFH has only an inverted output, so the chains invert from flop to flop.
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
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops"

# no flop may stay outside the chains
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
save_stage 6_scan.odb
