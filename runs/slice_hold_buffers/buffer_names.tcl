set build $::env(BUILD_DIR)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach tag {L R} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
foreach odb {9_detail_place.odb 10_cts.odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$odb
  set counts {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    regsub -all {[0-9]+} [$inst getName] N pattern
    if {[string length $pattern] > 30} { set pattern [string range $pattern 0 12]* }
    dict incr counts "$pattern [[$inst getMaster] getName]"
  }
  puts "== $odb"
  set list {}
  dict for {k v} $counts { lappend list [list $v $k] }
  foreach item [lrange [lsort -index 0 -integer -decreasing $list] 0 40] { puts $item }
}
