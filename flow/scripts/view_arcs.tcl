# derate shares and early clock-to-output arcs of a view from write_timing_model

namespace eval view_arcs {
  variable derated {}
  variable underated {}
  variable arrivals {}
  variable untimed {}
  variable loads {}
}

proc view_arcs::clock_pin_name {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# the worst path of one port and edge, with its clock, where a clock times it
proc view_arcs::clocked_paths {scene side through port clock_property} {
  set found {}
  foreach path [find_timing_paths -scenes $scene -path_delay $side -$through $port \
    -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path $clock_property]
    if {$clock ne "NULL" && $clock ne ""} {
      lappend found $path $clock
    }
  }
  return $found
}

# worst input checks
# write_timing_model leaves the derates out of every arc. Each check arc gets
# the share of the derates that the timer finds on its worst path, measured
# as the change of the check's figure when the derates are taken away; clock
# edges and uncertainty cancel in that difference.
proc view_arcs::check_figures {scene {ports {}}} {
  set found [dict create]
  if {[llength $ports] == 0} {
    set ports [all_inputs]
  }
  foreach port $ports {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check side} {setup max hold min} {
        foreach {path clock} [clocked_paths $scene $side ${edge}_from $port endpoint_clock] {
          set start [get_property [lindex [get_property $path points] 0] arrival]
          set slack [get_property $path slack]
          set figure [expr {$check eq "setup" ? -$slack - $start : $start - $slack}]
          set key [list $name [clock_pin_name $clock] $check $edge]
          if {![dict exists $found $key] || $figure > [dict get $found $key]} {
            dict set found $key $figure
          }
        }
      }
    }
  }
  return $found
}

# output arrivals, latest and earliest, as {port clock side edge} -> ps
# Only constrained paths count, so they are taken from path searches: a
# vertex also holds the arrivals of paths that the constraints cut.
proc view_arcs::output_arrivals {scene} {
  set found [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach {path clock} [clocked_paths $scene $side ${edge}_to $port startpoint_clock] {
          set time [get_property [lindex [get_property $path points] end] arrival]
          set key [list $name [clock_pin_name $clock] $side $edge]
          if {![dict exists $found $key] || ($side eq "max" ? $time > [dict get $found $key] : $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
      }
    }
  }
  return $found
}

# corrected files
# Scalar check values move by their derate share. The early file's delay
# tables move by the earliest arrival less the latest at the port's SDC load,
# for each output edge, which holds exactly at that load.
# A check that the constraints never time, such as scan_en against pclk,
# whose clocks have no hold check between them, has no path to measure and
# keeps its written value; those arcs are listed.
proc view_arcs::check_shift {key} {
  variable derated
  variable underated
  variable untimed
  if {![dict exists $derated $key] || ![dict exists $underated $key]} {
    lappend untimed [join [lrange $key 0 2] /]
    return 0.0
  }
  return [expr {[dict get $derated $key] - [dict get $underated $key]}]
}

proc view_arcs::early_shift {pin related edge} {
  variable arrivals
  set latest [list $pin $related max $edge]
  set earliest [list $pin $related min $edge]
  if {![dict exists $arrivals $latest] || ![dict exists $arrivals $earliest]} {
    error "views: no arrival of $related at $pin ($edge)"
  }
  return [expr {[dict get $arrivals $earliest] - [dict get $arrivals $latest]}]
}

# With output loads given, every clock-to-output table is set to the
# measured arrival at the port's load, the latest in the late file and the
# earliest in the early one. write_timing_model takes the parasitics off the
# port nets, so its tables leave out the delay of the wire between an
# output's driver and its pin, 11 ps on the lane's 70 fF live_out nets
# (global route, SS). The caller reads the parasitics again before this.
proc view_arcs::anchored_shift {pin related edge side indices values load} {
  variable arrivals
  set key [list $pin $related $side $edge]
  if {![dict exists $arrivals $key]} {
    error "views: no arrival of $related at $pin ($edge)"
  }
  set count [llength $indices]
  set i 0
  while {$i < $count - 2 && $load > [lindex $indices [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $indices $i]
  set x1 [lindex $indices [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {[dict get $arrivals $key] - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
}

proc view_arcs::shifted {line shift} {
  regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head text tail
  set values {}
  foreach value [split [string map {" " ""} $text] ,] {
    lappend values [format %.5f [expr {$value + $shift}]]
  }
  return $head[join $values ,]$tail
}

proc view_arcs::rewrite {path early} {
  variable loads
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set indices {}
  set capacitance 0.0
  set checks 0
  set delays 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set capacitance 0.0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> capacitance]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set indices [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line]} {
      set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[regexp {^(setup|recovery)_} $type] && [string match *_constraint $table]} {
        set line [shifted $line [check_shift [list $pin $related setup $edge]]]
        incr checks
      } elseif {[regexp {^(hold|removal)_} $type] && [string match *_constraint $table]} {
        set line [shifted $line [check_shift [list $pin $related hold $edge]]]
        incr checks
      } elseif {[dict size $loads] > 0 && $type in {rising_edge falling_edge} && [string match cell_* $table]} {
        if {![dict exists $loads $pin]} {
          error "views: no load for $pin"
        }
        regexp {values\("([^"]+)"\)} $line -> text
        set values [split [string map {" " ""} $text] ,]
        set load [expr {[dict get $loads $pin] + $capacitance}]
        set side [expr {$early ? "min" : "max"}]
        set line [shifted $line [anchored_shift $pin $related $edge $side $indices $values $load]]
        incr delays
      } elseif {$early && $type in {rising_edge falling_edge} && [string match cell_* $table]} {
        set line [shifted $line [early_shift $pin $related $edge]]
        incr delays
      }
    }
    lappend out $line
  }
  return [list [join $out \n] $checks $delays]
}

# timing groups in a fixed order
# write_timing_model lists a pin's arcs from several clocks in an order that
# changes from one session to the next, so each run of timing groups is sorted
# by related pin and type, and a rebuild of the views compares equal.
proc view_arcs::sorted_groups {text} {
  set out {}
  set run {}
  set group {}
  set close ""
  foreach line [split $text \n] {
    if {$close ne ""} {
      lappend group $line
      if {$line eq $close} {
        set body [join $group \n]
        regexp {related_pin\s*:\s*"([^"]*)"} $body -> related
        regexp {timing_type\s*:\s*(\w+)} $body -> type
        lappend run [list "$related $type" $body]
        set group {}
        set close ""
      }
      continue
    }
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set related ""
      set type ""
      set group [list $line]
      set close "$indent\}"
      continue
    }
    foreach entry [lsort -index 0 [lsort -index 1 $run]] {
      lappend out [lindex $entry 1]
    }
    set run {}
    lappend out $line
  }
  if {$close ne "" || [llength $run] > 0} {
    error "views: a timing group is not closed"
  }
  return [join $out \n]
}

# scan ports' check arcs in shift mode
# The flow's constraints cut setup from scan_en and into every scan data pin,
# so the scan ports' setup and hold arcs come from a second session in shift
# mode, with the derate share measured there. A scan_in check holds only
# while scan_en is 1, so its arcs carry that condition, and a parent that
# holds scan_en at 0 in func does not time them at the func period. scan_in
# keeps the flow's hold arcs as well, without the condition: OpenSTA drops
# an arc without a condition while another arc between the same pins has
# its condition met, and func needs the hold check.
# Only arcs against the clock of the port's own budget are kept. scan_en
# reaches the other clocks' registers under the asynchronous crossing bounds
# (set_max_delay -ignore_clock_latency), which a check arc cannot carry: the
# model writes them as clocked checks, 125 ps short of the bound on the
# lane's fwd_clk registers at SS (global route).
proc view_arcs::shift_arcs {scene model_file arcs_file ports condition} {
  variable derated
  variable underated
  variable untimed
  set clocks [dict create]
  foreach port $ports {
    foreach path [find_timing_paths -scenes $scene -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_property $path startpoint_clock]
      if {$clock ne "NULL" && $clock ne ""} {
        dict set clocks [get_full_name $port] [clock_pin_name $clock]
      }
    }
  }
  set derated [check_figures $scene $ports]
  unset_timing_derate
  set underated [check_figures $scene $ports]
  set untimed {}
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }

  set file [open $model_file]
  set lines [split [read $file] \n]
  close $file
  set arcs {}
  set found {}
  set pin ""
  set group {}
  set close ""
  foreach line $lines {
    if {$close ne ""} {
      lappend group $line
      if {$line ne $close} {
        continue
      }
      set close ""
      set text [join $group \n]
      if {![regexp {timing_type\s*:\s*(setup|hold)_} $text -> check]
          || ![regexp {related_pin\s*:\s*"([^"]+)"} $text -> related]
          || ![dict exists $clocks $pin] || $related ne [dict get $clocks $pin]} {
        continue
      }
      set out {}
      set table ""
      foreach entry $group {
        regexp {^\s*(\w+)\(\w*\)\s*\{} $entry -> table
        if {[regexp {^\s*values\(} $entry] && [string match *_constraint $table]} {
          set edge [expr {[string match rise* $table] ? "rise" : "fall"}]
          set entry [shifted $entry [check_shift [list $pin $related $check $edge]]]
        }
        lappend out $entry
        if {$pin ne $condition && [regexp {^(\s*)timing_type\s*:} $entry -> indent]} {
          lappend out "${indent}when : \"$condition\";"
        }
      }
      lappend arcs $pin [join $out \n]
      lappend found $pin
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {$pin in $names && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
      set close "$indent\}"
    }
  }
  foreach name $names {
    if {[lsearch -exact $found $name] < 0} {
      error "views: no check arc on $name in shift mode"
    }
  }

  set file [open $arcs_file w]
  puts $file $arcs
  close $file
  set untimed [lsort -unique $untimed]
  puts "views: [expr {[llength $arcs] / 2}] shift-mode check arcs of [llength $names] scan ports with their derate share"
  puts "views: [llength $untimed] of them without a timed path, left as written: [join $untimed {, }]"
}

proc view_arcs::group_key {text} {
  set related ""
  set type ""
  set condition ""
  regexp {related_pin\s*:\s*"([^"]*)"} $text -> related
  regexp {timing_type\s*:\s*(\w+)} $text -> type
  regexp {when\s*:\s*"([^"]*)"} $text -> condition
  return [list $related $type $condition]
}

# The shift-mode groups go in ahead of each pin's closing brace, and replace
# the pin's groups of the same clock, type and condition.
proc view_arcs::merged {text arcs} {
  set groups [dict create]
  set keys [dict create]
  foreach {pin group} $arcs {
    dict lappend groups $pin $group
    dict lappend keys $pin [group_key $group]
  }
  set out {}
  set pin ""
  set pin_close ""
  set group {}
  set close ""
  set merged {}
  foreach line [split $text \n] {
    if {$close ne ""} {
      lappend group $line
      if {$line eq $close} {
        if {[group_key [join $group \n]] ni [dict get $keys $pin]} {
          lappend out {*}$group
        }
        set close ""
      }
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{} $line -> indent pin]} {
      set pin_close "$indent\}"
    } elseif {[dict exists $groups $pin] && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set group [list $line]
      set close "$indent\}"
      continue
    } elseif {[dict exists $groups $pin] && $line eq $pin_close} {
      lappend out {*}[dict get $groups $pin]
      lappend merged $pin
      set pin ""
    }
    lappend out $line
  }
  foreach pin [dict keys $groups] {
    if {$pin ni $merged} {
      error "views: no pin $pin to take its shift-mode arcs"
    }
  }
  return [join $out \n]
}

# latest and earliest views
# The setup and hold arcs carry the SDC's OCV derates, because a parent's
# cell_delay derate does not reach a check arc. The clock-to-output arcs carry
# none, because the parent derates them as it does its own cells, and a
# derate in the view would count twice. NAME_CORNER.lib holds the latest
# clock-to-output paths, for setup, and NAME_CORNER_early.lib the earliest,
# for hold, since Liberty keeps one arc from a clock to a pin and OpenSTA
# takes no second one. The parent reads the early file as its min library
# (read_liberty -min, or define_scene -liberty_min).
#
# late_file is write_timing_model's output and is rewritten in place,
# output_loads is empty or gives each output's load in fF, and shift_file
# holds the scan ports' arcs from shift_arcs. The session must hold one
# corner with the SDC's derates set, which this takes away.
proc view_arcs::finish {scene late_file early_file output_loads shift_file} {
  variable derated
  variable underated
  variable arrivals
  variable untimed
  variable loads
  set loads $output_loads
  set derated [check_figures $scene]
  unset_timing_derate
  set underated [check_figures $scene]
  set arrivals [output_arrivals $scene]
  set untimed {}

  lassign [rewrite $late_file 0] late checks late_delays
  lassign [rewrite $late_file 1] early - delays
  set file [open $shift_file]
  set arcs [read $file]
  close $file
  set late [merged $late $arcs]
  set early [merged $early $arcs]
  set late [sorted_groups $late]
  set early [sorted_groups $early]
  regsub {library \((\w+)\)} $early {library (\1_early)} early
  foreach {path text} [list $late_file $late $early_file $early] {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
  }

  set untimed [lsort -unique $untimed]
  puts "views: [file tail $late_file], $checks check values with their derate share, $delays early and $late_delays late delay tables moved"
  puts "views: [llength $untimed] check arcs without a timed path, left as written: [join $untimed {, }]"
  puts "views: [expr {[llength $arcs] / 2}] shift-mode check arcs of the scan ports merged from [file tail $shift_file]"
}
