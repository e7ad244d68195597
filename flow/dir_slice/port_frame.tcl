source flow/common.tcl

# slice database and constraints, as its sign-off times them
# PORT_ODB and PORT_SPEF name the final database and its extraction, PORT_MODE the mode and
# PORT_OUT the report. The clock at the slice's registers is read at the reference register that
# the constraints' port delays count from.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set mode $::env(PORT_MODE)
read_libraries
read_db $::env(PORT_ODB)
read_parasitics $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/dir_slice.$mode.sdc

# earliest and latest rising arrival at a clock pin or port
proc clock_times {pin} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  set early [tcl::mathfunc::min {*}[dict values $found]]
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  set late [tcl::mathfunc::max {*}[dict values $found]]
  return [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

set names [array names ::clock_arrival::chosen clk,*]
if {[llength $names] != 1} {
  error "port_frame: the constraints chose [llength $names] reference registers for clk"
}
set reference [string range [lindex $names 0] 4 end]
lassign [clock_times $::clock_arrival::chosen([lindex $names 0])] reference_early reference_late
# the clock pin's time is that of the nearest load of its net, with the driving cell's delay
set port_early {}
set port_late {}
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  lassign [clock_times $load] early late
  lappend port_early $early
  lappend port_late $late
}
if {![llength $port_early]} {
  error "port_frame: the clk net has no loads"
}
set port_early [tcl::mathfunc::min {*}$port_early]
set port_late [tcl::mathfunc::min {*}$port_late]

# The slice's port delays count from the reference register. The top measures its paths from the
# slice's clock pin, so each side needs the reference's latency from that pin: early against a
# late pin for the hold of an input, late against an early pin for its setup, and the reverse for
# an output.
set handle [open $::env(PORT_OUT) w]
puts $handle "run $::env(PORT_RUN)"
puts $handle "database $::env(PORT_ODB), parasitics $::env(PORT_SPEF), mode $mode, corner $corner"
puts $handle [format "reference %s early %.1f late %.1f" $reference $reference_early $reference_late]
puts $handle [format "clk_pin early %.1f late %.1f" $port_early $port_late]
puts $handle [format "input_min %.1f" [expr {$reference_early - $port_late}]]
puts $handle [format "input_max %.1f" [expr {$reference_late - $port_early}]]
puts $handle [format "output_min %.1f" [expr {$reference_late - $port_early}]]
puts $handle [format "output_max %.1f" [expr {$reference_early - $port_late}]]
close $handle
