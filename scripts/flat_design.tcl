# both levels linked flat in sta, for the project's own timing and clock scripts
# env: LANE_DIR and TOP_DIR (a level's sign-off output, with layout/final.v and
# parasitics/SS.spef and FF.spef, as sign-off writes them), SDC_MODE (func or shift), CORNERS (default slow fast)

namespace eval flat {
  variable lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "build/signoff/xtc_lane"}]
  variable top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/signoff/xtc_top"}]
  variable corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  variable sdc_files {constraints/xtc_top.sdc constraints/xtc_top.scan.sdc}
  variable sram_cell fakeregfile_128x64
  variable lane_cell xtc_lane
  variable process {slow SS fast FF typical TT}
}

proc flat::fail {message} {
  puts "FAIL  $message"
  exit 2
}

proc flat::readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# libraries
# The VT sets are the flow's (LVT, RVT and SLVT). The SRAM has only a typical
# view, which serves every corner. Some FF cells carry arcs that their SS
# views lack, and the kit's Liberty has timing groups on output pins, so those
# warnings are silenced.
suppress_msg 1111 1140 1212
set flat::nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flat::families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}

define_corners {*}$flat::corners
foreach corner $flat::corners {
  if {![dict exists $flat::process $corner]} {
    flat::fail "unknown corner $corner"
  }
  foreach vt {LVT RVT SLVT} {
    foreach family $flat::families {
      read_liberty -corner $corner [flat::readable $flat::nldm/asap7sc7p5t_[format $family $vt [dict get $flat::process $corner]]]
    }
  }
  read_liberty -corner $corner [flat::readable $flat::nldm/$flat::sram_cell.lib]
}

# netlists
# The lane's Liberty view is not read, so the top's lane instances resolve to
# the lane netlist. Tap, filler and decap cells have no Liberty and link as
# black boxes, and any other cell without timing is an error.
suppress_msg 198
read_verilog [flat::readable $flat::lane_dir/layout/final.v]
read_verilog [flat::readable $flat::top_dir/layout/final.v]
if {![link_design xtc_top]} {
  flat::fail "xtc_top does not link"
}
set flat::lanes {}
set flat::untimed {}
foreach instance [get_cells -hierarchical *] {
  set reference [get_property $instance ref_name]
  if {$reference eq $flat::lane_cell && [get_property $instance is_hierarchical]} {
    lappend flat::lanes [get_full_name $instance]
  } elseif {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq "NULL"
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    dict incr flat::untimed $reference
  }
}
set flat::lanes [lsort $flat::lanes]
if {[dict size $flat::untimed]} {
  flat::fail "cells without timing: $flat::untimed"
}
if {[llength $flat::lanes] != 4} {
  flat::fail "[llength $flat::lanes] xtc_lane instances linked, 4 expected"
}

# parasitics
# A scene times with the last SPEF read into it, so each corner's top and lane
# files go into one named set, which the corner's scene takes. The lanes' files
# are read after the constraints, whose port budgets measure only the top's
# registers, and the top's file again, because a port load set after a SPEF is
# timed wrongly until the SPEF is read again.
foreach corner $flat::corners {
  read_spef -name flat_$corner -corner $corner [flat::readable $flat::top_dir/parasitics/[dict get $flat::process $corner].spef]
  set libraries {}
  foreach library [get_libs *_[dict get $flat::process $corner]_*] {
    lappend libraries [get_name $library]
  }
  define_scene $corner -liberty [concat $libraries $flat::sram_cell] -spef flat_$corner
}

# constraints
# Port budgets count from the mean arrival at the top's own registers, as at
# the top's sign-off where lanes and SRAMs are macros, so registers inside the
# lanes and the SRAM clock pins are left out of at_mean_arrival. The registers
# are measured once, at the first budget, since no later constraint changes
# the clock trees and each measurement of the flat block takes seconds.
rename source flat::source_file
proc source {args} {
  set result [uplevel 1 [list flat::source_file {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      if {[info exists ::flat::top_latencies]} {
        sta::worst_slack_cmd max
        return $::flat::top_latencies
      }
      set found {}
      dict for {clock pins} [all_latencies [concat $skip $::flat::sram_cell]] {
        dict for {pin corners} $pins {
          if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::flat::lanes} {
            dict set found $clock $pin $corners
          }
        }
      }
      set ::flat::top_latencies $found
      return $found
    }
  }
  return $result
}

set ::clock_tree_built 1
foreach file $flat::sdc_files {
  read_sdc [flat::readable $file]
}
set_propagated_clock [all_clocks]
rename source {}
rename flat::source_file source

foreach corner $flat::corners {
  read_spef -name flat_$corner -corner $corner $flat::top_dir/parasitics/[dict get $flat::process $corner].spef
  foreach lane $flat::lanes {
    read_spef -name flat_$corner -corner $corner -path $lane [flat::readable $flat::lane_dir/parasitics/[dict get $flat::process $corner].spef]
  }
}

# crossings inside the lanes
# The lane's own bounds between its fwd_clk and core_clk, one period each way
# with no hold check, are not in the top's constraints, so each lane instance
# gets them here through its fwd_clkN.
set flat::period [get_property [get_clocks core_clk] period]
foreach lane $flat::lanes {
  regexp {(\d+)$} $lane -> index
  set_max_delay -ignore_clock_latency $flat::period -from [get_clocks fwd_clk$index] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks fwd_clk$index] -to [get_clocks core_clk]
  set_max_delay -ignore_clock_latency $flat::period -from [get_clocks core_clk] -to [get_clocks fwd_clk$index]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk$index]
}

# arrival of a clock's rising edge at a pin in ps, the latest (max) or the
# earliest (min) over its paths in one scene, or "" when the clock does not
# reach it; edge is the pin's own transition
proc flat::arrival {pin clock scene side {edge rise}} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_scene path_clock]} {
      continue
    }
    if {$path_scene ne $scene || $path_clock ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc flat::port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

proc flat::level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $flat::lanes ? $head : "top"}]
}

# the earliest cell input on a net as {ps pin}, where a pin or a port is measured
proc flat::first_load {net clock scene} {
  set first ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
      continue
    }
    set time [flat::arrival $pin $clock $scene max]
    if {$time ne "" && ($first eq "" || $time < [lindex $first 0])} {
      set first [list $time [get_full_name $pin]]
    }
  }
  if {$first eq ""} {
    flat::fail "$clock reaches no cell on [get_full_name $net]"
  }
  return $first
}
