# Chains are stitched by location after the first global placement. Entry i
# of SCAN_CHAINS names the clock of the chain that ends on scan_out[i], or -
# where the RTL wires that chain alone. Where a block already drives
# scan_out[i], the level's own flops are appended to the block's chain;
# otherwise the chain starts at scan_in[i].

proc scan_clock_root { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match ICG* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm CLK] getNet]
      } else {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] } {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_next_flop { net } {
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] == "D" } {
      return $inst
    }
    if { [regexp {^(INV|BUF)} $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          set flop [scan_next_flop [$output getNet]]
          if { $flop != "" } {
            return $flop
          }
        }
      }
    }
  }
  return ""
}

proc scan_output_net { block inst } {
  set output [$inst findITerm QN]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  return [$output getNet]
}

proc scan_block_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

proc scan_drive_port { block port net } {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if { [llength [$old getBTerms]] > 0 } {
    return
  }
  set ties {}
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      # the old net keeps its loads, and would keep the port's name in the
      # written netlist, where it would short the port to the old driver
      $old rename "[string map {[ _ ] {}} $port]_chain"
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $old
}

# a flop whose data comes from an input port, through buffers at most
proc scan_port_fed { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set band [expr { 5 * [$block getDbUnitsPerMicron] }]

# flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}

# a synchronizer's first stage is followed by its second
set follower [dict create]
set followers {}
foreach insts [dict values $domains] {
  foreach inst $insts {
    if { [string match *stage1* [$inst getName]] } {
      set next [scan_next_flop [[$inst findITerm QN] getNet]]
      if { $next != "" } {
        dict set follower $inst $next
        lappend followers $next
      }
    }
  }
}

# serpentine order in bands of 5 um
set ordered [dict create]
dict for {clock insts} $domains {
  set keyed {}
  foreach inst $insts {
    if { [lsearch -exact $followers $inst] >= 0 } {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if { [dict exists $follower $inst] } {
      lappend order [dict get $follower $inst]
    }
  }
  # Chains neither start nor end on a register behind an input port (the
  # capture register), whose clock is set by its data pins, not by the mean
  # arrival that the scan ports' budgets count from.
  for { set start 0 } { $start < [llength $order] } { incr start } {
    set previous [lindex $order [expr { $start > 0 ? $start - 1 : [llength $order] - 1 }]]
    if { ![scan_port_fed [lindex $order $start]] && ![scan_port_fed $previous]
         && ![dict exists $follower $previous] } {
      break
    }
  }
  set order [concat [lrange $order $start end] [lrange $order 0 [expr { $start - 1 }]]]
  dict set ordered $clock $order
}

# chain segments per domain
set chains $::env(SCAN_CHAINS)
set segments [dict create]
foreach clock $chains {
  dict incr segments $clock
}
dict unset segments -
set pieces [dict create]
dict for {clock count} $segments {
  if { ![dict exists $ordered $clock] } {
    utl::error FLW 902 "No scan flops on clock $clock."
  }
  set order [dict get $ordered $clock]
  set start 0
  for { set i 1 } { $i <= $count } { incr i } {
    set end [expr { $i * [llength $order] / $count }]
    if { $i < $count && [dict exists $follower [lindex $order [expr { $end - 1 }]]] } {
      incr end
    }
    dict lappend pieces $clock [lrange $order $start [expr { $end - 1 }]]
    set start $end
  }
}
dict for {clock insts} $domains {
  if { ![dict exists $segments $clock] } {
    utl::warn FLW 903 "[llength $insts] scan flops on clock '$clock' are on no chain."
  }
}

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "first / last"]
set index 0
foreach clock $chains {
  if { $clock == "-" } {
    incr index
    continue
  }
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if { ![scan_block_driver $net] } {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  }
  set piece [lindex [dict get $pieces $clock] 0]
  dict set pieces $clock [lrange [dict get $pieces $clock] 1 end]
  foreach inst $piece {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
  }
  set last [lindex $piece end]
  if { [string match *stage1* [$last getName]] } {
    utl::error FLW 904 "Chain $index ends on synchronizer stage [$last getName]."
  }
  scan_drive_port $block "scan_out\[$index\]" $net
  puts $report [format "%-6d %-10s %6d  %s / %s" $index $clock [llength $piece] \
    [[lindex $piece 0] getName] [$last getName]]
  incr index
}
close $report
