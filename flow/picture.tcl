# ----------------------------------------------------------------------------
# picture.tcl    Boxes of the placed design for the layout picture
# ----------------------------------------------------------------------------

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc box_line {kind box} {
  return "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Outline and fences
puts $out [box_line die [$block getDieArea]]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [box_line fence $box]
  }
}

# A cell's domain is its group's; repair buffers named at the top take the
# group that the flow gave them
proc instance_domain {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  return [expr {[string match "u_core/*" [$inst getName]] ? "PD_SW" : "PD_AON"}]
}

# With PICTURE_UNITS set, cells of the units that hold most setup misses
# take the unit's colour and the rest one grey, in place of the domains
set units {u_core/u_edit edit u_core/u_action action u_core/u_beat_buffer beat_buffer
           u_egress egress u_ingress ingress}
proc instance_unit {inst} {
  global units
  foreach {prefix kind} $units {
    if {[string match "$prefix/*" [$inst getName]]} {
      return $kind
    }
  }
  return other
}

# Instances by kind and domain
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[info exists ::env(PICTURE_UNITS)]} {
    set kind [instance_unit $inst]
  } elseif {[instance_domain $inst] eq "PD_SW"} {
    set kind switched
  } else {
    set kind always_on
  }
  puts $out [box_line $kind [$inst getBBox]]
}

# Pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}

close $out
