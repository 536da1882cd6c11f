# ----------------------------------------------------------------------------
# band_balance.tcl    Always-on leaf nets delayed to the mean clk arrival
# ----------------------------------------------------------------------------

# Sourced by cts.tcl with the constraints read and the procedures
# slow_latencies, mean and insert_delay defined there
set always_on [$block findGroup PD_AON]
for {set round 1} {$round <= 3} {incr round} {
  set latencies [slow_latencies]
  set target [mean [dict values $latencies]]
  set early {}
  foreach net [$block getNets] {
    set arrivals {}
    set switched 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      if {![dict exists $latencies $name]} continue
      lappend arrivals [dict get $latencies $name]
      if {[[$iterm getInst] getGroup] ne $always_on} {
        set switched 1
      }
    }
    if {[llength $arrivals] == 0 || $switched} continue
    set lag [expr {$target - [mean $arrivals]}]
    if {$lag > 10.0} {
      lappend early [list $net $lag]
    }
  }
  puts [format "Round %d: mean clk arrival %.1f ps, %d early always-on leaf nets" \
          $round $target [llength $early]]
  if {[llength $early] == 0} break
  foreach entry $early {
    lassign $entry net lag
    puts [format "  %-50s %5.1f ps early" [$net getName] $lag]
    for {set count 0} {$count < max(1, min(4, round($lag / 25.0)))} {incr count} {
      insert_delay $net
    }
  }
  puts "Cells moved to their domain group: [assign_domain_groups]"
  puts "Cells moved into their fence: [move_into_fences]"
  estimate_parasitics -placement
}

