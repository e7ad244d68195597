# drivers and loads of the nets in the final DRC report's shorts, in the final database
set build $::env(BUILD_DIR)
source flow/dir_slice/backend.tcl
read_db $build/12_eco.odb
set block [ord::get_db_block]
set names {}
foreach report {route_drc.rpt eco_drc.rpt} {
  set handle [open $build/reports/$report]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {![string match net:* $name]} { dict set names $name 1 }
  }
  close $handle
}
foreach name [lsort [dict keys $names]] {
  if {$name in {VDD VSS}} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "$name: not in 12_eco.odb"; continue }
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend parts "[expr {[$iterm isOutputSignal] ? "from" : "to"}] [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
  }
  puts "$name: [join $parts {, }]"
}
