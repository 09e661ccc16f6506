# fwd_clk capture skew of each lane, from the top's front-end pins, as a table for hand-off
# usage: [LANE_DIR=... TOP_DIR=... REPORT_DIR=... INSERTION_LIMIT=150 SPREAD_LIMIT=25 MATCH_LIMIT=40]
#   sta -exit scripts/capture_skew.tcl

set ::env(SDC_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set insertion_limit [limit INSERTION_LIMIT 150.0]
set spread_limit [limit SPREAD_LIMIT 25.0]
set match_limit [limit MATCH_LIMIT 40.0]
set judged [lindex $flat::corners 0]
set report_dir [limit REPORT_DIR build/checks]
file mkdir $report_dir
set table $report_dir/capture_skew.rpt

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# capture flops
# The first register after each front-end pin, found by tracing from the
# pins; its clock must be the lane's fwd_clk.
set flops [dict create]
foreach lane $flat::lanes {
  regexp {(\d+)$} $lane -> index
  set clock fwd_clk$index
  set ports [get_ports "fe_data$index* fe_valid$index fe_start$index"]
  foreach path [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $path startpoint]]
    set data_pin [get_full_name [get_property $path endpoint]]
    set cell [file dirname $data_pin]
    set clock_pins [get_pins -quiet -filter "is_register_clock == 1" $cell/*]
    if {[llength $clock_pins] != 1 || [flat::level_of $cell] ne $lane} {
      flat::fail "$port reaches $data_pin, which is no register of $lane"
    }
    dict set flops $lane $data_pin [list $port [get_full_name $clock_pins] $clock]
  }
  if {[dict size [dict get $flops $lane]] != [llength $ports]} {
    flat::fail "[llength $ports] front-end pins of $lane reach [dict size [dict get $flops $lane]] registers"
  }
}

# arrivals
# Clock insertion is the late arrival at the flop's clock pin, from the edge at
# fwd_clkN; the data delay is the late arrival at its D pin less that at the
# front-end pin. Both pass a BUFx4 port driver, as the SDC sets on every input.
set rows {}
set summary {}
foreach lane $flat::lanes {
  foreach scene $flat::corners {
    set insertions {}
    set worst_match {0 ""}
    dict for {data_pin entry} [dict get $flops $lane] {
      lassign $entry port clock_pin clock
      set insertion [flat::arrival [get_pins $clock_pin] $clock $scene max]
      set port_arrival [flat::arrival [flat::port_pin $port] $clock $scene max]
      if {$insertion eq "" || $port_arrival eq ""} {
        flat::fail "$clock does not time $port to $data_pin at $scene"
      }
      lappend insertions $insertion

      # both data edges against the clock's rising edge
      foreach edge {rise fall} {
        set data_arrival [flat::arrival [get_pins $data_pin] $clock $scene max $edge]
        if {$data_arrival eq ""} {
          flat::fail "$clock does not time the $edge of $port at $data_pin at $scene"
        }
        set delay [expr {$data_arrival - $port_arrival}]
        set match [expr {$delay - $insertion}]
        if {abs($match) >= abs([lindex $worst_match 0])} {
          set worst_match [list $match "$port $edge"]
        }
        lappend rows [format "%-8s %-6s %-14s %-4s %-52s %9.1f %9.1f %+9.1f" $lane $scene $port $edge \
          [file dirname $data_pin] $insertion $delay $match]
      }
    }
    set sorted [lsort -real $insertions]
    dict set summary $lane $scene [list [llength $insertions] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}] {*}$worst_match]
  }
}

# table
set heading [format "%-8s %-6s %5s %12s %12s %10s %14s  %s" lane corner flops "min ins ps" "max ins ps" "spread ps" "data-clock ps" "worst pin"]
set file [open $table w]
puts $file "fwd_clk capture skew, mode func, lanes from $flat::lane_dir, top from $flat::top_dir"
puts $file "insertion: late arrival at the capture flop's clock pin from the edge at fwd_clkN, through the SDC's BUFx4 port driver"
puts $file "data-clock: late delay from the front-end pin to the flop's D pin, less that flop's clock insertion"
puts $file "limits at $judged: insertion $insertion_limit ps, spread $spread_limit ps, data-clock $match_limit ps\n"
puts $file $heading
puts $heading
dict for {lane scenes} $summary {
  dict for {scene figures} $scenes {
    set line [format "%-8s %-6s %5d %12.1f %12.1f %10.1f %+14.1f  %s" $lane $scene {*}$figures]
    puts $file $line
    puts $line
  }
}
puts $file "\n[format "%-8s %-6s %-14s %-4s %-52s %9s %9s %9s" lane corner pin edge "capture flop" "clock ps" "data ps" "diff ps"]"
foreach row $rows {
  puts $file $row
}
close $file

# verdicts at the judged corner
set failed 0
set worst_insertion {0 ""}
set worst_spread {0 ""}
set worst_match {0 ""}
dict for {lane scenes} $summary {
  lassign [dict get $scenes $judged] count min max spread match port
  if {$max >= [lindex $worst_insertion 0]} {
    set worst_insertion [list $max $lane]
  }
  if {$spread >= [lindex $worst_spread 0]} {
    set worst_spread [list $spread $lane]
  }
  if {abs($match) >= abs([lindex $worst_match 0])} {
    set worst_match [list $match "$port of $lane"]
  }
}
foreach {name worst limit text} [list \
    insertion $worst_insertion $insertion_limit "worst fwd_clk insertion to the capture flops" \
    spread $worst_spread $spread_limit "worst insertion spread across one lane's capture flops" \
    match $worst_match $match_limit "worst front-end pin-to-D delay against its flop's clock insertion"] {
  set ok [expr {abs([lindex $worst 0]) <= $limit}]
  if {!$ok} {
    set failed 1
  }
  puts [format "%s  capture %s: %s %+.1f ps (%s) at %s, limit %.0f ps; table in %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $name $text [lindex $worst 0] [lindex $worst 1] $judged $limit $table]
}
exit $failed
