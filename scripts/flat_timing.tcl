# usage: env FLAT_MODE=func|shift FLAT_CORNER=SS|FF FLAT_SLICE_NETLIST=... FLAT_SLICE_SPEF=...
#            FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... [FLAT_SDC=...] [FLAT_REPORTS=dir] sta -no_splash -exit scripts/flat_timing.tcl

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : ""}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]

proc fail {message} {
  global mode corner
  puts "flat_timing $mode $corner FAIL: $message"
  exit 1
}

proc input_file_path {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing $path"
  }
  return $path
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return [input_file_path $::env($name)]
}

proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $args 0] stopped: $message"
  }
  return $text
}

# Warnings while linking or reading parasitics and constraints mean a name that matched nothing or a
# line that was not read, so they stop the check. OpenSTA only prints them, so each step is logged.
proc quietly {step script} {
  global reports
  set log $reports/$step.log
  log_begin $log
  set failed [catch {uplevel 1 $script} message]
  log_end
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {$failed} {
    fail "$step stopped: $message"
  }
  set warnings [regexp -all -line -inline {^(Warning|Error|\[WARNING|\[ERROR).*$} $text]
  if {[llength $warnings]} {
    fail "$step gave [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

if {$mode ni {func shift}} {
  fail "FLAT_MODE must be func or shift"
}
if {$corner ni {SS FF}} {
  fail "FLAT_CORNER must be SS or FF"
}
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set slice_spef [input_file FLAT_SLICE_SPEF]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
if {![info exists ::env(FLAT_SDC)]} {
  set ::env(FLAT_SDC) constraints/sifaka_dir.$mode.sdc
}
set sdc [input_file FLAT_SDC]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks/flat_timing"}]/$mode.$corner
file mkdir $reports

# liberty, the flavours that the netlists use
set flavours {}
foreach netlist [list $slice_netlist $top_netlist] {
  set handle [open $netlist]
  foreach {- flavour} [regexp -all -inline {_ASAP7_75t_(R|L|SL)\M} [read $handle]] {
    dict set flavours $flavour 1
  }
  close $handle
}
if {![dict size $flavours]} {
  fail "no ASAP7 cell in the netlists"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's Liberty puts timing groups on some output pins, which OpenSTA reports and skips.
suppress_msg 1212
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour [dict keys $flavours] {
  set vt ${flavour}VT
  dict for {group date} $groups {
    read_liberty [input_file_path $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz]
  }
  read_liberty [input_file_path $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty [input_file_path $lib_dir/fakeram_256x128.lib]

# netlists
quietly link {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design sifaka_dir
}
set copies {}
foreach cell [get_cells -filter "ref_name == dir_slice"] {
  lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
if {![llength $copies]} {
  fail "sifaka_dir holds no dir_slice"
}

# parasitics, the top's and each copy's
quietly parasitics {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $slice_spef
  }
}

# constraints, with the built trees
set ::clock_tree_built 1
quietly constraints {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SRAM has a typical view only, so it is derated by 10% as the slice's constraints do.
set sram [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram
set_timing_derate -early -cell_check 1.10 $sram
set_timing_derate -late -cell_check 1.10 $sram

# annotation
set annotation [captured report_parasitic_annotation -report_unannotated]
set handle [open $reports/annotation.rpt w]
puts $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  fail "unread annotation report, see $reports/annotation.rpt"
}

# A driver whose net has no load has no parasitics to annotate: unread inputs and unused macro outputs.
set unannotated 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unread line in the annotation report: $name"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr unannotated
  }
}
if {[llength [split [string trim $listed] "\n"]] != $count && $count > 0} {
  fail "the annotation report lists other than $count drivers"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set handle [open $reports/paths.rpt w]
puts $handle [captured report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}]
puts $handle [captured report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}]
puts $handle [captured report_tns]
close $handle
puts [captured report_checks -path_delay max -format end]
puts [captured report_checks -path_delay min -format end]

set problems {}
if {$setup < 0} {
  lappend problems "negative setup slack"
}
if {$hold < 0} {
  lappend problems "negative hold slack"
}
if {$unannotated + $partial > 0} {
  lappend problems "$unannotated unannotated and $partial partly annotated loaded drivers"
}
set summary [format "setup %.1f ps, hold %.1f ps, %d slice copies, flavours %s" $setup $hold [llength $copies] [dict keys $flavours]]
if {[llength $problems]} {
  fail "$summary; [join $problems {, }] (paths in $reports)"
}
puts "flat_timing $mode $corner PASS: $summary"
exit 0
