# ----------------------------------------------------------------------------
# check_ir.tcl    Static drop of each rail at 1.25 times peak power
# ----------------------------------------------------------------------------

# Run from the checkout after scripts/ir_power.tcl (make check-ir). IR_BUMPS
# names a bump file ("net x y" in um, one bump a line) in place of the
# specification's 40 um grid.
source [file dirname [info script]]/check_common.tcl

set out_dir [check_env IR_OUT]
read_check_db
set block [ord::get_db_block]

# The specification's limit and load, at the typical corner's supply
set limit_pct 3.0
set scale     1.25
set supply_v  0.7

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------

# set_layer_rc needs the timer's units, which come from the first Liberty
# read. This macro view is read for its units alone: no instance uses the
# macro, so the timer adds no power to what is set below.
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
source $platform/setRC.tcl

# The platform leaves M8 and M9 without resistance: the kit's extraction
# rules give these, in kOhm per um of minimum-width wire. The capacitance
# plays no part in the drop.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
foreach net {VDD VDD_SW} {
  set_pdnsim_net_voltage -net $net -voltage $supply_v
}
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# 40 um grid from (20, 20) um, VDD in the south-west corner. The south row
# alternates VDD and VSS, the rows above alternate VDD_SW and VSS, and the
# rows are staggered so that each VSS bump has power bumps on all four
# sides. The specification gives no bump size: each bump feeds the
# top-layer straps under a 16 um square.
set pitch_um 40.0
set bump_um  16.0
set die      [$block getDieArea]
set bumps    {}
if {[info exists ::env(IR_BUMPS)]} {
  set stream [open $::env(IR_BUMPS)]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] \
          || ![string is double -strict [lindex $line 2]]} {
      check_fail "$::env(IR_BUMPS): unparsed line '$line'"
    }
    lappend bumps $line
  }
  close $stream
} else {
  set x_first  [expr {[um [$die xMin]] + 20.0}]
  set y_first  [expr {[um [$die yMin]] + 20.0}]
  set columns  [expr {int(floor(([um [$die xMax]] - $x_first) / $pitch_um)) + 1}]
  set rows     [expr {int(floor(([um [$die yMax]] - $y_first) / $pitch_um)) + 1}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 == 1} {
        set net VSS
      } elseif {$row == 0} {
        set net VDD
      } else {
        set net VDD_SW
      }
      lappend bumps [list $net [expr {$x_first + $column * $pitch_um}] [expr {$y_first + $row * $pitch_um}]]
    }
  }
}

# A bump feeds its net only where the net has a strap on the top layer
# under it; the solver would otherwise tie it to the nearest node, however far.
proc top_wires {net_name} {
  set net  [[ord::get_db_block] findNet $net_name]
  set top  0
  set wires {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top} {
        set top   $level
        set wires {}
      }
      if {$level == $top} {
        lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $wires
}
proc write_sources {net_name file nominal_v} {
  global bumps bump_um
  set half   [expr {round($bump_um / 2 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set wires  [top_wires $net_name]
  set fed    0
  set unfed  {}
  set stream [open $file w]
  foreach bump $bumps {
    lassign $bump net x y
    if {$net ne $net_name} continue
    set cx [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set cy [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set covered 0
    foreach wire $wires {
      lassign $wire x0 y0 x1 y1
      if {$x0 < $cx + $half && $cx - $half < $x1 && $y0 < $cy + $half && $cy - $half < $y1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      puts $stream "$x, $y, $bump_um, $nominal_v"
      incr fed
    } else {
      lappend unfed [format "(%.2f, %.2f)" $x $y]
    }
  }
  close $stream
  return [list $fed $unfed]
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The timer names instances without the database's escapes (u_apb/q[0])
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}

proc load_power {workload} {
  global instances out_dir scale
  set file $out_dir/$workload.power
  if {![file exists $file]} {
    check_fail "no power table $file (run scripts/ir_power.tcl first)"
  }
  set stream [open $file]
  set count  0
  set total  0.0
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      check_fail "$file: unparsed line '$line'"
    }
    lassign $fields name watts
    if {![dict exists $instances $name]} {
      check_fail "$file: no instance $name in the database"
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] [expr {$scale * $watts}]
    set total [expr {$total + $scale * $watts}]
    incr count
  }
  close $stream
  if {$count != [dict size $instances]} {
    check_fail "$file covers $count of [dict size $instances] instances"
  }
  return $total
}

proc window_rate {workload} {
  global out_dir
  set stream [open $out_dir/$workload.window]
  lassign [gets $stream] from_ns to_ns cycles beats
  close $stream
  return [list $from_ns $to_ns $cycles $beats]
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# Worst drop at any instance supply pin of the net, in % of the supply. On
# VSS the drop is the rise above 0 V.
proc worst_drop {net_name stem} {
  global supply_v
  set nominal_v [expr {$net_name eq "VSS" ? 0.0 : $supply_v}]
  lassign [write_sources $net_name $stem.vsrc $nominal_v] fed unfed
  puts "$net_name: $fed bumps on its straps, [llength $unfed] with no strap under them [join $unfed]"
  if {$fed == 0} {
    error "no bump of $net_name lies on its top-layer straps"
  }
  analyze_power_grid -net $net_name -vsrc $stem.vsrc -voltage_file $stem.voltage.csv
  set stream [open $stem.voltage.csv]
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $stream
    error "unexpected voltage file header '$header'"
  }
  set worst -1.0
  set where ""
  set count 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set volts  [lindex $fields end]
    if {![string is double -strict $volts]} {
      close $stream
      error "unparsed voltage line '$line'"
    }
    set drop [expr {abs($nominal_v - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
    incr count
  }
  close $stream
  if {$count == 0} {
    error "no instance voltages for $net_name"
  }
  puts [format "%s: worst drop %.1f mV at %s over %d pins" $net_name [expr {$worst * 1e3}] $where $count]
  return [expr {100.0 * $worst / $supply_v}]
}

# Peak load on every rail, then VDD in bypass. A window that does not carry
# one beat a cycle is not the peak load, and fails with its figure.
foreach {workload nets} {peak {VDD VDD_SW VSS} bypass {VDD}} {
  set total [load_power $workload]
  lassign [window_rate $workload] from_ns to_ns cycles beats
  set rate [expr {$cycles > 0 ? double($beats) / $cycles : 0.0}]
  puts [format "%s: %.1f mW at 1.25 times, window %s to %s ns, %.3f beats a cycle" \
          $workload [expr {$total * 1e3}] $from_ns $to_ns $rate]
  foreach net $nets {
    set name [string tolower "ir_125_[expr {$workload eq "peak" ? "" : "${workload}_"}]$net"]
    if {[catch {worst_drop $net $out_dir/${workload}_$net} share]} {
      check_missing $name $limit_pct $share
      continue
    }
    check_result $name [format %.2f $share] $limit_pct [expr {$share <= $limit_pct && $rate >= 0.99}]
    if {$rate < 0.99} {
      puts [format "      the %s window carries %.3f beats a cycle, below the peak load of one" $workload $rate]
    }
  }
}
check_done check_ir
