# ----------------------------------------------------------------------------
# cts.tcl    Clock trees of clk and apb_pclk
# ----------------------------------------------------------------------------

set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage 7_repair
read_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trunk gate
# ----------------------------------------------------------------------------

# The PD_SW gate drives the switched subtree, which holds most of the
# registers. A strong gate keeps its delay small against the band branch.
set trunk_gate [$block findInst u_core_clock_gate/u_icg]
$trunk_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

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
# Trees
# ----------------------------------------------------------------------------

# LVT buffers, as the flops. Levels are balanced across the clock gates, so
# the band, the bypass branch and the switched subtree come out at similar
# depths.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list       $tree_buffers \
  -root_buf       BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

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
# Clock gates and band leaves
# ----------------------------------------------------------------------------

# The unit clock gates inside PD_SW first get delays ahead of their clock
# pins (gate_balance.tcl), which raises the mean arrival. Then the band:
# registers on port paths must arrive within 5% of the period of the mean
# over all clk registers, most of which sit behind the PD_SW gate. Always-on
# leaf nets that arrive early at SS get buffers between their driver and
# their registers, about one for each 30 ps, in rounds until each is within
# 15 ps of a target 20 ps ahead of the mean or three rounds have passed.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

source $root/flow/clock_procs.tcl
source $root/flow/gate_balance.tcl
source $root/flow/band_balance.tcl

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
