# regions kept through legalization end here, so that later legalization of
# tree and repair cells sees none
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# the port nets kept through global placement may be repaired from here on
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# port buffers at their pins
# Timing-driven placement left some far from their pins (top-13: scan_out[6]
# at 348.9 ps of slew over the wire from its buffer to the west edge), so
# each moves to its pin and the legalization below finds it a site there.
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    # a port buffer is the one buffer on its port's net
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set box [[lindex [$port getBPins] 0] getBBox]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "port buffers: $moved moved to their pins"
}

# setup repair on the placed netlist, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement

# repair buffers join the supplies
global_connect

estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/place_report.tcl
