# a level's Liberty views against its own timing, pin by pin, for the hand-off compares
# The caller links the level, reads its constraints with TIMING_VIEWS set and
# its parasitics, and then reads the views and runs the interfaces.

namespace eval view_compare {}

proc view_compare::setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc view_compare::fail {message} {
  puts "FAIL  $message"
  exit 2
}

# output loads as the constraints set them, port name -> fF
proc view_compare::output_loads {} {
  set loads [dict create]
  foreach port [all_outputs] {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    dict set loads [get_full_name $port] $load
  }
  return $loads
}

# liberty arcs
# The views are read as text: every constraint is scalar, and a delay table
# is looked up at the load that the parent's delay calculator sees, the
# port's SDC load and the view's pin capacitance, linearly between the two
# nearest points. Transition tables are not read.
proc view_compare::table_value {indices values load} {
  set count [llength $indices]
  set i 0
  while {$i < $count - 2 && $load > [lindex $indices [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $indices $i]
  set x1 [lindex $indices [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {pin related type condition} -> the values of its rise and fall constraints
# or delays, where condition is the group's when, or empty
proc view_compare::read_arcs {path loads} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  set arcs [dict create]
  set capacitance [dict create]
  set file [open $path]
  set pin ""
  set related ""
  set type ""
  set condition ""
  set table ""
  set indices {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set condition ""
      continue
    }
    if {[regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]} {
      continue
    }
    if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
      dict set capacitance $pin $value
      continue
    }
    if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      continue
    }
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
      continue
    }
    if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
      continue
    }
    if {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
      set indices [split [string map {" " ""} $text] ,]
      continue
    }
    if {[regexp {values\("([^"]+)"\)} $line -> text]} {
      if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
        continue
      }
      set values [split [string map {" " ""} $text] ,]
      if {[llength $values] == 1} {
        set value [lindex $values 0]
      } else {
        if {![dict exists $loads $pin]} {
          fail "no load on $pin for its delay table in $path"
        }
        if {![dict exists $capacitance $pin]} {
          fail "no capacitance on $pin in $path"
        }
        set value [table_value $indices $values [expr {[dict get $loads $pin] + [dict get $capacitance $pin]}]]
      }
      dict lappend arcs [list $pin $related $type $condition] $value
    }
  }
  close $file
  return $arcs
}

# timed figures in the Liberty's terms
# With no driving cell the clock edge stands at its pin at time zero. An
# input's setup figure is then the latest arrival at the pin that leaves zero
# slack once the parent adds the same uncertainty: period - uncertainty - pin
# arrival - slack. Hold is pin arrival - uncertainty - slack. An output's
# figure is its arrival at the pin, late for setup and early for hold.
proc view_compare::flat_figures {ports clock direction scene side} {
  set found [dict create]
  if {$direction eq "input"} {
    # one search a pin, since the worst path of every endpoint can miss a pin's own worst
    foreach port $ports {
      set paths [find_timing_paths -scenes $scene -path_delay $side -from $port -to [get_clocks $clock] \
        -group_path_count 1 -endpoint_path_count 1]
      add_figures found $paths $clock $direction $side
    }
  } else {
    set paths [find_timing_paths -scenes $scene -path_delay $side -from [get_clocks $clock] -to $ports \
      -group_path_count 100000 -endpoint_path_count 1]
    add_figures found $paths $clock $direction $side
  }
  return $found
}

# path objects do not outlive the next search, so each is read at once
proc view_compare::add_figures {name paths clock direction side} {
  upvar 1 $name found
  set uncertainty [expr {$side eq "max" ? 28.0 : 8.0}]
  set period [get_property [get_clocks $clock] period]
  foreach path $paths {
    set points [get_property $path points]
    set slack [get_property $path slack]
    if {$direction eq "input"} {
      set pin [get_full_name [get_property $path startpoint]]
      set arrival [get_property [lindex $points 0] arrival]
      if {$side eq "max"} {
        set figure [expr {$period - $uncertainty - $arrival - $slack}]
      } else {
        set figure [expr {$arrival - $uncertainty - $slack}]
      }
    } else {
      set pin [get_full_name [get_property $path endpoint]]
      set figure [get_property [lindex $points end] arrival]
    }
    set worse [expr {$side eq "max" || $direction eq "input" ? 1 : -1}]
    if {![dict exists $found $pin] || $worse * ($figure - [dict get $found $pin]) > 0} {
      dict set found $pin $figure
    }
  }
}

# the views as a parent times them
# The check arcs carry the level's derates and the parent adds none to them.
# The clock-to-output arcs carry none, and the parent derates them by 5% as it
# does its own cells, the latest arc late for setup and the earliest arc
# early for hold. Setup reads the latest file and hold the early one, and
# of the rise and fall values of a pin the worse one counts. conditions are
# those that hold in the mode. As in OpenSTA, a pin's arcs from a clock
# without a condition count only while none of its arcs from that clock has
# its condition met.
proc view_compare::liberty_figures {views ports clock direction check conditions} {
  set found [dict create]
  set arcs [dict get $views [expr {$check eq "setup" ? "late" : "early"}]]
  set types [expr {$direction eq "output" ? "rising_edge" : "${check}_rising"}]
  set derate [expr {$direction eq "input" ? 1.0 : ($check eq "setup" ? 1.05 : 0.95)}]
  set worst [expr {$direction eq "input" || $check eq "setup" ? "max" : "min"}]
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    set met {}
    foreach condition $conditions {
      foreach type {setup_rising hold_rising rising_edge} {
        if {[dict exists $arcs [list $name $clock $type $condition]]} {
          lappend met $condition
          break
        }
      }
    }
    if {[llength $met] == 0} {
      set met [list ""]
    }
    set values {}
    foreach condition $met {
      set key [list $name $clock $types $condition]
      if {[dict exists $arcs $key]} {
        lappend values {*}[dict get $arcs $key]
      }
    }
    if {[llength $values] > 0} {
      dict set found $name [expr {$derate * [tcl::mathfunc::$worst {*}$values]}]
    }
  }
  return $found
}

# the named pins that have a setup arc without the given condition
proc view_compare::unconditioned_setup {views names condition} {
  set found {}
  foreach key [dict keys [dict get $views late]] {
    lassign $key pin related type when
    if {$pin in $names && [string match setup_* $type] && $when ne $condition} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

# Each interface is {name ports clock direction ?checks?}, checks setup and
# hold unless given. conditions are the arc conditions that hold in the
# mode. Rows go to the report channel, one summary line an interface, scene
# and check to stdout. Returns {failed missing}.
proc view_compare::run {interfaces scenes liberty limit out {conditions {}}} {
  puts $out [format "%-12s %-6s %-5s %-22s %9s %9s %8s  %s" interface corner check pin liberty flat "lib-flat" ""]
  puts [format "%-12s %-6s %-5s %9s %9s %9s %6s %6s" interface corner check "liberty" "flat" "worst" "pins" "over"]

  set failed 0
  set missing 0
  foreach interface $interfaces {
    lassign $interface name ports clock direction checks
    if {$checks eq ""} {
      set checks {setup hold}
    }
    foreach scene $scenes {
      foreach check $checks {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set flat_found [flat_figures [get_ports $ports] $clock $direction $scene $side]
        set lib_found [liberty_figures [dict get $liberty $scene] $ports $clock $direction $check $conditions]

        # the worst pin of each side, and the pins that both sides time
        set larger [expr {$direction eq "input" || $side eq "max"}]
        set lib_worst ""
        dict for {pin value} $lib_found {
          if {$lib_worst eq "" || ($larger ? $value > [lindex $lib_worst 1] : $value < [lindex $lib_worst 1])} {
            set lib_worst [list $pin $value]
          }
        }
        set flat_worst ""
        dict for {pin value} $flat_found {
          if {$flat_worst eq "" || ($larger ? $value > [lindex $flat_worst 1] : $value < [lindex $flat_worst 1])} {
            set flat_worst [list $pin $value]
          }
        }
        set worst_difference 0.0
        set over 0
        set shared 0
        dict for {pin value} $flat_found {
          if {![dict exists $lib_found $pin]} {
            puts $out [format "%-12s %-6s %-5s %-22s %9s %9.1f %8s  no arc in the view" \
              [lindex $name end] $scene $check $pin - $value -]
            incr missing
            continue
          }
          incr shared
          set difference [expr {[dict get $lib_found $pin] - $value}]
          if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
          }
          if {abs($difference) > $limit} {
            incr over
          }
          puts $out [format "%-12s %-6s %-5s %-22s %9.1f %9.1f %+8.1f" \
            [lindex $name end] $scene $check $pin [dict get $lib_found $pin] $value $difference]
        }
        if {$lib_worst eq "" || $flat_worst eq ""} {
          puts [format "%-12s %-6s %-5s  not timed on one side (liberty [llength $lib_worst], flat [llength $flat_worst])" \
            $name $scene $check]
          set failed 1
          continue
        }
        puts [format "%-12s %-6s %-5s %9.1f %9.1f %+9.1f %6d %6d" $name $scene $check \
          [lindex $lib_worst 1] [lindex $flat_worst 1] $worst_difference $shared $over]
        if {$over > 0} {
          set failed 1
        }
      }
    }
  }
  return [list $failed $missing]
}
