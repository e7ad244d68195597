# scan chains by placement, shared by both levels

# The clock port that reaches a clock pin through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop or port that drives a pin through buffers and inverters.
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return ""
}

# The scan flops whose D a pin reaches through at most three logic cells, such as a
# synchronizer's clear gate.
proc data_sinks {iterm} {
  set nets [list [$iterm getNet]]
  set sinks {}
  for {set depth 0} {$depth <= 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          continue
        }
        set inst [$other getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$other getMTerm] getName] eq "D"} {
            lappend sinks $inst
          }
        } elseif {![regexp {^(DFF|ICG|DHL|DLL|TIE)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $sinks]
}

# Removes the cells that drove only a disconnected scan output (the RTL's constant, through tie
# cells, buffers and inverters), with their nets. A buffer left on the port's old net would drive
# a second net of the port's name in the written netlist.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      set next "NULL"
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

proc net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Chains are cut from horizontal bands of one clock domain, each running west along the lower half
# of its band and back east along the upper half, so that both ends lie near the east edge pins.
# A chain never ends on a synchronizer's first stage, which is a flop fed from another domain or
# from an asynchronous port, or one that the settings name. A first stage's output feeds its own
# second stage next in the chain, so that the scan path adds no second load and no long wire to
# the node that may be metastable. Chains use the scan_in ports given, or every scan_in port when
# none are.
proc stitch_chains {chain_limit async_ports first_stage_pattern {scan_ports {}}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root eq ""} {
        error "no clock port reaches [$inst getName]"
      }
      dict lappend flops $root $inst
    }
  }
  set domain_of {}
  dict for {root members} $flops {
    foreach inst $members {
      dict set domain_of $inst $root
    }
  }
  set first_stages {}
  dict for {inst root} $domain_of {
    lassign [data_source [$inst findITerm D]] kind source
    if {($kind eq "port" && $source in $async_ports)
        || ($kind eq "cell" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $root)
        || [regexp $first_stage_pattern [string map {\\ ""} [$inst getName]]]} {
      dict set first_stages $inst 1
    }
  }

  # second stages, the one flop of the same domain whose D a first stage drives
  set second_stage {}
  dict for {first root} $first_stages {
    set root [dict get $domain_of $first]
    set seconds [lmap inst [data_sinks [$first findITerm QN]] {
      expr {[dict exists $domain_of $inst] && [dict get $domain_of $inst] eq $root
        && ![dict exists $first_stages $inst] ? $inst : [continue]}
    }]
    if {[llength $seconds] == 1} {
      dict set second_stage $first [lindex $seconds 0]
    }
  }

  if {[llength $scan_ports]} {
    set inputs [lsort -dictionary $scan_ports]
  } else {
    set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
      expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
  }
  set total 0
  dict for {root members} $flops {
    incr total [llength $members]
  }
  set ports [llength $inputs]
  # each domain gets the chains that its limit needs, and the spare ports go one by one to the
  # domain with the longest chains
  set plan {}
  set used 0
  dict for {root members} [lsort -stride 2 -index 0 $flops] {
    set count [expr {max(1, int(ceil(double([llength $members]) / $chain_limit)))}]
    dict set plan $root $count
    incr used $count
  }
  if {$used > $ports} {
    error "the domains need $used chains of at most $chain_limit flops, and the design has $ports scan ports"
  }
  for {} {$used < $ports} {incr used} {
    set longest ""
    dict for {root count} $plan {
      set length [expr {double([llength [dict get $flops $root]]) / $count}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $root
        set longest_length $length
      }
    }
    dict incr plan $longest
  }

  set report {}
  set port 0
  dict for {root count} $plan {
    set members [lsort -real -index 1 [lmap inst [dict get $flops $root] {
      lassign [$inst getLocation] x y
      list $inst $y $x
    }]]
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
      set half [expr {[llength $band] / 2}]
      set order [concat \
        [lsort -real -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -real -increasing -index 2 [lrange $band $half end]]]
      set order [lmap item $order {lindex $item 0}]
      foreach first [dict keys $second_stage] {
        set second [dict get $second_stage $first]
        set at [lsearch -exact $order $second]
        if {[lsearch -exact $order $first] < 0 || $at < 0} {
          continue
        }
        set order [lreplace $order $at $at]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
      }
      set last [expr {[llength $order] - 1}]
      for {set index $last} {$index > 0 && [dict exists $first_stages [lindex $order $index]]} {incr index -1} {}
      if {$index != $last} {
        set moved [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $moved
      }
      set scan_in [$block findBTerm [lindex $inputs $port]]
      set scan_out [$block findBTerm [string map {scan_in scan_out} [lindex $inputs $port]]]
      if {$scan_out eq "NULL"} {
        error "no [string map {scan_in scan_out} [lindex $inputs $port]] beside [lindex $inputs $port]"
      }
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$port"]
        $scan_in connect $previous
      }
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [net_of_output $block [$inst findITerm QN]]
      }
      set old_net [$scan_out getNet]
      if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
      }
      $scan_out connect $previous
      set end [lindex $order end]
      set firsts 0
      set paired 0
      foreach inst $order next [lrange $order 1 end] {
        if {[dict exists $first_stages $inst]} {
          incr firsts
          if {[dict exists $second_stage $inst] && [dict get $second_stage $inst] eq $next} {
            incr paired
          }
        }
      }
      lappend report [list [lindex $inputs $port] $root [llength $order] [$end getName] \
        [dict exists $first_stages $end] $firsts $paired]
      incr port
    }
  }
  return $report
}
