# ----------------------------------------------------------------------------
# r08_cts_rebalance.tcl    Clock gates balanced on r08's built tree
# ----------------------------------------------------------------------------

# Run once on r08, whose tree was built by flow/cts.tcl before the clock
# gates were balanced: the gate and band balancing of flow/cts.tcl applied
# to 8_cts.odb, then legalized again. A run from scratch does the same
# inside flow/cts.tcl, ahead of the scan order.
set corners {slow fast}
source $::env(GRW_ROOT)/flow/setup.tcl
load_stage 8_cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

source $root/flow/clock_procs.tcl
# Delay buffers of the first band pass are already named up to this count
set delay_count 1000
source $root/flow/gate_balance.tcl
source $root/flow/band_balance.tcl

legalize
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_worst_slack -max
report_tns -max
save_stage 8_cts
