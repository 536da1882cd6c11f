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
# columns on M9, so the always-on grid has its M9 straps at half the pitch.
# Two 1.6 um straps 2.16 um apart would stand 0.56 um apart, and the kit's M9
# spacing table asks 1.0 um beside a strap of 1.0 um or wider. The VSS straps
# there are 0.72 um wide, 1.0 um from the VDD strap on each side.
#
# PD_SW's M8 starts with VDD_SW 4.32 um above the fence, in the channel under
# the south macros. Starting with VSS put the first VDD_SW strap over the
# macros, and the channel's cells drew through 12 um of thin M5.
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
    add_pdn_stripe -grid $grid -layer M9 -width 0.72 -pitch $m9_pitch -offset [expr {$x_offset + 2.6}] -nets VSS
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
# so at the side edges; the M9 straps no longer line up.
set block  [ord::get_db_block]
set vss    [$block findNet VSS]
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
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap_start [lindex $spans [expr {$i - 1}] 1]
    set gap_end   [lindex $spans $i 0]
    if {$gap_end <= $gap_start || $gap_end - $gap_start > 3000} continue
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

connect_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
