source flow/common.tcl
read_db $::env(BUILD_DIR)/12_eco.odb
set block [ord::get_db_block]
foreach name {hold18103 hold14130 hold18104 input12471 hold18105 hold14131 hold18106 _65300_ hold18107 {u_input.input_q[27]$_SDFFE_PN0N_} hold18008 hold14117 input12477 {u_input.input_q[32]$_SDFFE_PN0N_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { puts "$name missing"; continue }
  set box [$inst getBBox]
  puts [format "%-40s %8.2f %8.2f" $name [expr {[$box xMin]/1e3}] [expr {[$box yMin]/1e3}]]
}
foreach p {req_data[27] req_data[32]} {
  set bt [$block findBTerm $p]
  foreach bp [$bt getBPins] { foreach b [$bp getBoxes] { puts [format "%-40s %8.2f %8.2f" $p [expr {[$b xMin]/1e3}] [expr {[$b yMin]/1e3}]] } }
}
