# ----------------------------------------------------------------------------
# r09_grid.tcl    Present power grid on an existing database
# ----------------------------------------------------------------------------

# Run on a placed database of the same floorplan whose grid predates
# flow/pdn.tcl, so that the run takes the present grid without placing again.
source $::env(GRW_ROOT)/flow/setup.tcl
read_db $::env(GRID_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Old grid and supply pins
# ----------------------------------------------------------------------------

foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# pdn.tcl sources the setup and loads and saves its own stages, so a copy
# without those three lines is sourced instead.
set script [open $root/flow/pdn.tcl r]
set body   [read $script]
close $script
set matched [regsub -all -line {^(source .*/setup\.tcl|load_stage \S+|save_stage \S+)$} $body "" body]
if {$matched != 3} {
  error "flow/pdn.tcl: found $matched of its setup, load and save lines, expected 3"
}
set copy   [file rootname $::env(GRID_OUT)]_pdn.tcl
set script [open $copy w]
puts -nonewline $script $body
close $script
source $copy

write_db $::env(GRID_OUT)
