# gated branches balanced to the clock's mean
# The tree builder balances each gated net on its own, and a branch with a
# short reach ends well ahead of the rest (up to 60 ps in the lane). Buffers
# added right behind such a gate delay its whole branch, and keep the
# registers on port paths near the mean arrival that the port budgets count from.
set tolerance $::env(BRANCH_TOLERANCE)
set delay_cell $::env(BRANCH_DELAY_CELL)

proc branch_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $::env(BALANCED_CLOCKS) {
  set branches [dict create]
  set all_sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict lappend branches [branch_gate $iterm] $pin
    lappend all_sinks $pin
  }
  set target [mean_arrival $all_sinks]

  # At the top the ungated registers are already delayed to the lanes'
  # registers, so the gated branches are delayed to them and nothing is
  # taken out (BRANCH_TARGET = ungated).
  set to_ungated [expr {[info exists ::env(BRANCH_TARGET)] && $::env(BRANCH_TARGET) eq "ungated"}]
  if {$to_ungated && [dict exists $branches ""]} {
    set target [mean_arrival [dict get $branches ""]]
  }

  # The tree builder delays the ungated registers to the latency it expects
  # behind the root gates, and overshot by 24 ps (lane with root gates): the
  # delay buffers ahead of their tree are taken out one at a time while
  # their mean lies more than the tolerance over the target (a buffer is
  # about 16 ps, so half the tolerance took one too many).
  if {!$to_ungated && [dict exists $branches ""]} {
    set pins [dict get $branches ""]
    set mean [mean_arrival $pins]
    set before $mean
    set removed 0
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    while {$mean > $target + $tolerance} {
      # the delay buffer nearest the root on the way to the first ungated register
      set chain {}
      set walk $net
      while {[set driver [$walk getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
          lappend chain $inst
        }
        set input ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
          }
        }
        if {$input eq ""} {
          break
        }
        set walk $input
      }
      if {[llength $chain] == 0} {
        break
      }
      set buffer [lindex $chain end]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr removed
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      set target [mean_arrival $all_sinks]
    }
    puts [format "balance %s: ungated registers %.1f to %.1f ps with %d delay buffers removed, against %.1f" \
      $clock $before $mean $removed $target]
  }

  set delayed 0
  set added 0
  dict for {gate pins} $branches {
    if {$gate eq ""} {
      continue
    }
    set mean [mean_arrival $pins]
    if {$mean > $target - $tolerance} {
      continue
    }
    set before $mean
    set gate_pin [get_pins $gate/GCLK]
    while {$mean < $target - $tolerance / 2 && $added < 400} {
      set net [get_nets -of_objects $gate_pin]
      insert_buffer -buffer_cell $delay_cell -net $net \
        -buffer_name ${clock}_branch_delay_$added -net_name ${clock}_branch_delay
      estimate_parasitics -placement
      set mean [mean_arrival $pins]
      incr added
    }
    incr delayed
    puts [format "branch %s: %.1f to %.1f ps against %.1f" $gate $before $mean $target]
  }
  puts "balance $clock: $delayed branches delayed with $added buffers, mean arrival $target ps"
}
