# ----------------------------------------------------------------------------
# gate_balance.tcl    Clock gates inside PD_SW delayed to the mean arrival
# ----------------------------------------------------------------------------

# Sourced by cts.tcl with the constraints read and the procedures
# slow_latencies and mean defined there. The tree builder gives the clock
# pins of the unit clock gates a shallow tree of their own, so a gate and
# its registers were clocked about 300 ps ahead of the free-running
# registers (239 against 551 ps at SS), and every path from those into a
# gate's enable or its registers failed setup by up to 233 ps. Each gate
# whose registers arrive early gets a chain of buffers ahead of its clock
# pin, one for each 20 ps, in rounds until its registers are within 10 ps
# of the mean or three rounds have passed. The PD_SW trunk gate is the
# tree's own and is left as built.

set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_delays 0

# Register clock pins below a clock net, through buffers, inverters and
# further gates, by name as the timer writes them
proc gated_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[gated_pins [$output getNet]]
        }
      }
    } else {
      lappend pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# A chain of count buffers between a clock pin and its net, at the pin's cell
proc delay_pin {iterm count} {
  global block gate_master gate_delays
  set net  [$iterm getNet]
  set box  [[$iterm getInst] getBBox]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    incr gate_delays
    set buffer [odb::dbInst_create $block $gate_master clkgate_delay_$gate_delays]
    set output [odb::dbNet_create $block clkgate_delay_net_$gate_delays]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

set trunk_gate_name u_core_clock_gate/u_icg
for {set round 1} {$round <= 3} {incr round} {
  set latencies [slow_latencies]
  set target [mean [dict values $latencies]]
  set early {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    if {[$inst getName] eq $trunk_gate_name} continue
    set arrivals {}
    foreach pin [gated_pins [[$inst findITerm GCLK] getNet]] {
      if {[dict exists $latencies $pin]} {
        lappend arrivals [dict get $latencies $pin]
      }
    }
    if {[llength $arrivals] == 0} continue
    set lag [expr {$target - [mean $arrivals]}]
    if {$lag > 10.0} {
      lappend early [list $inst $lag [llength $arrivals]]
    }
  }
  puts [format "Gate round %d: mean clk arrival %.1f ps, %d early clock gates" \
          $round $target [llength $early]]
  if {[llength $early] == 0} break
  foreach entry $early {
    lassign $entry inst lag registers
    set count [expr {max(1, min(16, round($lag / 20.0)))}]
    puts [format "  %-50s %4d registers %5.1f ps early, %2d buffers" [$inst getName] $registers $lag $count]
    delay_pin [$inst findITerm CLK] $count
  }
  puts "Cells moved to their domain group: [assign_domain_groups]"
  puts "Cells moved into their fence: [move_into_fences]"
  estimate_parasitics -placement
}
puts "Clock gate delay buffers: $gate_delays"
