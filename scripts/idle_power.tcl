proc fail {text} {
  puts "POWER ERROR $text"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc read_activity {path} {
  set rates {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line name rate duty
    dict set rates $name [list $rate $duty]
  }
  close $file
  return $rates
}

# a range gives the rise and fall extremes
proc net_capacitance {net} {
  with_output_to_variable text [list report_net -digits 6 [plain $net]]
  if {![regexp {Total capacitance:\s*([0-9.eE]+)(?:-([0-9.eE]+))?} $text -> low high]} {
    fail "no capacitance for the net [plain $net]"
  }
  if {$high eq ""} {
    return $low
  }
  return [expr {($low + $high) / 2.0}]
}

# netlist and parasitics
suppress_msg 1212 198
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
if {![link_design $::env(POWER_TOP)]} {
  fail "cannot link $::env(POWER_TOP) from $::env(POWER_NETLIST)"
}
with_output_to_variable spef_log { read_spef $::env(POWER_SPEF) }
if {[regexp -line {^.*(not found|Error).*$} $spef_log missing]} {
  fail "the parasitics do not fit the netlist: $missing"
}

# port loads from the level's constraints
# Each set_load line of the SDC is applied as it stands, in fF as the SDC
# gives it, so that the figures have one source. A line of another form, a
# pattern that matches no port, or an output that no line reaches stops the run.
set constraints [file join [file dirname [info script]] .. constraints]
set sdc_files [list $constraints/$::env(POWER_TOP).sdc $constraints/$::env(POWER_TOP).scan.sdc]
if {[info exists ::env(POWER_SDC)]} {
  set sdc_files $::env(POWER_SDC)
}
set_cmd_units -capacitance fF
set loaded {}
foreach sdc $sdc_files {
  if {[catch {open $sdc} file]} {
    fail "cannot read $sdc"
  }
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![regexp {^\s*set_load\M} $line]} {
      continue
    }
    if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]\s*$} $line -> value]} {
      set ports [all_outputs]
    } elseif {[regexp {^\s*set_load\s+([0-9.]+)\s+\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> value patterns]} {
      set ports {}
      foreach pattern $patterns {
        set matched [get_ports -quiet $pattern]
        if {[llength $matched] == 0} {
          fail "$sdc line $number: $pattern matches no port"
        }
        lappend ports {*}$matched
      }
    } else {
      fail "$sdc line $number: cannot read '[string trim $line]'"
    }
    set_load $value $ports
    foreach port $ports {
      dict set loaded [plain $port] $value
    }
  }
  close $file
}
foreach port [all_outputs] {
  if {![dict exists $loaded [plain $port]]} {
    fail "no load for the output [plain $port] in $sdc_files"
  }
}

# port drivers, as the constraints state them
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# cells without Liberty must be macros or physical cells, which have no signal pin
set counted {}
set uncounted {}
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell ne "" && $cell ne "NULL"} {
    lappend counted $inst
    continue
  }
  set master [get_property $inst ref_name]
  set connected [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst]]
  if {$connected ne "" && [lsearch -exact $::env(POWER_MACROS) $master] < 0} {
    fail "no Liberty for $master ([plain $inst])"
  }
  dict incr uncounted $master
}
set nets [get_nets *]
set all_pins 0
foreach net $nets {
  incr all_pins [llength [get_pins -quiet -of_objects $net]]
}

set out $::env(POWER_OUT)
set volts $::env(POWER_VOLTS)
file mkdir $out
set annotated_pins {}

foreach {label path} $::env(POWER_SETS) {
  set rates [read_activity $path]

  # clear the previous set
  foreach pin $annotated_pins {
    sta::unset_power_pin_activity $pin
  }
  set annotated_pins {}

  # port and net activity
  set port_nets {}
  foreach port [get_ports *] {
    set name [plain $port]
    if {![dict exists $rates $name]} {
      fail "$path has no activity for the port $name"
    }
    if {[get_property $port direction] eq "input"} {
      lassign [dict get $rates $name] rate duty
      sta::set_power_input_port_activity $port $rate $duty
      lappend port_nets [list $name $rate]
    }
  }
  foreach net $nets {
    set name [plain $net]
    if {![dict exists $rates $name]} {
      continue
    }
    lassign [dict get $rates $name] rate duty
    foreach pin [get_pins -quiet -of_objects $net] {
      sta::set_power_pin_activity $pin $rate $duty
      lappend annotated_pins $pin
    }
  }

  # cell power
  set table [open $out/$label.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $counted {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [plain $inst] [get_property $inst ref_name] {*}$power] \t]
    set sums [lmap sum $sums part $power { expr {$sum + $part} }]
  }
  close $table

  # a net driven by a port belongs to no cell, so its switching is added here
  set port_watts 0.0
  foreach item $port_nets {
    lassign $item name rate
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      set port_watts [expr {$port_watts + 0.5 * [net_capacitance $net] * 1e-12 * $volts * $volts * $rate}]
    }
  }

  lassign $sums internal switching leakage total
  puts [format "POWER %s internal %.6g switching %.6g leakage %.6g cells %.6g ports %.6g" \
        $label $internal $switching $leakage $total $port_watts]
  puts [format "ANNOTATED %s pins %d of %d" $label [llength $annotated_pins] $all_pins]
}

puts "UNCOUNTED $uncounted"
