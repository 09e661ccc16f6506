source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/${stage}_layout.txt w]
puts $out "die [llength $::env(IMAGE_GROUPS)] [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"

# cells by the first IMAGE_GROUPS pattern that their name matches; flat
# synthesis keeps unit names on registers only
foreach inst [$block getInsts] {
  set group [llength $::env(IMAGE_GROUPS)]
  set index 0
  foreach pattern $::env(IMAGE_GROUPS) {
    if { [string match $pattern [$inst getName]] } {
      set group $index
      break
    }
    incr index
  }
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "cell" }]
  set box [$inst getBBox]
  puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
