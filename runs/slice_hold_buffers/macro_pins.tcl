# orientation and pin heights of each macro in 10_cts.odb
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
foreach tag {L R} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }
read_db $::env(BUILD_DIR)/10_cts.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set line "[$inst getName] [$inst getOrient]"
  foreach pin {clk ce_in we_in addr_in[0] wd_in[0] wd_in[127] rd_out[0] rd_out[127]} {
    set box [[$inst findITerm $pin] getBBox]
    append line [format " %s y %.2f" $pin [expr {[$box yMin] / 1000.0}]]
  }
  puts $line
}
