source flow/common.tcl
source flow/dir_slice/settings.tcl

read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design dir_slice
apply_dont_use

# standard-cell area at placement
# Flops are counted at the size of their scan twin, which replaces them after the floorplan, and
# repair_design and the taps are given an allowance.
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_[lindex $vt_tags 0]]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
set std_area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQN* [$master getName]]} {
    set area $scan_area
  }
  set std_area [expr {$std_area + $area}]
}
set std_area [expr {$std_area * (1.0 + $repair_allowance)}]

# core from the macro row
# Four facing pairs of macros, each an even-bank macro, a channel and an odd-bank macro, stand back
# to back along the north edge, so the row sets the width.
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / 1e3}]
set macro_height [expr {[$macro getHeight] / 1e3}]
set macro_area [expr {$macro_width * $macro_height}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set site_width 0.054
set core_width [expr {ceil([llength $macros] / 2 * $pair_width / $site_width) * $site_width}]
set core_area [expr {([llength $macros] * $macro_area + $std_area) / $utilization}]

# The macros end at the north edge, so the height is a whole number of M4 pitches to keep their pins
# on track. The core starts one row above the south edge, so that its first ground rail lies inside
# the die and reaches the straps. It ends short of the east edge, so that the rails and straps keep
# clear of the pins there.
set track_pitch 0.048
set row_height 0.27
set die_height [expr {round(($core_area / $core_width + $row_height) / $track_pitch) * $track_pitch}]

# outline fixed at RTL freeze
# A netlist that needs less area keeps the frozen height, so the top and the hand-off views stay as
# they are; one that needs more stops here, since the outline never grows.
if {$die_height > $frozen_die_height + 1e-6} {
  error [format "floorplan: %.1f um2 of cells need a die %.3f um high, over the frozen %.3f um" \
    $std_area $die_height $frozen_die_height]
}
puts [format "floorplan: %.3f um from the cells' area, %.3f um as frozen" $die_height $frozen_die_height]
set die_height $frozen_die_height
puts [format "floorplan: %d macros, std area %.1f um2, die %.3f x %.3f um" \
  [llength $macros] $std_area [expr {$core_width + $pin_margin}] $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + $pin_margin}] $die_height] \
  -core_area [list 0 $row_height $core_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

# the tie cells of the netlist each get one load
repair_tie_fanout -separation 0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_[lindex $vt_tags 0]/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]/H] 0]

save_stage 2_floorplan.odb
