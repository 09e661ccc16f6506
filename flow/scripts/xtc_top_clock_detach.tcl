source $::env(FLOW_SCRIPTS)/clock_gates_at_entry.tcl

# macro clock pins off the register tree
# The tree builder would put the lanes and SRAMs on one macro tree, timed
# apart from the registers. The lanes get a trunk of their own after the tree
# and the SRAMs join the leaves of the register tree.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq $::env(TRUNK_CLOCK)} {
      lappend ::detached_clock_pins [$inst getName] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "clock pins detached: [expr {[llength $::detached_clock_pins] / 2}] macro pins on $::env(TRUNK_CLOCK)"
