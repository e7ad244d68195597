source flow/dir_slice/backend.tcl

# one corner a session
# With several corners loaded, every view takes the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set repair_corners [list $corner]

# stage and folder
# The final views come from the ECO stage (12_eco, views/). The top's flow reads those of the
# route stage (11_route, route_views/), so that it can start while the slice's ECO stage runs.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "12_eco"}]
set view_folder [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "views"}]
load_corners $view_stage.odb

# The routed views have a folder of their own, apart from the placement abstract.
set view_dir $build_dir/$view_folder
file mkdir $view_dir

# The abstract's obstructions cover the whole outline on every layer that they name, whatever the
# stage's wires, so that the views of every stage have the same obstructions and a top built on
# an early stage's abstract matches the final one. write_abstract_lef bounds them by the wires
# (0.247 um up at the clock tree stage, 0.031 um once routed).
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dir_slice.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "0 0 %g %g" [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
  set handle [open $view_dir/dir_slice.lef]
  set lines [split [read $handle] \n]
  close $handle
  set in_obs 0
  set changed 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "${indent}RECT  $outline ;"
      incr changed
    }
    lappend result $line
  }
  if {!$changed} {
    error "views: no obstruction in the abstract"
  }
  set handle [open $view_dir/dir_slice.lef w]
  puts -nonewline $handle [join $result \n]
  close $handle
}

# constraints without the driving cell
# write_timing_model adds the clock port's driving cell to every arc, about 25 ps that the top
# would count twice, so the views are written from a copy of the SDC without it.
set handle [open $slice_sdc]
set lines [split [read $handle] \n]
close $handle
set view_sdc $view_dir/dir_slice_views.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
close $handle

# functional mode with the built tree and the routed parasitics
# The clock tree stage's views (10_cts, cts_views/) have no extraction: their wires are estimated
# from placement, with the clock on M5 as the tree was built, so that a top run can start before
# the slice is routed. Sign-off and flat timing read the final views only.
set ::clock_tree_built 1
read_sdc $view_sdc
if {[file exists $build_dir/$view_stage.spef]} {
  read_parasitics $build_dir/$view_stage.spef
} elseif {$view_stage eq "10_cts"} {
  clock_wires_on_m5
  estimate_parasitics -placement
} else {
  error "views: no extraction $build_dir/$view_stage.spef for stage $view_stage"
}
report_corners views_$corner
write_timing_model -library_name dir_slice_[string tolower $corner] $view_dir/dir_slice_$corner.lib
