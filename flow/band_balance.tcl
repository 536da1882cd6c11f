# ----------------------------------------------------------------------------
# band_balance.tcl    Always-on leaf nets delayed to the mean clk arrival
# ----------------------------------------------------------------------------

# Sourced by cts.tcl with the constraints read and the procedures
# slow_latencies, mean and insert_delay defined there
#
# Always-on leaves come out later against the mean once routed than the
# tree's placement parasitics show. On r15's routed block, timed at SS with
# sign-off's parasitics, the band's port leaf nets with no delay buffer
# arrived about 23 ps after the mean, those with one (planned as 25 ps)
# 35 ps after it, and sign-off's port skew was 51.6 ps against 42.7 ps.
# The band is therefore balanced to 20 ps ahead of the mean, and a buffer is
# counted as 30 ps.
set always_on [$block findGroup PD_AON]
set band_lead 20.0
for {set round 1} {$round <= 3} {incr round} {
  set latencies [slow_latencies]
  set target [expr {[mean [dict values $latencies]] - $band_lead}]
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
    if {$lag > 15.0} {
      lappend early [list $net $lag]
    }
  }
  puts [format "Round %d: band target %.1f ps, %d early always-on leaf nets" \
          $round $target [llength $early]]
  if {[llength $early] == 0} break
  foreach entry $early {
    lassign $entry net lag
    puts [format "  %-50s %5.1f ps early" [$net getName] $lag]
    for {set count 0} {$count < max(1, min(4, round($lag / 30.0)))} {incr count} {
      insert_delay $net
    }
  }
  puts "Cells moved to their domain group: [assign_domain_groups]"
  puts "Cells moved into their fence: [move_into_fences]"
  estimate_parasitics -placement
}

