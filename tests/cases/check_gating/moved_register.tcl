# ----------------------------------------------------------------------------
# moved_register.tcl    Bad input: one register moved to another clock gate
# ----------------------------------------------------------------------------

# Sourced by scripts/check_gating.tcl after the judged database is read
# (CHECK_EDIT). The first register, by name, that a clock gate drives
# directly has its clock pin moved to the output of the first gate whose
# enable comes from another source, so the check must fail on that pin.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set moved ""
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set moved $iterm
      break
    }
  }
  if {$moved ne ""} break
}
set enable [data_source [[$gate findITerm ENA] getNet]]
foreach other $gates {
  if {[data_source [[$other findITerm ENA] getNet]] ne $enable} break
}
$moved disconnect
$moved connect [[$other findITerm GCLK] getNet]
puts "edit: [[$moved getInst] getName]/CLK moved from [$gate getName] (enable $enable)\
      to [$other getName] (enable [data_source [[$other findITerm ENA] getNet]])"
