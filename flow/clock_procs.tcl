# ----------------------------------------------------------------------------
# clock_procs.tcl    Clock arrivals and delay buffers of the tree stages
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built and the constraints are read

# Register clock pins by name, as the timer writes them: without the
# database's escapes before brackets
proc slow_latencies {} {
  set latencies [dict create]
  set measured [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $measured clk] {
    dict set latencies [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A buffer between a net's driver and its loads, at the loads' centre.
# insert_buffer stops with a segmentation fault on this flat database, so
# the cells are made in the database directly.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_count  0
proc insert_delay {net} {
  global block delay_master delay_count
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr delay_count
  set buffer [odb::dbInst_create $block $delay_master clkdelay_$delay_count]
  set output [odb::dbNet_create $block clkdelay_net_$delay_count]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
}
