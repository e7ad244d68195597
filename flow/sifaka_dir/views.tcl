source flow/sifaka_dir/backend.tcl

# one corner a session
# With several corners loaded, every view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set repair_corners [list $corner]
load_corners 10_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sifaka_dir.lef
  write_verilog $view_dir/sifaka_dir.v
  foreach mode {func shift} {
    file copy -force constraints/sifaka_dir.$mode.sdc $view_dir/sifaka_dir.$mode.sdc
  }
}

# ASAP7 has one set of extraction rules, so every corner's SPEF is the eco stage's extraction.
file copy -force $build_dir/10_final.spef $view_dir/sifaka_dir_$corner.spef

# constraints without the driving cell
# write_timing_model adds the clock port's driving cell to every arc, about 25 ps that the chip
# would count twice, so the views are written from a copy of the SDC without it.
set handle [open $top_sdc]
set lines [split [read $handle] \n]
close $handle
set view_sdc $view_dir/sifaka_dir_views.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $handle

# functional mode with the built tree and the routed parasitics
set ::clock_tree_built 1
read_sdc $view_sdc
read_parasitics $build_dir/10_final.spef
report_corners views_$corner
write_timing_model -library_name sifaka_dir_[string tolower $corner] $view_dir/sifaka_dir_$corner.lib
