# ----------------------------------------------------------------------------
# check_gating.tcl    Clock gating of every register against a reference
# ----------------------------------------------------------------------------

# Run from the checkout: CHECK_ODB=FILE CHECK_REFERENCE=FILE openroad -no_init -exit scripts/check_gating.tcl
# Every register and macro clock pin is traced back through buffers,
# inverters and clock gates to its clock port. Each gate passed is recorded
# by the sources of its enable and test enable, found back through buffers
# and inverters, so that copies of one gate read alike and a buffered enable
# reads as its source. The clock stages must leave every pin's record as the
# reference database (the placement repair's) has it.
source [file dirname [info script]]/check_common.tcl

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# The driver of a net: an output pin or an input port, or "none" with the
# count of drivers where a net has not exactly one
proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] != 1} {
    return [list none [llength $drivers]]
  }
  return [lindex $drivers 0]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Source of a data net through buffers and inverters: a port, a tie value
# or a cell output, with the count of inversions on the way
set source_cache [dict create]
proc data_source {net} {
  global source_cache
  if {$net eq "NULL"} {
    return "open"
  }
  if {[dict exists $source_cache $net]} {
    return [dict get $source_cache $net]
  }
  dict set source_cache $net loop
  lassign [driver_of $net] kind object
  if {$kind eq "none"} {
    set source "$object drivers on [plain_name $net]"
  } elseif {$kind eq "port"} {
    set source "port [plain_name $object] inverted 0"
  } else {
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIEHI} $master]} {
      set source "tie 1"
    } elseif {[regexp {^TIELO} $master]} {
      set source "tie 0"
    } elseif {[is_buffer $master]} {
      set source [data_source [input_net $inst A]]
    } elseif {[is_inverter $master]} {
      set source [invert [data_source [input_net $inst A]]]
    } else {
      set source "[plain_name $inst]/[[$object getMTerm] getName] inverted 0"
    }
  }
  dict set source_cache $net $source
  return $source
}

proc invert {source} {
  if {[regexp {^tie ([01])$} $source -> value]} {
    return "tie [expr {1 - $value}]"
  }
  if {[regexp {^(.*) inverted ([01])$} $source -> head value]} {
    return "$head inverted [expr {1 - $value}]"
  }
  return $source
}

# Record of a clock net: its clock port or the cell that ends the walk, the
# inversions, and each gate passed towards the root. Nets are recorded
# once, since a tree's upper nets serve thousands of pins.
set gating_cache [dict create]
proc gating_of {net} {
  global gating_cache
  if {$net eq "NULL"} {
    return [list open 0 {}]
  }
  if {[dict exists $gating_cache $net]} {
    return [dict get $gating_cache $net]
  }
  dict set gating_cache $net [list loop 0 {}]
  lassign [driver_of $net] kind object
  if {$kind eq "none"} {
    set record [list "$object drivers on a clock net" 0 {}]
  } elseif {$kind eq "port"} {
    set record [list "port [plain_name $object]" 0 {}]
  } else {
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set record [gating_of [input_net $inst A]]
    } elseif {[is_inverter $master]} {
      set record [gating_of [input_net $inst A]]
      lset record 1 [expr {1 - [lindex $record 1]}]
    } elseif {[regexp {^ICG} $master]} {
      set record [gating_of [input_net $inst CLK]]
      set gate   [list [data_source [input_net $inst ENA]] [data_source [input_net $inst SE]]]
      lset record 2 [linsert [lindex $record 2] 0 $gate]
    } else {
      set record [list "cell [plain_name $inst]/[[$object getMTerm] getName]" 0 {}]
    }
  }
  dict set gating_cache $net $record
  return $record
}

# Clock pins of a block: the clock pin of every flop, latch and macro, and
# every other input that the clock ports reach through buffers, inverters
# and gates
proc clock_pins {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(DFF|SDF|DLL|DHL|ASYNC_DFF)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    if {$iterm ne "NULL"} {
      dict set pins "[plain_name $inst]/[[$iterm getMTerm] getName]" $iterm
    }
  }
  foreach port {clk apb_pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output "NULL"
        if {[is_buffer $master] || [is_inverter $master]} {
          set output [$inst findITerm Y]
        } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
        } else {
          dict set pins "[plain_name $inst]/[[$iterm getMTerm] getName]" $iterm
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc gating_records {block} {
  global gating_cache source_cache
  set gating_cache [dict create]
  set source_cache [dict create]
  set records [dict create]
  dict for {name iterm} [clock_pins $block] {
    dict set records $name [gating_of [$iterm getNet]]
  }
  return $records
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# The reference is read into a database of its own. The judged one comes
# second, so that a test case's edit (CHECK_EDIT) can use the procedures
# above.
set reference_file [check_env CHECK_REFERENCE]
if {![file exists $reference_file]} {
  check_fail "no database $reference_file"
}
set reference_db [odb::dbDatabase_create]
odb::read_db $reference_db $reference_file
set reference_block [[$reference_db getChip] getBlock]
read_check_db
set judged_block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set reference [gating_records $reference_block]
set judged    [gating_records $judged_block]

set chains [dict create]
dict for {name record} $reference {
  dict incr chains [lindex $record 2]
}
puts "reference: [dict size $reference] clock pins, [dict size $chains] distinct gate chains"
puts "judged:    [dict size $judged] clock pins"

set missing 0
set added   0
set changed 0
set shown   0
foreach name [lsort [dict keys $reference]] {
  if {![dict exists $judged $name]} {
    incr missing
    if {[incr shown] <= 20} {
      puts "  missing $name"
    }
    continue
  }
  set before [dict get $reference $name]
  set after  [dict get $judged $name]
  if {$before ne $after} {
    incr changed
    if {[incr shown] <= 20} {
      puts "  changed $name"
      puts "    reference [join [lrange $before 0 1] {, inverted }], gates: [lindex $before 2]"
      puts "    judged    [join [lrange $after 0 1] {, inverted }], gates: [lindex $after 2]"
    }
  }
}
foreach name [lsort [dict keys $judged]] {
  if {![dict exists $reference $name]} {
    incr added
    if {[incr shown] <= 20} {
      puts "  added $name [dict get $judged $name]"
    }
  }
}

# Every pin must end at its port with no inversion in the reference too,
# or the comparison would hold an open or a loop alike in both
set unrooted 0
dict for {name record} $reference {
  if {![string match "port *" [lindex $record 0]] || [lindex $record 1] != 0} {
    incr unrooted
    if {$unrooted <= 5} {
      puts "  reference pin not on a port's rising edge: $name [lrange $record 0 1]"
    }
  }
}

check_result clock_pins_missing $missing 0 [expr {$missing == 0}]
check_result clock_pins_added $added 0 [expr {$added == 0}]
check_result clock_pins_gating_changed $changed 0 [expr {$changed == 0}]
check_result reference_pins_off_port $unrooted 0 [expr {$unrooted == 0}]
check_done check_gating
