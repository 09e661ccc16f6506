# setup and hold of both levels linked flat, in one mode at the slow and fast corners
# usage: SDC_MODE=func|shift [LANE_DIR=... TOP_DIR=... REPORT_DIR=...] sta -exit scripts/flat_timing.tcl

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(SDC_MODE)
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/checks"}]
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
file mkdir $report_dir
set report $report_dir/flat_timing_$mode.rpt
close [open $report w]

# the worst path over the path groups as {slack start end}, or {} when
# nothing is timed; path objects do not outlive the next search
proc worst_path {scene side args} {
  set worst {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set start [get_full_name [get_property $path startpoint]]
      if {[string first / $start] > 0} {
        set start [file dirname $start]
      }
      set worst [list $slack $start [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

proc slack_text {path} {
  if {$path eq ""} {
    return "       -"
  }
  return [format "%8.1f" [lindex $path 0]]
}

proc path_text {path} {
  if {$path eq ""} {
    return "no path"
  }
  return "[lindex $path 1] -> [lindex $path 2]"
}

# every check
set worst [dict create]
puts "flat timing, mode $mode, lanes [join $flat::lanes {, }] from $flat::lane_dir, top from $flat::top_dir"
puts [format "%-6s %-5s %8s %8s  %s" corner check "slack ps" failing "worst path"]
foreach scene $flat::corners {
  foreach {check side} {setup max hold min} {
    set path [worst_path $scene $side]
    set failing [llength [find_timing_paths -scenes $scene -path_delay $side -slack_max [expr {$limit - 1e-3}] \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "%-6s %-5s %s %8d  %s" $scene $check [slack_text $path] $failing [path_text $path]]
    if {$path ne ""} {
      dict set worst $check $scene [lindex $path 0]
      report_checks -scenes $scene -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {capacitance slew input_pin} -digits 1 >> $report
    }
  }
}

# paths through the lane pins
# Clock pins are left out, so these are the data paths that cross a lane
# boundary: the buses between lanes, the SRAM and register file paths, the
# front-end inputs and the scan chains from lane to lane.
puts "\nworst paths through the lane pins, clocks left out"
puts [format "%-8s %-6s %-6s %-5s %8s  %s" lane pins corner check "slack ps" "worst path"]
foreach lane $flat::lanes {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $lane/*] {
      if {[file tail [get_full_name $pin]] ni {core_clk fwd_clk}} {
        lappend pins $pin
      }
    }
    foreach scene $flat::corners {
      foreach {check side} {setup max hold min} {
        set path [worst_path $scene $side -through $pins]
        puts [format "%-8s %-6s %-6s %-5s %s  %s" $lane $direction $scene $check [slack_text $path] [path_text $path]]
        if {$path ne ""} {
          report_checks -scenes $scene -path_delay $side -through $pins -group_path_count 1 \
            -format full_clock_expanded -fields {capacitance slew input_pin} -digits 1 >> $report
        }
      }
    }
  }
}

# verdict
set failed 0
set summary {}
foreach check {setup hold} {
  if {![dict exists $worst $check]} {
    puts "FAIL  flat timing $mode: no $check check was timed"
    exit 1
  }
  set scene [lindex [lsort -real -stride 2 -index 1 [dict get $worst $check]] 0 0]
  set slack [dict get $worst $check $scene]
  lappend summary [format "worst %s %+.1f ps (%s)" $check $slack $scene]
  if {$slack < $limit} {
    set failed 1
  }
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict  flat timing $mode: [join $summary {, }], limit $limit ps; every setup, hold, recovery and removal\
  check of the top and its four lanes linked flat, each level's SPEF, 5% OCV, clocks propagated (paths in $report)"
exit $failed
