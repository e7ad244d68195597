source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 9_detail_place.odb

# The placement abstract has a folder of its own, so that it never stands in for the routed views.
set view_dir $build_dir/abstract
file mkdir $view_dir

# abstract for the top's floorplan, written with the slow corner
set corner $::env(FLOW_CORNER)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/dir_slice.lef
}

# timing view of the placed slice at this session's corner, ideal clock, functional mode
read_constraints constraints/dir_slice.func.sdc
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set view $view_dir/dir_slice_$corner.lib
write_timing_model -library_name dir_slice_[string tolower $corner] $view

# Before the clock tree the slice's clock is ideal, but the model takes the unbuffered clock net's
# delay (several ns) as insertion delay, so its clock tree arcs are dropped until a tree exists.
# The clock pin also carries the whole unbuffered net (about 1.4 pF), which the top would have to
# drive, so it is given the input capacitance of the tree's root buffer instead.
set root_pin [lindex [get_lib_pins */BUFx12f_ASAP7_75t_[lindex $vt_tags 0]/A] 0]
set root_capacitance [format "%.4f" [get_property $root_pin capacitance]]
set handle [open $view]
set lines [split [read $handle] \n]
close $handle
set kept {}
set group {}
set depth 0
set in_clock 0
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
  if {[regexp {^\s*pin\("?clk"?\)} $line]} {
    set in_clock 1
  } elseif {[regexp {^\s*pin\(} $line]} {
    set in_clock 0
  }
  if {$in_clock && [regexp {^(\s*capacitance\s*:\s*)[\d.]+;} $line -> prefix]} {
    set line "$prefix$root_capacitance;"
  }
  lappend kept $line
}
set handle [open $view w]
puts -nonewline $handle [join $kept \n]
close $handle
