# ----------------------------------------------------------------------------
# macros.tcl    Macro placement, row cuts and tap cells
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fence [lindex [[$block findRegion PD_SW] getBoundaries] 0]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by use
# ----------------------------------------------------------------------------

# Rule macros are ordered by lane, beat buffer macros by bank; the template
# macro is the wide one under the template unit
proc index_of {inst} {
  regexp {\[(\d+)\\?\]} [$inst getName] -> index
  return $index
}

set rules   {}
set buffers {}
set template ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    lappend rules [list [index_of $inst] $inst]
  } elseif {$master eq "fakeram7_64x256" && [string match "*template*" [$inst getName]]} {
    set template $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend buffers [list [index_of $inst] $inst]
  }
}
set rules   [lmap entry [lsort -integer -index 0 $rules] {lindex $entry 1}]
set buffers [lmap entry [lsort -integer -index 0 $buffers] {lindex $entry 1}]
set lanes [llength $rules]
if {$lanes < 6 || $lanes > 8 || [llength $buffers] != 4 || $template eq ""} {
  error "expected 6 to 8 rule, 4 beat buffer and 1 template macro, found $lanes, [llength $buffers], [expr {$template ne ""}]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Macro origins sit on 2.16 um steps from the core origin, where rows (0.27)
# and M4 tracks (0.048) meet, so every M4 pin is on track. A north macro is
# therefore up to 2.16 um below the core edge; its halo covers the gap.
set step 2.16
proc snap_down {value} {
  global step core dbu
  set origin [expr {double([$core yMin]) / $dbu}]
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}
proc snap_site {value} {
  global core dbu
  set origin [expr {double([$core xMin]) / $dbu}]
  return [expr {$origin + 0.054 * round(($value - $origin) / 0.054)}]
}
proc place {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set fence_x0 [expr {double([$fence xMin]) / $dbu}]
set fence_x1 [expr {double([$fence xMax]) / $dbu}]
set fence_y0 [expr {double([$fence yMin]) / $dbu}]
set fence_y1 [expr {double([$fence yMax]) / $dbu}]

# Rule macros: the first half of the lanes along the north edge, the rest
# along the south fence, in facing pairs (west one mirrored, pins east) with
# the two lanes between their pin edges. The steer stage sits between the
# two rows. With an odd count per row the last macro stands alone, mirrored.
# The south row stands 10.8 um above the fence. Over a macro only M6 runs
# horizontally, so without that channel the band alone carried the bypass,
# egress and core output buses under the south macros and overflowed.
set rule_width   16.72
set rule_height  42.0
set lane_channel 19.98
set pair_gap     12.96
set rule_x0      [expr {$fence_x0 + 19.98}]
set north_rule_y [snap_down [expr {$fence_y1 - $rule_height}]]
set south_y      [expr {$fence_y0 + 10.8}]
set north_count  [expr {($lanes + 1) / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set slot [expr {$lane < $north_count ? $lane : $lane - $north_count}]
  set y    [expr {$lane < $north_count ? $north_rule_y : $south_y}]
  set x    [expr {$rule_x0 + ($slot / 2) * (2 * $rule_width + $lane_channel + $pair_gap)
                  + ($slot % 2) * ($rule_width + $lane_channel)}]
  place [lindex $rules $lane] [snap_site $x] $y [expr {$slot % 2 ? "R0" : "MY"}]
}

# Beat buffer: a facing pair at the north edge and one at the south fence,
# in the eastern half, with the pair registers between their pin edges and
# the edit window beside them. Each pair's channel takes both macros' 777
# pins, and the read data of both climb from M4 to M6 at the west macro's
# pin edge to cross it westward. At 23.76 um the south channel, which the
# bypass and egress buses also cross on M6, held the detailed router's last
# violations (r18, r21); 28.08 um gives it 90 more M5 tracks.
set buffer_width   33.25
set buffer_height  46.8
set buffer_channel 28.08
set core_middle_x  [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set buffer_x0      [snap_site [expr {$core_middle_x + 10.8}]]
set north_buffer_y [snap_down [expr {$fence_y1 - $buffer_height}]]
set buffer_east_x  [snap_site [expr {$buffer_x0 + $buffer_width + $buffer_channel}]]
place [lindex $buffers 0] $buffer_x0     $north_buffer_y MY
place [lindex $buffers 1] $buffer_east_x $north_buffer_y R0
place [lindex $buffers 2] $buffer_x0     $south_y        MY
place [lindex $buffers 3] $buffer_east_x $south_y        R0

# Template macro in the north-east corner against the east fence, pins west
# toward the template unit and the edit unit
set template_x [expr {[snap_site [expr {$fence_x1 - $buffer_width}]] - 0.054}]
place $template $template_x $north_buffer_y R0

foreach inst [concat $rules $buffers [list $template]] {
  set box [$inst getBBox]
  puts [format "%-48s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows stop 1.08 um from a macro's sides and 1.35 um from its top and bottom.
# Endcaps are tap cells, so the short rows beside macros get a tap at each
# end; inside a row, taps stand 25 um apart in a checkerboard, so no cell is
# more than 12.5 um from one along either well. The upper side columns,
# above the PD_AON fence, hold no cell, so rows there are cut back to the
# PD_SW fence first and get no taps.
set column_top [[lindex [[$block findRegion PD_AON] getBoundaries] 1] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $column_top} continue
  set site   [$row getSite]
  set width  [$site getWidth]
  set x0     [expr {max([$box xMin], [$fence xMin])}]
  set x1     [expr {min([$box xMax], [$fence xMax])}]
  if {$x0 == [$box xMin] && $x1 == [$box xMax]} continue
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$x1 - $x0 >= $width} {
    odb::dbRow_create $block $name $site $x0 [$box yMin] $orient HORIZONTAL \
      [expr {($x1 - $x0) / $width}] $width
  }
}

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_L \
  -endcap_master   TAPCELL_ASAP7_75t_L \
  -halo_width_x    1.08 \
  -halo_width_y    1.35
connect_supplies

save_stage 2_macros
