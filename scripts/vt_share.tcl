# usage: tclsh scripts/vt_share.tcl LEVEL NETLIST.v
#        openroad -exit -no_init scripts/vt_share.tcl with env VT_LEVEL and VT_INPUT (a .v or an .odb)
# Fill, tap and decap cells are left out. Hardened levels inside the given one count as macros.

set limit_pct 35.0
set hardened {dir_slice}
set physical_only {^(FILLER|FILLERxp5|TAPCELL|DECAP)}

proc fail {level message} {
  puts "vt_share $level FAIL: $message"
  exit 1
}

if {[llength $argv] == 2} {
  lassign $argv level input
} elseif {[info exists ::env(VT_LEVEL)] && [info exists ::env(VT_INPUT)]} {
  set level $::env(VT_LEVEL)
  set input $::env(VT_INPUT)
} else {
  puts "vt_share FAIL: give LEVEL and a netlist or database"
  exit 1
}
if {![file readable $input] || [file size $input] == 0} {
  fail $level "missing $input"
}

# masters of the level's own leaf instances
set masters {}
if {[file extension $input] eq ".odb"} {
  if {[info commands read_db] eq ""} {
    fail $level "a database needs openroad"
  }
  read_db $input
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail $level "$input holds [$block getName]"
  }
  foreach inst [$block getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set handle [open $input]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {\(\*.*?\*\)} $text "" text
  regsub -all {\mendmodule\M} $text "endmodule;" text

  # statements by module
  set module ""
  set contents {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module [string trimleft $name "\\"]
      regsub {\(.*} $module "" module
      dict set contents $module {}
    } elseif {$statement eq "endmodule"} {
      set module ""
    } elseif {$module eq ""} {
      fail $level "unparsed text outside a module: [string range $statement 0 60]"
    } elseif {[regexp {^(input|output|inout|wire|tri|supply0|supply1|assign)\M} $statement]} {
      continue
    } elseif {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
      dict lappend contents $module $master
    } else {
      fail $level "unparsed statement in $module: [string range $statement 0 60]"
    }
  }
  if {![dict exists $contents $level]} {
    fail $level "$input defines no module $level"
  }

  # the level's leaf cells, through its own submodules
  set pending [list $level]
  while {[llength $pending]} {
    set pending [lassign $pending module]
    foreach master [dict get $contents $module] {
      if {[dict exists $contents $master] && $master ni $hardened} {
        lappend pending $master
      } else {
        lappend masters $master
      }
    }
  }
}

# count
set total 0
set slvt 0
set flavours {}
foreach master $masters {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    continue
  }
  if {[regexp $physical_only $base]} {
    continue
  }
  incr total
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {$total == 0} {
  fail $level "no standard cell found in $input"
}
set pct [expr {100.0 * $slvt / $total}]
puts [format "vt_share %s slvt=%d total=%d pct=%.2f" $level $slvt $total $pct]
puts "  flavours: $flavours"
if {$pct > $limit_pct} {
  fail $level [format "%.2f%% SLVT is above %.0f%%" $pct $limit_pct]
}
exit 0
