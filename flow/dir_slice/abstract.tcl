source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 9_detail_place.odb

# abstract for the top's floorplan, written with the slow corner
set corner $::env(FLOW_CORNER)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dir_slice.lef
}

# timing view of the placed slice at this session's corner, ideal clock, functional mode
read_constraints constraints/dir_slice.func.sdc
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set view $build_dir/dir_slice_$corner.lib
write_timing_model -library_name dir_slice_[string tolower $corner] $view

# Before the clock tree the slice's clock is ideal, but the model takes the unbuffered clock net's
# delay (several ns) as insertion delay, so its clock tree arcs are dropped until a tree exists.
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group \n]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set handle [open $view w]
puts -nonewline $handle [join $kept \n]
close $handle
