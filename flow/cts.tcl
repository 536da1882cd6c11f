# ----------------------------------------------------------------------------
# cts.tcl    Clock trees of clk and apb_pclk
# ----------------------------------------------------------------------------

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 7_repair
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
source $root/flow/clock_procs.tcl

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are cut off here and joined to
# the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Macro clock pins taken off their nets: [llength $macro_clocks]"

# ----------------------------------------------------------------------------
# Gate levels
# ----------------------------------------------------------------------------

# Every clk register passes exactly two gate levels. The first holds the
# PD_SW gate, the bypass gate and a buffer standing in for a gate ahead of
# the always-on registers, side by side at the clock pin. The second holds
# the unit gates of PD_SW, each cloned so that a copy drives at most
# level_size registers beside it, and buffers standing in for a gate ahead
# of as many ungated registers. The tree builder builds only the first
# level's nets, each a tree to its second-level drivers, and the levels are
# balanced by delay chains at their inputs. Left to the tree builder, gated
# and ungated registers of PD_SW came out 80 ps apart (r17), and the
# always-on branch was delayed at the root to match.
set level_size    24
set first_gate    [$db findMaster ICGx4_ASAP7_75t_L]
set first_buffer  [$db findMaster BUFx12f_ASAP7_75t_L]
set second_gate   [$db findMaster ICGx4_ASAP7_75t_L]
set second_buffer [$db findMaster BUFx6f_ASAP7_75t_L]

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_box [lindex [$clk_pin getBoxes] 0]
set core    [$block getCoreArea]
set root_point [list [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] [expr {[$core yMin] + 2000}]]

# First level
set first_level {}
set band_loads  {}
foreach load [clock_loads [$block findNet clk]] {
  if {[is_gate [lindex $load 0]]} {
    set gate [[lindex $load 0] getInst]
    $gate swapMaster $first_gate
    lappend first_level $gate
  } else {
    lappend band_loads $load
  }
}
set band_driver [drive_loads [$block findNet clk] $band_loads $first_buffer clk_band PD_AON]
lappend first_level $band_driver

# The root buffer drives the first level, 4 um apart beside it; the tree
# builder leaves this net as it is
set root_loads {}
foreach first $first_level {
  lappend root_loads [list [clock_input $first] {*}$root_point]
}
set root_buffer [drive_loads [$block findNet clk] $root_loads [$db findMaster BUFx16f_ASAP7_75t_L] clk_root PD_AON]
place_at $root_buffer $root_point PD_AON
set offset -4000
foreach first $first_level {
  place_at $first [list [expr {[lindex $root_point 0] + $offset}] [expr {[lindex $root_point 1] + 1000}]] PD_AON
  incr offset 4000
}

# Second level
set second_level [dict create]
set clones  0
set buffers 0
foreach first $first_level {
  set net    [output_net $first]
  set domain [[[[lindex [clock_loads $net] 0 0] getInst] getGroup] getName]
  set registers {}
  foreach load [clock_loads $net] {
    if {![is_gate [lindex $load 0]]} {
      lappend registers $load
      continue
    }
    set gate [[lindex $load 0] getInst]
    $gate swapMaster $second_gate
    set parts [bisect [clock_loads [output_net $gate]] $level_size]
    place_at $gate [loads_centre [lindex $parts 0]] $domain
    dict lappend second_level [$first getName] $gate
    foreach part [lrange $parts 1 end] {
      incr clones
      dict lappend second_level [$first getName] \
        [clone_gate $gate $part "[$gate getName]_copy$clones" $domain]
    }
  }
  foreach part [bisect $registers $level_size] {
    incr buffers
    dict lappend second_level [$first getName] \
      [drive_loads $net $part $second_buffer "clk_level2_$buffers" $domain]
  }
}
puts "Second level: $clones gate copies and $buffers buffers for ungated registers"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# LVT buffers, as the flops. Only the first level's nets are named, so
# that the tree builder adds nothing above them and leaves the
# second-level nets as they are. Clusters of up to 24 drivers within 60 um
# gave PD_SW four buffer levels (r17's placement) where the defaults gave
# six or seven and 45 ps more insertion delay.
set clock_nets [list apb_pclk]
foreach driver $first_level {
  lappend clock_nets [[output_net $driver] getName]
}
puts "Clock nets for the tree builder: [llength $clock_nets]"

set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list       $tree_buffers \
  -root_buf       BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets \
  -clk_nets       $clock_nets

# The tree builder names its buffers and nets after the net it buffers, so
# that a buffer below u_core/u_edit/slot_clk is named
# clkbuf_leaf_54_u_core/u_edit/slot_clk: a flat name with slashes that no
# hierarchy matches. OpenROAD's timer, reading sign-off's extraction of
# r16t, left 3,648 drivers without parasitics, and every one that it named
# was a tree buffer of such a name. They take underscores instead.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk(buf|inv)_} $name] && [string first / $name] >= 0} {
    $inst rename [string map {/ _} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_} $name] && [string first / $name] >= 0} {
    $net rename [string map {/ _} $name]
    incr renamed
  }
}
puts "Tree cells and nets renamed without slashes: $renamed"

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# The leaf nets below a clock net: nets that drive register clock pins,
# reached through tree buffers
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    } elseif {![string match "ICG*" $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

# Each macro joins the nearest leaf net of the clock net it had, or that
# net again where it has no register below it
foreach entry $macro_clocks {
  lassign $entry pin net
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $net
  }
  $pin connect $best
  puts [format "%-40s on %-40s %6.1f um from its driver" [[$pin getInst] getName] \
          [$best getName] [expr {$best_distance / 1000.0}]]
}

# Tree cells join their domain's group and fence; legalization waits until
# the band leaves below are balanced, because each pass takes minutes here
puts "Cells moved to their domain group: [assign_domain_groups]"
puts "Cells moved into their fence: [move_into_fences]"

# ----------------------------------------------------------------------------
# Level balance
# ----------------------------------------------------------------------------

# Each first-level branch whose registers arrive early at SS against the
# latest one gets a delay chain at its input, one buffer for each 24 ps,
# in rounds. Then each second-level driver is brought up to the arrival
# that 19 in 20 of them reach, with chains rounded to the nearest buffer.
# r18 brought them only up to the arrival that three in four reached, and
# only by whole buffers below the lag: its second-level drivers spread from
# 333.9 to 384.1 ps (5% to 95%: 346.4 to 372.3 ps), registers from 330.9 to
# 389.2 ps, and its worst path at global route launched 69 ps after its
# capture.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock pins over 55 ps at SS, at the gates and at the registers, are split
# off to copies of their driver, in rounds until none is left. In r21 after
# the tree (TT, placement parasitics) 573 register and 43 gate clock pins
# read over the 60 ps limit; one round at 60 ps left 11 in r24.
set pin_slew 55.0
set second_copies {}
for {set round 1} {$round <= 3} {incr round} {
  set leaf_copies [split_slow_drivers [tree_leaves] $pin_slew]
  set copies [split_slow_drivers [concat {*}[dict values $second_level] $second_copies] $pin_slew]
  lappend second_copies {*}$copies
  puts "Slew round $round: [llength $leaf_copies] leaf buffer copies, [llength $copies] second-level copies"
  estimate_parasitics -placement
  if {[llength $leaf_copies] + [llength $copies] == 0} break
}

set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_step   24.0

# The mean arrival of the registers below each driver. A driver without
# registers takes its macros' arrival instead, since the clock pin split
# gives a slow macro clock pin a copy of its own, and that copy must be
# brought to the registers' target too.
proc arrivals_below {drivers latencies} {
  set arrivals [dict create]
  foreach driver $drivers {
    set pins [register_pins [output_net $driver]]
    foreach kind {registers macros} {
      set values {}
      foreach pin $pins {
        if {[dict exists $latencies $kind $pin]} {
          lappend values [dict get $latencies $kind $pin]
        }
      }
      if {[llength $values] > 0} break
    }
    if {[llength $values] > 0} {
      dict set arrivals $driver [mean $values]
    }
  }
  return $arrivals
}

# A chain of the whole number of buffers nearest the lag, where that is
# one or more; rounding down instead leaves up to a buffer's delay short
proc delay_early {arrivals target tolerance} {
  global delay_master delay_step
  set delayed 0
  dict for {driver arrival} $arrivals {
    set lag [expr {$target - $arrival}]
    if {$lag <= $tolerance} continue
    set count [expr {round($lag / $delay_step)}]
    if {$count < 1} continue
    delay_pin [clock_input $driver] $count $delay_master
    incr delayed
  }
  return $delayed
}

# The target is the first round's, so a branch is pushed past the others by
# at most half a buffer's delay
set arrivals [arrivals_below $first_level [slow_latencies]]
set target   [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 1} {$round <= 3} {incr round} {
  dict for {driver arrival} $arrivals {
    puts [format "First level round %d: %-40s %6.1f ps" $round [$driver getName] $arrival]
  }
  if {[delay_early $arrivals $target [expr {$delay_step / 2}]] == 0} break
  estimate_parasitics -placement
  set arrivals [arrivals_below $first_level [slow_latencies]]
}

set second_drivers [concat {*}[dict values $second_level] $second_copies]
set arrivals [arrivals_below $second_drivers [slow_latencies]]
set sorted   [lsort -real [dict values $arrivals]]
set target   [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]

# Chains only delay, so the gates that arrive late take the strongest
# gate: in r19 the latest second-level drivers were gate copies whose own
# delay, clock pin to registers, was 52 to 54 ps against a median of 36.9 ps
# for gates and 26.0 ps for buffers. At SS, 20 ps of input slew and 23 fF,
# ICGx8DC switches in 29.7 ps against ICGx4's 49.3 ps, for 5.7 fF of clock
# input against 2.1 fF. The 95th percentile is then taken again.
set late_gate [$db findMaster ICGx8DC_ASAP7_75t_L]
set swapped 0
dict for {driver arrival} $arrivals {
  if {$arrival > $target + $delay_step / 2 && [string match "ICG*" [[$driver getMaster] getName]]} {
    $driver swapMaster $late_gate
    incr swapped
  }
}
puts "Late second-level gates made ICGx8DC: $swapped"
if {$swapped > 0} {
  estimate_parasitics -placement
  set copies [split_slow_drivers [concat {*}[dict values $second_level] $second_copies] $pin_slew]
  lappend second_copies {*}$copies
  puts "Slew after the swap: [llength [split_slow_drivers [tree_leaves] $pin_slew]] leaf buffer copies, [llength $copies] second-level copies"
  estimate_parasitics -placement
  set second_drivers [concat {*}[dict values $second_level] $second_copies]
  set arrivals [arrivals_below $second_drivers [slow_latencies]]
  set sorted   [lsort -real [dict values $arrivals]]
  set target   [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
}
for {set round 1} {$round <= 3} {incr round} {
  set delayed [delay_early $arrivals $target [expr {$delay_step / 2}]]
  puts [format "Second level round %d: %d drivers from %.1f to %.1f ps, target %.1f ps, %d delayed" \
          $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target $delayed]
  if {$delayed == 0} break
  estimate_parasitics -placement
  set arrivals [arrivals_below $second_drivers [slow_latencies]]
  set sorted   [lsort -real [dict values $arrivals]]
}
puts "Delay buffers on the clock levels: $delay_count"

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

source $root/flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

save_stage 8_cts
