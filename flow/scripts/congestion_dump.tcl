# CONGESTION_STAGE=5_1_grt-failed shows a global route that ended in overflow
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "5_1_grt"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "$stage.odb holds no global routing grid"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set die [$block getDieArea]
set path $::env(REPORTS_DIR)/${stage}_congestion.txt
set out [open $path.partial w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "columns $columns"
puts $out "rows $rows"

# signal routing layers by direction
set tech [[ord::get_db] getTech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {HORIZONTAL {} VERTICAL {}}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { [$layer getType] == "ROUTING" && $level >= $bottom && $level <= $top } {
    dict lappend layers [$layer getDirection] $layer
  }
}
foreach direction {HORIZONTAL VERTICAL} {
  set names {}
  foreach layer [dict get $layers $direction] {
    lappend names [$layer getName]
  }
  puts $out "[string tolower $direction] $names"
}

# macro outlines, labelled by their IMAGE_GROUPS entry or else their master
set groups $::env(IMAGE_GROUPS)
set labels $::env(IMAGE_LABELS)
if { [llength $labels] != [llength $groups] } {
  error "IMAGE_LABELS has [llength $labels] words for [llength $groups] IMAGE_GROUPS"
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set label [[$inst getMaster] getName]
  foreach pattern $groups word $labels {
    if { [string match $pattern [$inst getName]] } {
      set label $word
      break
    }
  }
  set box [$inst getBBox]
  puts $out "macro $label [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# usage over capacity in percent per direction, "-" without capacity, and
# the sum of the layers' overflow
set directions [list [dict get $layers HORIZONTAL] [dict get $layers VERTICAL]]
for {set y 0} {$y < [llength $rows]} {incr y} {
  for {set x 0} {$x < [llength $columns]} {incr x} {
    set percents {}
    set overflows {}
    foreach direction_layers $directions {
      set usage 0.0
      set capacity 0.0
      set overflow 0.0
      foreach layer $direction_layers {
        set layer_usage [$grid getUsage $layer $x $y]
        set layer_capacity [$grid getCapacity $layer $x $y]
        set usage [expr {$usage + $layer_usage}]
        set capacity [expr {$capacity + $layer_capacity}]
        if { $layer_usage > $layer_capacity } {
          set overflow [expr {$overflow + $layer_usage - $layer_capacity}]
        }
      }
      lappend percents [expr {$capacity > 0 ? [format %.1f [expr {100 * $usage / $capacity}]] : "-"}]
      lappend overflows [format %g $overflow]
    }
    puts $out "gcell $x $y $percents $overflows"
  }
}
close $out
file rename -force $path.partial $path
