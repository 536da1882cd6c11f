# ----------------------------------------------------------------------------
# repair.tcl    Electrical and setup repair at SS, placed database
# ----------------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage 6_place
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# r08 had none, so m_axis_tready drove 25 fF of wire to its first gates
# with a 201 ps slew, and sign-off wants a buffer at every switching port
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell to a module. u_walker's tied 120 pins across
# the block (r18's placement: ties of 120, 54 and 26 loads). On r16t's
# extraction, 28 of the 1,018 pins over the slew limit at SS were its loads,
# the only ones that the estimate corrected in setup.tcl does not flag at
# 272 ps. Each load gets a tie cell of its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# Buffering is held to 65% of the free area in each fence, so legalization
# finds room near each buffer's target place. Without a fanout limit the
# repair splits a net of several hundred loads along its wire into a chain:
# in r28 the egress register's load enable ran through 25 buffers in series
# (800 ps), and setup repair ended at -247 ps. A limit of 24 makes it build
# a tree: -152 ps on the same placement.
set_max_fanout 24 [current_design]
repair_design -max_utilization 65 -slew_margin 10 -cap_margin 10
# New cells join their domain and fence before legalization (setup.tcl).
# With switched buffers named after always-on units no longer taken as
# always on, r21's repair left PD_SW cells in the band, and the legalizer
# stopped (DPL-0017).
legalize

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Setup is repaired in func mode, as sign-off reads it. With scan_en free the
# SE and SI paths would be held to the 853 ps clock, which they never meet in
# use: shift runs at 10 ns, and func holds scan_en at 0.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Clocks are still ideal here. A 10 ps margin covers part of what the tree's
# skew and routing add later.
repair_timing -setup -setup_margin 10 -max_utilization 70
legalize
check_placement -verbose
connect_supplies

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1

save_stage 7_repair
file copy -force $build/7_repair.odb $build/placed.odb
