source flow/sifaka_dir/backend.tcl
load_corners 9_eco.odb

# nets named like a cell
# yosys rejects a netlist in which a cell and a wire share a name ("Cannot add cell clock_input
# because a signal with the same name was already created"). The placement and tree stages name
# their own nets apart from their cells; this stage renames any net of the routed database that
# still shares a cell's name, so that a database made before that change can be signed off; in a
# later one it finds nothing to rename. The wires stay as they are.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    lappend renamed "$name $new"
  }
}
set handle [open $build_dir/reports/names.txt w]
puts $handle "renamed [llength $renamed]"
foreach pair $renamed {
  puts $handle $pair
}
close $handle
puts "names: [llength $renamed] nets renamed"

save_stage 10_final.odb
write_def $build_dir/10_final.def
write_verilog $build_dir/10_final.v

# extraction under the new names, for the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
