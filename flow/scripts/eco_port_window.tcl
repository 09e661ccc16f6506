# port windows on the routed database, sourced by eco_repair.tcl
# At SS a core_clk input's data must arrive between the port register's late
# clock plus hold and its early clock less setup, both counted from the
# reference register's arrival, so the window for the path's delay is 16 to
# 19 ps wide (lane-16 sign-off). The last hold buffer before the register
# (BUFx2, 20 to 29 ps at SS) is wider than that: lane-16's
# agg_delayed[75] path missed setup by 16.6 ps with its hold buffer and kept
# hold by 30.7 ps at SS and 29.6 ps at FF, while without the buffer its
# setup would read +12 ps and its hold +5 ps. The flavour tune of the flow's
# earlier stages (port_hold.tcl) can only remove a buffer before routing,
# where the estimates put these paths within their windows.
#
# Here, on extracted wires, each port register whose setup slack lies below
# ECO_WINDOW_RANGE ps takes the best of: its last hold buffer and the cell
# that drives it (the port buffer, if it drives nothing else) each in every
# flavour, or the hold buffer taken out with the driver in every flavour.
# The score is port_hold.tcl's: the smaller of setup slack and hold slack
# above PORT_HOLD_MARGIN. A removal is judged from the buffer's own delays
# on the setup path and on each corner's hold path, less ECO_WINDOW_WIRE ps
# for the changed wire on each side, and taken only if it gains
# ECO_WINDOW_GAIN ps over the best kept configuration. Flavours share their
# layout, so only the nets of a removed buffer are routed again.
set window_range $::env(ECO_WINDOW_RANGE)
set window_wire $::env(ECO_WINDOW_WIRE)
set window_gain $::env(ECO_WINDOW_GAIN)
set window_margin $::env(PORT_HOLD_MARGIN)

proc window_slack {pin side {corner ""}} {
  set args [list -to $pin -path_delay $side]
  if {$corner ne ""} {
    lappend args -corner $corner
  }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    error "port window: no $side path to [get_full_name $pin]"
  }
  return [get_property $path slack]
}

# a cell's delay from its input to its output on the worst path of a side
proc window_cell_delay {pin side corner cell} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  set times {}
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] in [list $cell/A $cell/Y]} {
      lappend times [get_property $point arrival]
    }
  }
  if {[llength $times] != 2} {
    error "port window: $cell is not on the $side path to [get_full_name $pin] at $corner"
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}

proc window_flavours {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $name -> base]} {
    return [list $name]
  }
  return [list ${base}_R ${base}_L ${base}_SL]
}

proc window_swap {inst master_name} {
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
  }
}

# the figures of one configuration: kept score, and the score with the hold
# buffer taken out (or -1e9 where it may not go)
proc window_scores {pin hold removable} {
  global window_margin window_wire
  set setup [window_slack $pin max]
  set hold_slow [window_slack $pin min slow]
  set hold_fast [window_slack $pin min fast]
  set kept [expr {min($setup, min($hold_slow, $hold_fast) - $window_margin)}]
  set without -1e9
  if {$removable} {
    set name [$hold getName]
    set without_setup [expr {$setup + [window_cell_delay $pin max slow $name] - $window_wire}]
    set without_hold [expr {min($hold_slow - [window_cell_delay $pin min slow $name],
                                 $hold_fast - [window_cell_delay $pin min fast $name]) - $window_wire}]
    set without [expr {min($without_setup, $without_hold - $window_margin)}]
  }
  return [list $kept $without]
}

set block [ord::get_db_block]
set window_tried 0
set window_removed 0
set window_swapped 0
set window_low 1e9
set window_lines {}
foreach hold [$block getInsts] {
  if {![string match port_hold_* [$hold getName]]} {
    continue
  }
  set output [[$hold findITerm Y] getNet]
  set input [[$hold findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [llength [$output getITerms]] != 2} {
    continue
  }
  set load ""
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $hold} {
      set load $iterm
    }
  }
  if {![[[$load getInst] getMaster] isSequential]} {
    continue
  }
  set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  if {[window_slack $pin max] >= $window_range} {
    continue
  }
  incr window_tried
  # the driver: a cell (never the port itself) that drives only this buffer
  set driver_iterm [$input getFirstOutput]
  set driver ""
  if {$driver_iterm ne "NULL" && [llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0} {
    set driver [$driver_iterm getInst]
  }
  set removable [expr {$driver ne ""}]
  set hold_master [[$hold getMaster] getName]
  set driver_master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
  set driver_choices [expr {$driver eq "" ? [list ""] : [window_flavours $driver]}]

  set best_kept -1e9
  set best_kept_config [list $driver_master $hold_master]
  set best_without -1e9
  set best_without_driver $driver_master
  set start_score ""
  foreach driver_choice $driver_choices {
    if {$driver ne ""} {
      window_swap $driver $driver_choice
    }
    foreach hold_choice [window_flavours $hold] {
      window_swap $hold $hold_choice
      lassign [window_scores $pin $hold $removable] kept without
      if {$driver_choice eq $driver_master && $hold_choice eq $hold_master} {
        set start_score $kept
      }
      if {$kept > $best_kept + 0.1} {
        set best_kept $kept
        set best_kept_config [list $driver_choice $hold_choice]
      }
      if {$without > $best_without + 0.1} {
        set best_without $without
        set best_without_driver $driver_choice
      }
    }
  }
  window_swap $hold $hold_master
  if {$driver ne ""} {
    window_swap $driver $driver_master
  }
  set endpoint [get_full_name $pin]
  if {$removable && $best_without > $best_kept + $window_gain} {
    window_swap $driver $best_without_driver
    if {$best_without_driver ne $driver_master} {
      set ::was([$driver getName]) [list $best_without_driver {*}[$driver getLocation]]
      incr window_swapped
    }
    $load disconnect
    $load connect $input
    lappend window_lines [format "port window: %s %.1f -> %.1f ps, %s out, %s %s" $endpoint $start_score \
      $best_without [$hold getName] [$driver getName] $best_without_driver]
    odb::dbInst_destroy $hold
    odb::dbNet_destroy $output
    lappend ::eco_nets $input
    incr window_removed
    set window_low [expr {min($window_low, $best_without)}]
    continue
  }
  lassign $best_kept_config driver_choice hold_choice
  if {$driver ne "" && $driver_choice ne $driver_master} {
    window_swap $driver $driver_choice
    set ::was([$driver getName]) [list $driver_choice {*}[$driver getLocation]]
    incr window_swapped
  }
  if {$hold_choice ne $hold_master} {
    window_swap $hold $hold_choice
    set ::was([$hold getName]) [list $hold_choice {*}[$hold getLocation]]
    incr window_swapped
  }
  if {$driver_choice ne $driver_master || $hold_choice ne $hold_master} {
    lappend window_lines [format "port window: %s %.1f -> %.1f ps, %s %s, %s %s" $endpoint $start_score \
      $best_kept [$driver getName] $driver_choice [$hold getName] $hold_choice]
  }
  set window_low [expr {min($window_low, $best_kept)}]
}
foreach line $window_lines {
  puts $line
}
puts [format "port window: %d port registers tried, %d hold buffers out, %d cells of another flavour, worst score %.1f ps (estimate)" \
  $window_tried $window_removed $window_swapped $window_low]
