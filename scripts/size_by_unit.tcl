read_db $::env(SIZE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set handle [open $::env(SIZE_OUT) w]

# one line a cell, then one a signal pin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  puts $handle [join [list I [$inst getName] [$master getName] [$master getType] $area] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    puts $handle [join [list P [$mterm getName] [$mterm getIoType] [$net getName]] "\t"]
  }
}
close $handle
