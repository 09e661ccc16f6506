# each lane output's net at the top against the load that the lane's SDC gives it
# usage: [TOP_DIR=build/signoff/xtc_top LANE_LIB=build/flow/xtc_lane/views/xtc_lane_slow.lib
#   LANE_SDC=constraints/xtc_lane.sdc] sta -exit scripts/lane_loads.tcl

proc fail {text} {
  puts "FAIL  lane loads: $text"
  exit 1
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top_dir [setting TOP_DIR build/signoff/xtc_top]
set lane_lib [setting LANE_LIB build/flow/xtc_lane/views/xtc_lane_slow.lib]
set lane_sdc [setting LANE_SDC constraints/xtc_lane.sdc]
foreach path [list $top_dir/layout/final.v $top_dir/parasitics/SS.spef $lane_lib $lane_sdc] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# the lane's output loads, in the order the SDC sets them
set loads {}
set file [open $lane_sdc]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> value]} {
    lappend loads [list * $value]
  } elseif {[regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> value patterns]} {
    foreach pattern $patterns {
      lappend loads [list $pattern $value]
    }
  } elseif {[regexp {^\s*set_load\M} $line]} {
    fail "cannot parse '$line' in $lane_sdc"
  }
}
close $file
if {[llength $loads] == 0} {
  fail "no set_load in $lane_sdc"
}

proc sdc_load {port} {
  set found ""
  foreach entry $::loads {
    lassign $entry pattern value
    if {[string match $pattern $port]} {
      set found $value
    }
  }
  return $found
}

# the top with the lane's timing view and the top's extracted nets
suppress_msg 1212
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $lane_lib
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
read_verilog $top_dir/layout/final.v
if {![link_design xtc_top]} {
  fail "cannot link xtc_top"
}
read_spef $top_dir/parasitics/SS.spef

set checked 0
set over 0
set worst {}
foreach lane [get_cells -filter "ref_name == xtc_lane" *] {
  foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set limit [sdc_load $port]
    if {$limit eq ""} {
      fail "no load for $port in $lane_sdc"
    }
    with_output_to_variable text [list report_net -digits 3 [get_full_name $net]]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      fail "no capacitance for [get_full_name $net]"
    }
    set load [expr {$high eq "" ? $low : $high}]
    set group [regsub {\[[0-9]+\]$} $port ""]
    if {![dict exists $worst $group] || $load > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $load $limit [get_full_name $pin]]
    }
    if {$load > $limit} {
      incr over
    }
    incr checked
  }
}
if {$checked == 0} {
  fail "no lane output pins found"
}

puts [format "%-20s %10s %10s  %s" port "load fF" "SDC fF" "worst pin"]
dict for {group entry} $worst {
  lassign $entry load limit pin
  puts [format "%-20s %10.2f %10.2f  %s" $group $load $limit $pin]
}
puts [format "%s  lane loads: %d of %d lane output nets over the lane's SDC load" \
  [expr {$over == 0 ? "PASS" : "FAIL"}] $over $checked]
