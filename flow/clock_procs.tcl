# ----------------------------------------------------------------------------
# clock_procs.tcl    Clock structure, arrivals and delay chains
# ----------------------------------------------------------------------------

# Sourced by cts.tcl

# Register clock pins by name, as the timer writes them: without the
# database's escapes before brackets
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Clock pin latencies at SS by pin name, registers and macros apart
proc slow_latencies {} {
  set macros    [::clock_arrival::macros]
  set latencies [dict create registers {} macros {}]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set kind [expr {[[[$pin instance] cell] name] in $macros ? "macros" : "registers"}]
    dict set latencies $kind [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Loads of a clock net, as {iterm x y}
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  }
  return $loads
}

proc is_gate {iterm} {
  return [string match "ICG*" [[[$iterm getInst] getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads split in halves along the wider side until each part holds at most
# size loads
proc bisect {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [bisect [lrange $sorted $half end] $size]]
}

proc loads_centre {loads} {
  return [list [expr {round([mean [lmap load $loads {lindex $load 1}]])}] \
               [expr {round([mean [lmap load $loads {lindex $load 2}]])}]]
}

# Move loads onto a net
proc move_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst point group} {
  global block
  set box [$inst getBBox]
  $inst setLocation [expr {[lindex $point 0] - [$box getDX] / 2}] [expr {[lindex $point 1] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  [$block findGroup $group] addInst $inst
}

# A buffer that drives the given loads from net, at their centre
proc drive_loads {net loads master name group} {
  global block
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  move_loads $loads $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_at $inst [loads_centre $loads] $group
  return $inst
}

# A copy of a clock gate on the same clock and enables, driving the loads
proc clone_gate {gate loads name group} {
  global block
  set inst   [odb::dbInst_create $block [$gate getMaster] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach term {CLK ENA SE} {
    [$inst findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  move_loads $loads $output
  [$inst findITerm GCLK] connect $output
  place_at $inst [loads_centre $loads] $group
  return $inst
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# A chain of count buffers between a clock pin and its net, at the pin's cell
set delay_count 0
proc delay_pin {iterm count master} {
  global block delay_count
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  set group [[$inst getGroup] getName]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    set buffer [odb::dbInst_create $block $master clkdelay_$delay_count]
    set output [odb::dbNet_create $block clkdelay_net_$delay_count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer [centre $inst] $group
    set net $output
  }
  $iterm connect $net
}

# Register clock pins below a clock net, through buffers, inverters and
# clock gates, by name as the timer writes them
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend pins {*}[register_pins $output]
      }
    } else {
      lappend pins [pin_name $iterm]
    }
  }
  return $pins
}

proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------

# Each driver whose slowest load pin reads over limit ps at SS gets its loads
# split by location into as many parts as the slew is over, the first part
# kept and each other part driven by a copy on the same input nets. Returns
# the copies.
set split_count 0
proc split_slow_drivers {drivers limit} {
  global split_count
  set copies {}
  foreach inst $drivers {
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set loads [clock_loads $net]
    if {[llength $loads] < 2} continue
    # A slow macro clock pin gets a copy of its own at the pin, since the
    # macro's centre, from which the loads are split, lies far from it
    set worst   0.0
    set macros  {}
    set others  {}
    foreach load $loads {
      set iterm [lindex $load 0]
      set slew  ""
      set pin   [get_pins -quiet [pin_name $iterm]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
      }
      if {[[[$iterm getInst] getMaster] isBlock] && $slew ne "" && $slew > $limit} {
        set box [$iterm getBBox]
        lappend macros [list [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                          [expr {([$box yMin] + [$box yMax]) / 2}]]]
        continue
      }
      lappend others $load
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit && [llength $macros] == 0} continue
    set groups $macros
    if {[llength $others] > 0} {
      set parts  [expr {max(1, int(ceil($worst / $limit)))}]
      set size   [expr {int(ceil(double([llength $others]) / $parts))}]
      set groups [concat [bisect $others $size] $groups]
    }
    # The driver's domain, or that of a load where the driver has none yet
    set group [$inst getGroup]
    foreach load $loads {
      if {$group ne "NULL"} break
      set group [[[lindex $load 0] getInst] getGroup]
    }
    if {$group eq "NULL"} {
      puts "Clock pin slew: [$inst getName] and its loads are in no domain group, left as they are"
      continue
    }
    set group [$group getName]
    place_at $inst [loads_centre [lindex $groups 0]] $group
    foreach part [lrange $groups 1 end] {
      incr split_count
      set name "[$inst getName]_split$split_count"
      if {[string match "ICG*" [[$inst getMaster] getName]]} {
        lappend copies [clone_gate $inst $part $name $group]
      } else {
        lappend copies [drive_loads [[clock_input $inst] getNet] $part [$inst getMaster] $name $group]
      }
    }
  }
  return $copies
}

# Leaf buffers of the tree builder: those whose loads hold no buffer of its
# own. It sizes them for their loads as they stand, and the late gates that
# the balance makes ICGx8DC (5.7 fF against 2.1 fF) come on top. In r21 at
# global route (TT, placement parasitics) 43 gate clock pins read over 60 ps,
# up to 181 ps at u_beat_buffer's gate copies behind one BUFx8.
proc tree_leaves {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set leaf 1
    foreach load [clock_loads $net] {
      if {[string match clkbuf_* [[[lindex $load 0] getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}
