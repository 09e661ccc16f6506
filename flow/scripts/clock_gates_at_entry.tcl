# clock wires are estimated on M5, where the trunks route
set_wire_rc -clock -layer M5

# clock gates at the clock entry
# Each clock port's gates are stacked next to its pin, so that the shared part
# of the tree ends at the gates and an idle branch stops at its root.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach port [$block getBTerms] {
  if {[$port getSigType] ne "CLOCK" && ![string match *clk* [$port getName]]} {
    continue
  }
  set gates {}
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    continue
  }

  # A root gate drives a whole branch's tree: ICGx1 took 47 to 59 ps there
  # (lane, first build with root gates), so ROOT_GATE_CLOCKS' gates get
  # ROOT_GATE_CELL.
  if {[info exists ::env(ROOT_GATE_CLOCKS)] && [lsearch -exact $::env(ROOT_GATE_CLOCKS) [$port getName]] >= 0} {
    set strong [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
    foreach gate $gates {
      $gate swapMaster $strong
    }
  }

  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set columns [expr {int(ceil(sqrt([llength $gates] / 4.0)))}]
  set pitch [expr {[[[lindex $gates 0] getMaster] getWidth] + 2 * $site_width}]
  set left [expr {$pin_x - $columns * $pitch / 2}]
  set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]

  # rows grow from the edge that holds the pin
  if {$pin_y > ([$core yMin] + [$core yMax]) / 2} {
    set first_row [expr {[$core yMax] - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first_row [$core yMin]
    set step $row_height
  }

  set index 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set x [expr {$left + ($index % $columns) * $pitch}]
    set y [expr {$first_row + ($index / $columns) * $step}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  puts "clock gates: [llength $gates] on [$port getName] placed at its pin in $columns columns"
}

detailed_placement
check_placement
