# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by power domain, clock and location
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_limit 1000

# ----------------------------------------------------------------------------
# Scan flops by domain and clock
# ----------------------------------------------------------------------------

# The clock of a flop is the port its clock pin traces back to, through
# buffers, inverters and clock gates
proc clock_root {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [clock_root [[$driver findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_root [[$driver findITerm A] getNet]]
    }
    error "clock pin net [$net getName] is driven by [$driver getName] ($master)"
  }
  error "clock net [$net getName] has no driver"
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend groups "[[$inst getGroup] getName] $clock" [list $x $y $inst]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A scan output that the RTL drives through a clamp from u_core serves a
# PD_SW chain: the chain's last flop replaces the clamp's tied input. Any
# other scan output is driven by the last flop of an always-on chain.
proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

set clamped_outputs {}
set free_outputs    {}
foreach bterm [$block getBTerms] {
  if {![string match "scan_out*" [$bterm getName]]} continue
  set clamp ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "AND2*" [[[$iterm getInst] getMaster] getName]]} {
      set clamp [$iterm getInst]
    }
  }
  set source ""
  if {$clamp ne ""} {
    foreach iterm [[[$clamp findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [[$iterm getInst] getName]
      }
    }
  }
  if {[string match "u_core/*" $source]} {
    lappend clamped_outputs [list [port_index [$bterm getName]] $bterm $clamp]
  } else {
    lappend free_outputs [list [port_index [$bterm getName]] $bterm]
  }
}
set clamped_outputs [lsort -integer -index 0 $clamped_outputs]
set free_outputs    [lsort -integer -index 0 $free_outputs]
set ports [expr {[llength $clamped_outputs] + [llength $free_outputs]}]

# ----------------------------------------------------------------------------
# Chain counts
# ----------------------------------------------------------------------------

# The ports set the chain count of each group, as the RTL plans them: every
# clamped output carries a PD_SW chain, every other output but 31 a PD_AON
# clk chain, and port 31 the apb_pclk chain, which the SDC times against
# apb_pclk
set apb_port        31
set switched_ports  [lsearch -all -inline -not -index 0 $clamped_outputs $apb_port]
set always_on_ports [lsearch -all -inline -not -index 0 $free_outputs $apb_port]
set apb_output      [lsearch -inline -index 0 [concat $clamped_outputs $free_outputs] $apb_port]
set counts [dict create \
  "PD_SW clk"         [llength $switched_ports] \
  "PD_AON clk"        [llength $always_on_ports] \
  "PD_AON apb_pclk"   1]
dict for {key flops} $groups {
  if {![dict exists $counts $key] || [dict get $counts $key] == 0} {
    error "no scan ports are planned for the $key flops"
  }
  set length [expr {int(ceil([llength $flops] / double([dict get $counts $key])))}]
  if {$length > $chain_limit} {
    error "$key chains would hold $length flops, over the limit of $chain_limit"
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A group is cut into vertical strips of equal flop count, one chain each.
# In a strip the chain runs north up its west half and south down its east
# half, in rows 2.16 um tall, so it starts and ends at the south edge near
# the scan ports.
proc strip_order {flops} {
  global dbu
  set flops [lsort -integer -index 0 $flops]
  set half  [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    set rows [dict create]
    foreach flop $part {
      dict lappend rows [expr {int([lindex $flop 1] / (2.16 * $dbu))}] $flop
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach row $row_keys {
      set cells [lsort -integer -index 0 [dict get $rows $row]]
      if {$flip} {
        set cells [lreverse $cells]
      }
      lappend order {*}$cells
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set chains {}
foreach key [lsort [dict keys $groups]] {
  set flops [lsort -integer -index 0 [dict get $groups $key]]
  set count [dict get $counts $key]
  set size  [expr {int(ceil([llength $flops] / double($count)))}]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    lappend chains [list $key [lmap flop [strip_order $strip] {lindex $flop 2}]]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The tie cell and buffers that drove a chain's tail before stitching are
# removed once they have no load. Left in place, a net that keeps the port's
# name drives the port a second time in the written netlist.
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

# A PD_SW chain ends on its clamp's input, which the RTL ties low; an
# always-on chain drives its port directly
set record [open $build/scan_chains.txt w]
puts $record "# Generated by flow/scan_stitch.tcl: chain, position, scan flop (QN output, each stage inverts)"
set chain_index 0
foreach chain [lsort -index 0 -decreasing $chains] {
  lassign $chain key flops
  lassign $key domain clock
  if {$domain eq "PD_SW"} {
    set switched_ports [lassign $switched_ports port]
    lassign $port index bterm clamp
    set tail_pin [$clamp findITerm A]
  } elseif {$clock eq "apb_pclk"} {
    lassign $apb_output index tail_pin
  } else {
    set always_on_ports [lassign $always_on_ports port]
    lassign $port index tail_pin
  }
  set old_net [$tail_pin getNet]
  $tail_pin disconnect
  remove_dead_net $old_net

  # Head: the scan input of the same index
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $record "$index $position [$flop getName]"
    incr position
  }
  $tail_pin connect $previous
  puts [format "Chain %2d  %-6s %-8s %4d flops  scan_in\[%d\] to scan_out\[%d\]" \
          $index $domain $clock [llength $flops] $index $index]
  incr chain_index
}
close $record
file copy -force $build/scan_chains.txt $build/scan_chains_placed.txt
puts "Scan chains: $chain_index, recorded in $build/scan_chains.txt"
