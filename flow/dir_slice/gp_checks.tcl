source flow/common.tcl
source flow/dir_slice/settings.tcl
load_stage 7_global_place.odb
set block [ord::get_db_block]
set failures {}

# constraints
# read_constraints already stops on a name that matches nothing
if {[catch {read_constraints constraints/dir_slice.func.sdc} message]} {
  lappend failures "constraints: $message"
}
estimate_parasitics -placement

# unconstrained endpoints, unclocked registers, loops
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}]
foreach line [split $text \n] {
  if {[regexp {^(\[(WARNING|ERROR)|Warning|Error)} $line]} {
    lappend failures "check_setup: $line"
  }
}
set text [captured {report_checks -unconstrained -path_delay max -format end -group_path_count 20}]
if {[regexp -line {^.*\(unconstrained\).*$} $text line]} {
  lappend failures "unconstrained path: [string trim $line]"
}

# macros inside the die, fixed and apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] leaves the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# legal placement
# The cells are legalized in this session only, so that check_placement judges macros, taps and
# whether the global placement can be made legal at all.
detailed_placement
set text [captured {check_placement -verbose}]
if {[regexp -line {^\[(ERROR|WARNING).*$} $text line]} {
  lappend failures "check_placement: $line"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  set errors $build_dir/reports/power_grid_$net.rpt
  file delete $errors
  set text [captured [list check_power_grid -net $net -error_file $errors]]
  if {[regexp -line {^\[(ERROR|WARNING) PSM.*$} $text line]} {
    lappend failures "check_power_grid $net: $line"
  }
  if {[file exists $errors] && [file size $errors] > 0} {
    lappend failures "check_power_grid $net: see $errors"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks failed after global placement"
}
set handle [open $build_dir/reports/gp_checks.txt w]
puts $handle "constraints, endpoints, macros and supplies passed"
close $handle
