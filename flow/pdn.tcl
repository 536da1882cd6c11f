# ----------------------------------------------------------------------------
# pdn.tcl    Power grid of both fences
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 3_pins

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------

# The core domain (pdngen names it Core) is the PD_AON fence, the core less
# the PD_SW region
set_voltage_domain           -power VDD    -ground VSS
set_voltage_domain -name SW  -power VDD_SW -ground VSS -region PD_SW

# ----------------------------------------------------------------------------
# Standard cell grids
# ----------------------------------------------------------------------------

# Each fence gets its own rails and M8/M9 mesh: 1.6 um straps at an 8.64 um
# pitch, a VSS and a VDD (or VDD_SW) in each pitch. Offsets count from each
# grid's own corner. PD_SW's M8 VSS straps lie on the same lines as
# PD_AON's, and the bridges below join VSS across the side fence edges.
#
# A stack from a rail cannot pass under an M8 strap of the other net, and
# pdngen joins macro pins only to the lowest strap layer, so thin M5 straps
# (the kit's own 0.12 um at 5.4 um) carry the rails and macro pins up to M8.
#
# Always-on current comes only from the south row of bumps and climbs the side
# columns on M9, so the always-on grid has its M9 straps at half the pitch,
# each VSS strap centred between two 1.6 um VDD straps. pdngen keeps a strap
# only where its gap exceeds the two widths' spacings added, 1.0 um for the
# VDD strap and 0.5 um for a strap 0.5 um or wider (0.04 um below). The VSS
# straps are 0.48 um wide, so 1.12 um from each VDD strap.
#
# PD_SW's M8 starts with VDD_SW 4.32 um above the fence, in the channel under
# the south macros. Starting with VSS put the first VDD_SW strap over the
# macros, and the channel's cells drew through 12 um of thin M5.
#
# The always-on grid's M8 lines lie at 2.16 + 4.32k um from the core's
# corner, VSS first. The band's topmost VSS line crosses the PD_SW fence, so
# pdngen leaves it out, and the band's top rows drew VSS through the M5
# straps from the line 8.64 um below: on r15's routed block their drop at
# 1.25 times peak reached 29 mV, against about 13 mV in the rows just above
# the fence. One more VSS strap, 0.98 um wide, runs the length of the band
# with its top edge 0.62 um under the fence. pdngen keeps it only if its gap
# to the VDD strap below exceeds 1.5 um (1.0 um for the 1.6 um strap, 0.5 um
# for this one); a 1.6 um strap would need 2.0 um and does not fit.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set band_height [expr {double([[lindex [[$block findRegion PD_SW] getBoundaries] 0] yMin]
                              - [[$block getCoreArea] yMin]) / $dbu}]
set vdd_line    [expr {6.48 + 8.64 * floor(($band_height - 0.8 - 6.48) / 8.64)}]
set top_line    [expr {$band_height - 0.62 - 0.49}]
if {$top_line - 0.49 - ($vdd_line + 0.8) <= 1.5} {
  error "pdn: no room for the band's top VSS strap under the fence ($band_height um)"
}

foreach {grid domain x_offset y_offset m9_pitch m8_first} {
  aon_grid Core 2.16 2.16 4.32 GROUND
  sw_grid  SW   7.56 4.32 8.64 POWER
} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins M9
  add_pdn_stripe  -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe  -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe  -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe  -grid $grid -layer M8 -width 1.6 -pitch 8.64 -offset $y_offset -starts_with $m8_first
  if {$grid eq "aon_grid"} {
    add_pdn_stripe -grid $grid -layer M9 -width 1.6  -pitch $m9_pitch -offset $x_offset -nets VDD
    add_pdn_stripe -grid $grid -layer M9 -width 0.48 -pitch $m9_pitch -offset [expr {$x_offset + $m9_pitch / 2}] -nets VSS
    add_pdn_stripe -grid $grid -layer M8 -width 0.98 -pitch $band_height -offset $top_line \
      -number_of_straps 1 -nets VSS
  } else {
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -pitch $m9_pitch -offset $x_offset
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  # The stack's M6 and M7 pads take the via array's size: full height under
  # a 1.6 um strap they break the kit's M6 width limit (0.64 um) and close
  # every M6 track under it. Four rows at the V6 cut pitch keep the pads
  # near 0.3 um and the cuts 45 nm apart.
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

  # Cut pitch from the kit's V8 spacing; the default array fails the GDS
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The fakeram supply pins are M4 stripes, joined to the M5 straps over them.
# The halo is one row less than the tap cells' 1.35 um: the last rows beside
# a macro draw from the rail on the halo's edge, and a halo that reaches it
# removes that rail's stacks, so the rail is fed only at the macro's ends.
define_pdn_grid -name macro_grid -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -voltage_domains SW -halo {1.08 1.08 1.08 1.08} -grid_over_pg_pins
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Ground join
# ----------------------------------------------------------------------------

# pdngen stops each fence's straps short of the other's, so VSS would be two
# meshes. Where a PD_AON and a PD_SW VSS strap end on one line across the
# fence edge, a strap piece of the same width joins them. The M8 straps meet
# so at both side edges; the M9 straps no longer line up. A gap over both
# side edges is the band's top VSS strap, which has no PD_SW piece, so it
# stays open.
set block  [ord::get_db_block]
set vss    [$block findNet VSS]
set fence  [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set bridge [odb::dbSWire_create $vss ROUTED]
set ends   [dict create]
foreach wire [$vss getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} continue
    set layer [[$box getTechLayer] getName]
    if {$layer eq "M9"} {
      dict lappend ends "M9 [$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
    } elseif {$layer eq "M8"} {
      dict lappend ends "M8 [$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
}
set joins 0
dict for {key spans} $ends {
  lassign $key layer low high
  if {$layer eq "M9"} {
    set edges [list [$fence yMin] [$fence yMax]]
  } else {
    set edges [list [$fence xMin] [$fence xMax]]
  }
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap_start [lindex $spans [expr {$i - 1}] 1]
    set gap_end   [lindex $spans $i 0]
    set crossed 0
    foreach edge $edges {
      if {$gap_start < $edge && $edge < $gap_end} {
        incr crossed
      }
    }
    if {$crossed != 1} continue
    set tech_layer [[$block getTech] findLayer $layer]
    if {$layer eq "M9"} {
      odb::dbSBox_create $bridge $tech_layer $low $gap_start $high $gap_end STRIPE
    } else {
      odb::dbSBox_create $bridge $tech_layer $gap_start $low $gap_end $high STRIPE
    }
    incr joins
  }
}
puts "VSS joined across the fence edge at $joins places"

# ----------------------------------------------------------------------------
# West column feed
# ----------------------------------------------------------------------------

# The west column's M9 straps stand west of the (20, 20) bump, so their
# current came along the band's M8. One more VDD strap continues the band
# strap nearest the fence up the column, at least 1.0 um east of the
# column's VSS strap, and the column's M8 VDD straps are drawn on east to it.
# Each stops 1.0 um short of the PD_SW strap on its line, as the kit's M8 end
# spacing asks. The east column's straps already stand under the (340, 20)
# bump.
set tech  [$block getTech]
set m8    [$tech findLayer M8]
set m9    [$tech findLayer M9]
set vdd   [$block findNet VDD]
set space 1000
set core  [$block getCoreArea]
foreach boundary [[$block findRegion PD_AON] getBoundaries] {
  if {[$boundary xMin] == [$core xMin] && [$boundary yMin] > [$core yMin]} {
    set column $boundary
  }
}

# Supply shapes by layer, as {net xMin yMin xMax yMax}
set shapes [dict create M8 {} M9 {}]
foreach net {VDD VDD_SW VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Band strap nearest the fence
set band {}
foreach shape [dict get $shapes M9] {
  lassign $shape net x0 y0 x1 y1
  if {$net eq "VDD" && $y1 <= [$column yMin] && $x0 < [$column xMax]
      && ($band eq "" || $x0 > [lindex $band 1])} {
    set band $shape
  }
}
lassign $band - band_x0 - band_x1 band_y1

# Strap position
set strap_x0 $band_x0
foreach shape [dict get $shapes M9] {
  lassign $shape net x0 y0 x1 y1
  if {$net ne "VDD" && $x1 <= $band_x1 && $y1 > $band_y1 && $x0 < [$column xMax]} {
    set strap_x0 [expr {max($strap_x0, $x1 + $space)}]
  }
}
set strap_x1 [expr {$strap_x0 + $band_x1 - $band_x0}]

# Column M8 VDD straps, up to the first above the column
set lines {}
foreach shape [lsort -integer -index 2 [dict get $shapes M8]] {
  lassign $shape net x0 y0 x1 y1
  if {$net ne "VDD" || $y0 < $band_y1 || $x1 >= $strap_x0 || $x0 > [$column xMax]} continue
  lappend lines $shape
  if {$y1 > [$column yMax]} break
}
set strap_y1 [lindex $lines end 4]

# pdngen's M8-M9 via on the band strap, with fewer cut columns
foreach wire [$vdd getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box xMin] == $band_x0 && [$box xMax] == $band_x1} {
      set reference [$box getBlockVia]
    }
  }
}
set params    [$reference getViaParams]
set enclosure [$params getXTopEnclosure]
set pitch     [expr {[$params getXCutSize] + [$params getXCutSpacing]}]

# Strap, M8 extensions and vias
set feed [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $feed $m9 $strap_x0 $band_y1 $strap_x1 $strap_y1 STRIPE
set vias [dict create]
foreach line $lines {
  lassign $line - x0 y0 x1 y1
  set end $strap_x1
  foreach shape [dict get $shapes M8] {
    lassign $shape net other_x0 other_y0
    if {$other_y0 == $y0 && $other_x0 > $x1} {
      set end [expr {min($end, $other_x0 - $space)}]
    }
  }
  odb::dbSBox_create $feed $m8 $x1 $y0 $end $y1 STRIPE
  set columns [expr {($end - $strap_x0 - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  if {![dict exists $vias $columns]} {
    set via [odb::dbVia_create $block "via8_9_feed_$columns"]
    $via setViaGenerateRule [$reference getViaGenerateRule]
    $params setNumCutCols $columns
    $via setViaParams $params
    dict set vias $columns $via
  }
  odb::dbSBox_create $feed [dict get $vias $columns] \
    [expr {($strap_x0 + $end) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}
puts "VDD strap up the west column joined to [llength $lines] M8 straps"

connect_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
