source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# legend labels, one word per group with underscores for spaces
set groups $::env(IMAGE_GROUPS)
set labels $::env(IMAGE_LABELS)
if { [llength $labels] != [llength $groups] } {
  error "IMAGE_LABELS has [llength $labels] words for [llength $groups] IMAGE_GROUPS"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set path $::env(REPORTS_DIR)/${stage}_layout.txt
set out [open $path.partial w]
puts $out "die [llength $groups] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set index 0
foreach label $labels {
  puts $out "label $index $label"
  incr index
}

# cells by the first IMAGE_GROUPS pattern that their name matches; flat
# synthesis keeps unit names on registers only
foreach inst [$block getInsts] {
  set group [llength $groups]
  set index 0
  foreach pattern $groups {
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
file rename -force $path.partial $path
