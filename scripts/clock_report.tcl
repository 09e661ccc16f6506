# core_clk insertion and skew over every register of the top and its four lanes, linked flat
# usage: [LANE_DIR=... TOP_DIR=... INSERTION_LIMIT=595 SKEW_LIMIT=100 PIN_LIMIT=30 PORT_LIMIT=30]
#   sta -exit scripts/clock_report.tcl

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}
set ::env(SDC_MODE) func
source [file join [file dirname [info script]] flat_design.tcl]

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set insertion_limit [limit INSERTION_LIMIT 595.0]
set skew_limit [limit SKEW_LIMIT 100.0]
set pin_limit [limit PIN_LIMIT 30.0]
set port_limit [limit PORT_LIMIT 30.0]
set scene [lindex $flat::corners 0]
set clock core_clk
set failed 0

proc verdict {ok text} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
}

proc min_mean_max {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Insertion counts from the clock edge at the port, through the driver that
# the SDC puts on it, as the sign-off latencies do.
set root [flat::first_load [get_nets $clock] $clock $scene]

# registers by level
# Late is the max arrival with the 5% late derate. The midpoint of early and
# late is what the port budgets count from.
set late [dict create]
set middle [dict create]
set sram_pins {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $flat::sram_cell} {
    continue
  }
  set max [flat::arrival $pin $clock $scene max]
  set min [flat::arrival $pin $clock $scene min]
  if {$max eq "" || $min eq ""} {
    flat::fail "$clock does not reach $name"
  }
  set level [flat::level_of $name]
  dict set late $level $name $max
  dict set middle $level $name [expr {($max + $min) / 2}]
}
foreach instance [get_cells -hierarchical -filter "ref_name == $flat::sram_cell" *] {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_clock]} {
      lappend sram_pins $pin
    }
  }
}

puts "$clock through the hierarchy, mode func, corner $scene, lanes from $flat::lane_dir, top from $flat::top_dir"
puts [format "late arrivals of the rising edge at clock pins, from the port through its BUFx4 driver (%.1f ps to %s)" {*}$root]
puts [format "%-8s %9s %8s %8s %8s %8s" level registers "min ps" "mean ps" "max ps" "skew ps"]
set all_late {}
dict for {level pins} $late {
  lassign [min_mean_max [dict values $pins]] min mean max
  puts [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f" $level [dict size $pins] $min $mean $max [expr {$max - $min}]]
  lappend all_late {*}[dict values $pins]
}
lassign [min_mean_max $all_late] min mean max
puts [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f" all [llength $all_late] $min $mean $max [expr {$max - $min}]]
set latest ""
dict for {level pins} $late {
  dict for {name time} $pins {
    if {$time == $max} {
      set latest $name
    }
  }
}

puts "\nSRAM clock pins, not among the registers above"
foreach pin $sram_pins {
  set time [flat::arrival $pin $clock $scene max]
  puts [format "%-28s %8.1f ps" [get_full_name $pin] $time]
}

# lane clock pins
# The arrival at a lane pin is taken at the lane's first clock buffer on it.
puts "\nlane $clock pins"
set lane_times {}
foreach lane $flat::lanes {
  set first [flat::first_load [get_nets $lane/$clock] $clock $scene]
  lappend lane_times [lindex $first 0]
  puts [format "%-8s %8.1f ps at %s" $lane {*}$first]
}
lassign [min_mean_max $lane_times] pin_min pin_mean pin_max

# registers on port paths
# The first register after each input and the last before each output of a
# level, on core_clk, against the mean of that level's registers.
proc port_registers {level} {
  global clock
  if {$level eq "top"} {
    set clock_ports {}
    foreach source [all_clocks] {
      foreach port [get_property $source sources] {
        lappend clock_ports [get_name $port]
      }
    }
    set inputs {}
    foreach port [all_inputs] {
      if {![string match fe_* [get_name $port]] && [get_name $port] ni $clock_ports} {
        lappend inputs $port
      }
    }
    set from [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $from {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set to [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    set starts {}
    foreach path $to {
      lappend starts [get_full_name [get_property $path startpoint]]
    }
  } else {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $level/*] {
      if {[file tail [get_full_name $pin]] in {core_clk fwd_clk}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set ends {}
    foreach path [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set starts {}
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
      lappend starts [get_full_name [get_property $path startpoint]]
    }
  }
  set registers {}
  foreach name [concat $ends $starts] {
    if {[string first / $name] < 0 || [flat::level_of $name] ne $level} {
      continue
    }
    set cell [file dirname $name]
    foreach pin [get_pins -quiet -filter "is_register_clock == 1" $cell/*] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} {
          dict set registers [get_full_name $pin] 1
        }
      }
    }
  }
  return [dict keys $registers]
}

puts "\nregisters on port paths, midpoint of early and late arrival against their level's mean"
puts [format "%-8s %9s %8s %10s  %s" level registers "mean ps" "offset ps" "worst register"]
set port_worst {0 ""}
dict for {level pins} $middle {
  set mean [lindex [min_mean_max [dict values $pins]] 1]
  set worst {0 ""}
  set registers [port_registers $level]
  foreach name $registers {
    set offset [expr {[dict get $pins $name] - $mean}]
    if {abs($offset) >= abs([lindex $worst 0])} {
      set worst [list $offset $name]
    }
  }
  puts [format "%-8s %9d %8.1f %+10.1f  %s" $level [llength $registers] $mean {*}$worst]
  if {abs([lindex $worst 0]) >= abs([lindex $port_worst 0])} {
    set port_worst [list [lindex $worst 0] "[lindex $worst 1] in $level"]
  }
}

# verdicts
puts ""
verdict [expr {$max <= $insertion_limit}] [format "%s insertion %.1f ps at %s, limit %.0f ps: late arrival at %s over the %d flip-flops of the four lanes and the top (SRAM clock pins apart)" \
  $clock $max $latest $insertion_limit $scene [llength $all_late]]
verdict [expr {$max - $min <= $skew_limit}] [format "%s skew %.1f ps (%.1f to %.1f), limit %.0f ps: spread of those late arrivals across both levels" \
  $clock [expr {$max - $min}] $min $max $skew_limit]
verdict [expr {$pin_max - $pin_min <= $pin_limit}] [format "lane %s pins balanced within %.1f ps (%.1f to %.1f), limit %.0f ps: late arrival at each lane's first clock buffer" \
  $clock [expr {$pin_max - $pin_min}] $pin_min $pin_max $pin_limit]
verdict [expr {abs([lindex $port_worst 0]) <= $port_limit}] [format "port registers within %.1f ps of their level's mean (%s), limit %.0f ps: first and last %s register of every port path of each lane and the top" \
  [expr {abs([lindex $port_worst 0])}] [lindex $port_worst 1] $port_limit $clock]
exit $failed
