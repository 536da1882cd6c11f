# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# Run from the checkout: openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_ODB and CHECK_SDC name another database or SDC list to check.
set root     [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$root/build/grw/placed.odb"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) \
                       : [lmap mode {func bypass shift} {file join $root constraints $mode.sdc}]}]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "ok    $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

if {![file exists $odb_file]} {
  puts "FAIL  no database $odb_file"
  exit 1
}
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] end]
  }
}
# The macro views of the build that made the database, else the main build's
set views [file join [file dirname $odb_file] views]
if {![file isdirectory $views]} {
  set views $root/build/grw/views
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $views/$macro.lib
}
read_db $odb_file
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# 2:1, long edges north and south; about 50% for the trial, 56% at freeze.
# The outline stays as fixed at freeze, so the RTL repairs after freeze
# raise the utilization: the RTL of 113361e places at 62.4% (r32), that of
# fedb604 at 62.0% (r31). The bound allows 8 points over the freeze figure.
set utilization_range {45.0 64.0}
set width  [um [$core dx]]
set height [um [$core dy]]
if {abs($width / $height - 2.0) > 0.01} {
  fail [format "outline %.2f x %.2f um is not 2:1" $width $height]
} else {
  pass [format "outline %.2f x %.2f um" $width $height]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f-%.0f%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# ----------------------------------------------------------------------------
# Fences and supplies
# ----------------------------------------------------------------------------

set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set upf_area [lindex [[$block findPowerDomain PD_SW] getArea] 1]
if {[$upf_area xMin] != [$fence xMin] || [$upf_area yMin] != [$fence yMin] \
      || [$upf_area xMax] != [$fence xMax] || [$upf_area yMax] != [$fence yMax]} {
  fail "PD_SW region differs from the UPF domain area"
}

# Every cell lies in its own fence and runs on that fence's supply, and no
# always-on cell sits in PD_SW
set wrong_place  0
set wrong_supply 0
set unconnected  0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] \
                      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
  set outside [expr {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax] \
                       || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]}]
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set switched [expr {[$group getName] eq "PD_SW"}]
    if {($switched && !$inside) || (!$switched && !$outside)} {
      incr wrong_place
      if {$wrong_place <= 5} {
        puts "      [$inst getName] lies outside its fence [$group getName]"
      }
    }
  } elseif {!$inside && !$outside} {
    incr wrong_place
  } else {
    set switched $inside
  }
  foreach {pin type} {VDD POWER VSS GROUND} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr unconnected
      continue
    }
    set expected [expr {$type eq "GROUND" ? "VSS" : ($switched ? "VDD_SW" : "VDD")}]
    if {[$net getName] ne $expected} {
      incr wrong_supply
    }
  }
}
foreach {count message} [list $wrong_place "cells outside their fence" \
                              $wrong_supply "supply pins on the other domain's net" \
                              $unconnected "unconnected supply pins"] {
  if {$count > 0} {
    fail "$count $message"
  } else {
    pass "no $message"
  }
}

foreach net {VDD VDD_SW VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net grid connected"
  }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

# Pins on the west edge (M4) face their logic: R0 or MY only, never turned.
# Origins on 2.16 um steps from the core put every M4 pin on its track.
set halo_x 1.08
set halo_y 1.35
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north 0
set south 0
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is in orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] \
        || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
    fail "$name lies outside the PD_SW fence"
  }
  set step [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  if {([$box yMin] - [$core yMin]) % $step != 0 || ([$box xMin] - [$core xMin]) % $site != 0} {
    fail "$name is off the macro grid"
  }
  if {[$box yMin] == [$fence yMin] + 5 * $step} {
    incr south
  } elseif {[$core yMax] - [$box yMax] < $step} {
    incr north
  } else {
    fail "$name is neither flush with the north edge nor 10.8 um above the south fence"
  }
  if {$master eq "fakeram7_64x256" && [$box xMin] < $middle_x} {
    fail "$name is not in the eastern half"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
# One rule macro a lane, the first half of them north; the beat buffer and
# template macros add three north and two south
set lanes [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] fakeram_256x64]]
set north_rules [expr {($lanes + 1) / 2}]
set want_north  [expr {$north_rules + 3}]
set want_south  [expr {$lanes - $north_rules + 2}]
if {$lanes < 6 || $lanes > 8 || [llength $macros] != $lanes + 5 || $north != $want_north || $south != $want_south} {
  fail "[llength $macros] macros ($lanes rule macros), $north along the north edge and $south above the south fence ([expr {$lanes + 5}], $want_north, $want_south expected, 6 to 8 lanes)"
} else {
  pass "[llength $macros] macros in R0 or MY, on grid, $north north and $south south"
}

# Rule macros in facing pairs: the west one mirrored, the east one not
set rows [dict create north {} south {}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set row [expr {[[$inst getBBox] yMin] < $middle_y ? "south" : "north"}]
  dict lappend rows $row [list [[$inst getBBox] xMin] $inst]
}
dict for {row members} $rows {
  set members [lsort -integer -index 0 $members]
  set expected [expr {$row eq "north" ? $north_rules : $lanes - $north_rules}]
  if {[llength $members] != $expected} {
    fail "[llength $members] rule macros along the $row side, $expected expected"
  }
  foreach {west east} $members {
    set west [lindex $west 1]
    if {[$west getOrient] ne "MY"} {
      fail "rule macro [$west getName] is not mirrored toward its lane"
    }
    if {$east eq ""} continue
    set east [lindex $east 1]
    if {[$east getOrient] ne "R0"} {
      fail "rule macros [$west getName] and [$east getName] do not face each other"
    }
  }
}

# Keep-outs: no row, so no standard cell, within the halo of a macro
set crowded 0
set dx [expr {round($halo_x * [$block getDbUnitsPerMicron])}]
set dy [expr {round($halo_y * [$block getDbUnitsPerMicron])}]
set zones [lmap inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}]
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  foreach zone $zones {
    if {[overlap $zone $box]} {
      incr crowded
    }
  }
}
if {$crowded > 0} {
  fail "$crowded rows inside macro halos"
} else {
  pass "macro halos clear of rows"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Streams: ingress west, egress east, M4 and M6, within the lower 70 um,
# bit order rising from the south, two tracks apart on each layer
set die [$block getDieArea]
proc pin_box {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return $box
}
proc bit_of {name} {
  return [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
}
set bad_pins 0
set layer_use [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box   [pin_box $bterm]
  set layer [[$box getTechLayer] getName]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level > 7} {
    fail "port $name on $layer, above M7"
  }
  if {[string match "s_axis_*" $name]} {
    set side west
  } elseif {[string match "m_axis_*" $name]} {
    set side east
  } else {
    set side south
  }
  switch $side {
    west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
    south { set on_side [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$on_side} {
    incr bad_pins
    puts "      $name is not on the $side edge"
    continue
  }
  if {$side ne "south"} {
    if {$layer ni {M4 M6} || [um [$box yMax]] > 70.0} {
      incr bad_pins
      puts "      $name on $layer at [um [$box yMin]] um"
    }
    regsub {\[\d+\]$} $name "" bus
    dict lappend layer_use "$side $layer" [list [$box yMin] $bus [bit_of $name]]
  }
}
dict for {key pins} $layer_use {
  lassign $key side layer
  set pitch [expr {round(2 * [[$tech findLayer $layer] getPitch])}]
  set pins [lsort -integer -index 0 $pins]
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins [expr {$i - 1}]] y0 bus0 bit0
    lassign [lindex $pins $i] y1 bus1 bit1
    if {$y1 - $y0 < $pitch} {
      incr bad_pins
      puts "      $side $layer pins $bus0\[$bit0\] and $bus1\[$bit1\] are closer than two tracks"
    }
    if {$bus0 eq $bus1 && $bit1 < $bit0} {
      incr bad_pins
      puts "      $side $layer $bus1 bits out of order at $bit1"
    }
  }
}
if {$bad_pins > 0} {
  fail "$bad_pins port pins off their edge, layer, range or order"
} else {
  pass "port pins on their edges and layers, in bit order"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on M2 to M7: nothing is routed yet, so the block's routing layer
# setting stands for the signals. Supply straps and rails (any shape over
# 2 um long) on M1, M2, M5, M8 and M9; the via stacks' landing pads may use
# any layer up to M9.
if {[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] eq "NULL" \
      || [[[$block getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "M7"} {
  fail "the signal routing layers do not end at M7"
} else {
  pass "signal routing layers end at M7"
}
set strap_length [expr {2 * [$block getDbUnitsPerMicron]}]
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > 9} {
          incr stray
        } elseif {max([$box getDX], [$box getDY]) > $strap_length && [$layer getName] ni {M1 M2 M5 M8 M9}} {
          incr stray
        }
      }
    }
  }
}
if {$stray > 0} {
  fail "$stray wires on a layer their net may not use"
} else {
  pass "wires on their layers"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from scan_in[i] through SI and QN, past buffers, to
# scan_out[i] or its clamp: one domain and one clock, at most 1000 flops,
# and together they hold every scan flop
set chain_limit 1000
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend loads {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
set roots [dict create]
proc root_of {net} {
  global roots
  set name [$net getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set root [root_of [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set root [root_of [[$inst findITerm A] getNet]]
    } else {
      set root [$inst getName]
    }
  }
  dict set roots $name $root
  return $root
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
    if {[root_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail "[$inst getName] SE is not driven by scan_en"
    }
  }
}
set chains 0
set chained 0
for {set index 0} {$index < 32} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_of $net] {
      if {[string match "*dbBTerm*" $load]} {
        set end [$load getName]
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      } elseif {[string match "u_clamp_scan/*" [[$load getInst] getName]]} {
        set end [[$load getInst] getName]
      }
    }
    if {$next eq "" || [lsearch -exact $flops $next] >= 0} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  set domains [lsort -unique [lmap flop $flops {[$flop getGroup] getName}]]
  set clocks  [lsort -unique [lmap flop $flops {root_of [[$flop findITerm CLK] getNet]}]]
  set length  [llength $flops]
  set label   "chain $index"
  if {$length == 0} {
    fail "$label is empty"
    continue
  }
  incr chains
  incr chained $length
  foreach flop $flops {
    dict incr scan_flops [$flop getName]
  }
  if {[llength $domains] != 1 || [llength $clocks] != 1} {
    fail "$label mixes domains $domains or clocks $clocks"
  }
  if {$length > $chain_limit} {
    fail "$label holds $length flops"
  }
  if {$domains eq "PD_SW"} {
    set expected_end [expr {$end ne "" && [string match "u_clamp_scan/*" $end]}]
  } else {
    set expected_end [expr {$end eq "scan_out\[$index\]"}]
  }
  if {!$expected_end} {
    fail "$label ($domains) ends at '$end', not at scan_out\[$index\]"
  }
  if {$index == 31 && $clocks ne "apb_pclk" || $index != 31 && $clocks ne "clk"} {
    fail "$label runs on $clocks, which the SDC does not time it against"
  }
}
set missing [llength [lsearch -all -exact [dict values $scan_flops] 0]]
set twice   [llength [lsearch -all -regexp [dict values $scan_flops] {^[2-9]}]]
if {$missing > 0 || $twice > 0} {
  fail "$missing scan flops in no chain, $twice in more than one"
} else {
  pass "$chains chains hold all $chained scan flops, each in one domain and clock"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's SDC must name only objects that exist and leave no endpoint
# unconstrained. OpenSTA passes no clock edge through a clock gate whose
# enable or test enable is held at 1, which sign-off allows for and this
# session does not. In bypass that gate is the bypass clock's: registers
# behind it, and scan paths from them, may go untimed. In shift both gates
# are held and most of the design goes untimed, so shift is judged on names
# only. The modes are read in turn into one session: bypass adds to func's
# case analysis, and shift's own settings replace both.
set gated_nets [dict create]
proc behind_clock_gate {net} {
  global gated_nets
  set name [$net getName]
  if {[dict exists $gated_nets $name]} {
    return [dict get $gated_nets $name]
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set gated [behind_clock_gate [[$inst findITerm A] getNet]]
    }
  }
  dict set gated_nets $name $gated
  return $gated
}

# An endpoint that such a gate leaves untimed: a register behind it, or a
# scan input or output fed, past buffers, by one
proc held_by_gate {block name} {
  set parts [split $name /]
  set inst  [$block findInst [string map {[ \\[ ] \\]} [join [lrange $parts 0 end-1] /]]]
  if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL" \
        && [behind_clock_gate [[$inst findITerm CLK] getNet]]} {
    return 1
  }
  if {$inst ne "NULL"} {
    set net [[$inst findITerm [lindex $parts end]] getNet]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[$driver findITerm CLK] ne "NULL"} {
      return [behind_clock_gate [[$driver findITerm CLK] getNet]]
    } else {
      return 0
    }
  }
  return 0
}

source $platform/setRC.tcl
foreach sdc $sdc_files {
  set mode [file rootname [file tail $sdc]]
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  if {$status == 0 && $mode ne "shift"} {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set report [sta::redirect_string_end]
  if {$status != 0} {
    fail "$mode: $message"
    continue
  }
  set unmatched [regexp -all -line {not found|matches nothing|no objects} $report]
  set problems  {}
  set gated     0
  set listing   ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb kind]} {
      set listing $kind
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {$listing eq "unconstrained endpoints" && $mode ne "func" && [held_by_gate $block $name]} {
      incr gated
      continue
    }
    lappend problems "$listing: $name"
  }
  if {$unmatched > 0} {
    fail "$mode: $unmatched names match nothing"
    puts [string trim $report]
  } elseif {[llength $problems] > 0} {
    fail "$mode: check_setup is not clean ([llength $problems] items)"
    foreach problem [lrange $problems 0 9] {
      puts "      $problem"
    }
  } else {
    if {$mode eq "shift"} {
      pass "$mode: every name matched"
    } else {
      pass "$mode: every name matched, check_setup clean ($gated endpoints behind a held clock gate)"
    }
  }
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

source $root/scripts/vt_mix.tcl
set counts [vt_mix $block]
set total  [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt   [expr {100.0 * [dict get $counts SL] / $total}]
if {[dict get $counts unknown] > 0} {
  fail "[dict get $counts unknown] standard cells without a Vt suffix"
} elseif {$slvt > 35.0} {
  fail [format "SLVT is %.1f%% of instances" $slvt]
} else {
  pass [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% of instances" $slvt \
          [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}]]
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
