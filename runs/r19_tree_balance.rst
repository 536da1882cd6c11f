.. ---------------------------------------------------------------------------
.. r19_tree_balance.rst    r19: the grid of f27f8c1 and the tree's balance
.. ---------------------------------------------------------------------------

=======================================================
r19  The new grid, a finer tree balance and tie cells
=======================================================

r19 is the first run with the grid of f27f8c1 (specification 5.5) and the
second in the outline at freeze. It took synthesis, the floorplan, the
grid and scan from main at 1c3af50, placement and its repair from the same
files (snapshot of 1c3af50, eight threads), and the tree stage from
4464f56. Its later stages are recorded below as far as they ran.

Placement
=========

Placement took 22 minutes (r18: 31). The placer's final weighted routing
congestion was 1.045 in PD_AON and 1.049 in PD_SW (r18: 1.038 and 1.042),
a little higher under the grid's added M5 pairs. After the repair stage:
31,566 um2 (56%), setup -0.031 ns (TNS -14.5 ns) at SS with ideal clocks.

Tree
====

The second-level drivers are brought to the arrival that 19 in 20 of them
reach (r18: three in four), with each delay chain rounded to the nearest
buffer of 24 ps (r18: rounded down). The first level and the structure
are r18's: 474 gate copies and 704 buffers for ungated registers. At SS,
placement parasitics, after the tree stage (``build/h_cts/levels.tcl``):

==========================================  ==================  ==================
Item                                        r18                 r19
==========================================  ==================  ==================
Delay buffers on the levels                 885                 1,593
Register arrival, lowest                    330.9 ps            349.9 ps
Register arrival, mean                      357.7 ps            366.9 ps
Register arrival, highest                   389.2 ps            393.2 ps
Spread of all 20,885 registers              58.3 ps             43.3 ps
Second-level drivers, 5% to 95%             346.4 to 372.3 ps   354.5 to 380.0 ps
Always-on (band) registers                  351.3 to 380.5 ps   357.1 to 385.1 ps
==========================================  ==================  ==================

The spread fell by 15 ps, from the early end: no second-level driver is
now more than 17 ps under the mean. The late end is unchanged. A gate
copy takes 36.9 ps from its clock input to its registers (median; 95th
percentile 56.8 ps) against 26.0 ps for a buffer of an ungated cluster
(39.9 ps), and the latest drivers are gate copies with the longest own
delay (u_beat_buffer's hold and capture gate copies, 52 to 54 ps) or
buffers whose cluster is spread wide (clk_level2_12, registers 375.2 to
393.2 ps). Chains only delay; these need a stronger driver or a smaller
cluster. The mean rose by 9 ps, since the padding loads the first level
(median input arrival of a second-level driver 332.5 ps against 322.7 ps).

The tree stage also renames the tree builder's cells and nets whose flat
names hold slashes (22 in r19, on the first level's nets).

Stops on the way
================

* Tie cells. r19's tree repair ran ``repair_tie_fanout`` once, since its
  placement repair predates the split in flow/repair.tcl. The resizer then
  stopped with EST-0104 (inconsistent parasitics state) until parasitics
  were estimated again after the split (dc65556).
* The 227 new tie cells stayed in no domain group, since the group
  assignment took only cells of class CORE and tie cells are CORE_TIELOW
  and CORE_TIEHIGH. Inside PD_SW the legalizer then failed on all 227
  (DPL-0036). The group assignment now takes them (0c6bd99), and the tree
  repair was started again.

Setup after the tree
====================

``cts_setup`` (tie split, ``repair_design``, then ``repair_timing`` at
SS, placement parasitics) ended at 08:26:

==========================================  ==================  ==================
Item (``func``, SS)                         r18                 r19
==========================================  ==================  ==================
Setup after ``repair_design``               -0.124 ns           -0.149 ns
Resizer's last figure (before legalizing)   -0.020 ns           -0.054 ns
Endpoints left by the resizer               301                 2,441
Setup after legalization                    -0.101 ns           -0.251 ns
TNS after legalization                      -2.0 ns             -78.0 ns
==========================================  ==================  ==================

The resizer stopped after 2,500 moves (r18: 5,200). Its worst path after
legalization is r18's control path: ``u_table_ctrl/clear_done`` near the
north edge, two wire buffers of 211.5 and 162.8 ps to the table clamps in
the band, the sequencer at the band's west end and
``u_egress/core_out_ready`` (-0.251 ns); the legalizer moved 44 cells into
their fence. The sequencer's place, and wire buffers of a path that
crosses both domains, are the causes to fix before r19's setup is judged.
Hold after the tree
===================

``cts_repair`` (ad25bf6) repairs hold at SS and FF in three passes, the
first keeping 40 ps of setup. The first pass mended every endpoint:

==========================================  ==================  ==================
Item                                        r18                 r19
==========================================  ==================  ==================
Endpoints missing hold before               3,405               3,254
Delay cells                                 3,048               2,870
Hold after (margin 10 ps)                   +0.010 ns           +0.009 ns
Setup before and after, ``func``, SS        -0.101, -0.101 ns   -0.251, -0.251 ns
TNS before and after                        -2.0, -11.4 ns      -74.4, -74.7 ns
Area after                                  32,395 um2          32,427 um2 (57%)
==========================================  ==================  ==================

The hold cells cost 0.3 ns of TNS here against 9.4 ns in r18, and none
stood on a path missing setup afterwards.

Global route
============

The global route stage (the capacitance of M3 to M7 from r16t's
extraction, runs/r16_slew_estimate.rst) routed with no overflow after 12
of its extra iterations: 36.89% of the resources, 2,038,887 um of wire (r18:
36.67%, 2,040,299 um). Before its repairs, with global-route parasitics,
setup read -0.316 ns (TNS -374.0 ns) and hold -0.034 ns, against r18's
-0.180 ns (TNS -145.3 ns) and -0.038 ns with the platform's capacitance.
How much of the difference is the corrected capacitance and how much the
control path above was not separated. The stage's repairs were still
running when this record was written.
