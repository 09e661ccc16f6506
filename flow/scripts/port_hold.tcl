# hold on input port paths
# repair_timing leaves the registers behind the input ports up to 18 ps short
# of hold in the lane, since it buffers no path that starts at a port. Each
# such register gets a chain of delay buffers ahead of its data pin, one for
# every PORT_HOLD_STEP ps (the cell's delay at SS) by which it misses. The
# margin is kept small, since every buffer here comes out of the setup window.
set margin $::env(PORT_HOLD_MARGIN)
set inserted 0
set endpoints 0
set insert [expr {![info exists ::port_hold_tune_only] || !$::port_hold_tune_only}]
foreach port [expr {$insert ? [all_inputs -no_clocks] : {}}] {
  if {[string match $::env(PORT_HOLD_EXCLUDE) [get_name $port]]} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set count [expr {int(ceil(($margin - $slack) / $::env(PORT_HOLD_STEP)))}]
    for {set step 0} {$step < $count} {incr step} {
      set name port_hold_$::port_hold_count
      incr ::port_hold_count
      insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -net [get_nets -of_objects $endpoint] \
        -load_pins $endpoint -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    incr endpoints
  }
}
if {$insert && $::env(PORT_HOLD_PARASITICS) ne ""} {
  estimate_parasitics {*}$::env(PORT_HOLD_PARASITICS)
}
puts "port hold: $endpoints endpoints, $inserted buffers"

# buffer size and flavour
# At SS the port paths' window between hold and setup is about 20 ps wide
# (the reference register's and the port register's clocks both take the
# OCV), narrower than one BUFx2 at SS (36 to 42 ps). The last buffer before
# each register takes the candidate that leaves the larger of the two slacks'
# minimum, hold counted above the margin. The candidates share the inserted
# cell's footprint, so that legalization leaves them in place, and after the
# global route's reroute a second pass of the same kind (::port_hold_tune_only)
# reads them again on routed nets.
proc port_hold_slack {pin side} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  return [expr {$path eq "" ? 1e3 : [get_property $path slack]}]
}
proc port_hold_delay {pin side corner buffer} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  set times {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$buffer/A" || $name eq "$buffer/Y"} {
      lappend times [get_property $point arrival]
    }
  }
  if {[llength $times] != 2} {
    error "port hold: $buffer is not on the $side path to [get_full_name $pin]"
  }
  return [expr {[lindex $times 1] - [lindex $times 0]}]
}
proc port_hold_score {pin margin} {
  return [expr {min([port_hold_slack $pin max], [port_hold_slack $pin min] - $margin)}]
}
if {[info exists ::env(PORT_HOLD_CANDIDATES)] && $::env(PORT_HOLD_CANDIDATES) ne ""} {
  set block [ord::get_db_block]
  set changed 0
  set tuned 0
  set removed 0
  set low 1e9
  foreach inst [$block getInsts] {
    if {![string match port_hold_* [$inst getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1 || [string match port_hold_* [get_full_name $loads]]} {
      continue
    }
    set pin $loads
    set best [[$inst getMaster] getName]
    set best_score [port_hold_score $pin $margin]
    # on a routed database only the cell's own flavours, which share its layout
    set candidates $::env(PORT_HOLD_CANDIDATES)
    if {[info exists ::port_hold_flavours_only] && $::port_hold_flavours_only} {
      regsub {_(R|L|SL)$} $best {} base
      set candidates [list ${base}_R ${base}_L ${base}_SL]
    }
    foreach candidate $candidates {
      set master [[ord::get_db] findMaster $candidate]
      if {$master eq "NULL" || $candidate eq $best} {
        continue
      }
      set previous [[$inst getMaster] getName]
      $inst swapMaster $master
      set score [port_hold_score $pin $margin]
      if {$score > $best_score + 0.1} {
        set best $candidate
        set best_score $score
      } else {
        $inst swapMaster [[ord::get_db] findMaster $previous]
      }
    }
    # a single buffer whose path keeps hold without it is taken out, judged
    # by its own delay on the worst setup path and each corner's hold path
    set input [[$inst findITerm A] getNet]
    if {$insert && $best_score < 0 && ![string match port_hold_* [[[$input getFirstOutput] getInst] getName]]} {
      set name [$inst getName]
      set without [expr {[port_hold_slack $pin max] + [port_hold_delay $pin max slow $name]}]
      foreach corner {slow fast} {
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        set without [expr {min($without, $hold - [port_hold_delay $pin min $corner $name] - $margin)}]
      }
      if {$without > $best_score + 2.0} {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set low [expr {min($low, $without)}]
        continue
      }
    }
    incr tuned
    if {$best ne $::env(PORT_HOLD_CELL)} {
      incr changed
    }
    set low [expr {min($low, $best_score)}]
  }
  puts [format "port hold: %d of %d last buffers of another size or flavour, %d removed, worst of setup and hold above the margin %.1f ps" \
    $changed $tuned $removed $low]
}
