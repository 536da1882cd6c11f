.. ---------------------------------------------------------------------------
.. r08_first_route.rst    First run past global routing
.. ---------------------------------------------------------------------------

==================================
r08  First run past global routing
==================================

Run r08 took the RTL of 43ecfba from synthesis on, with the flow of cc3fc12
and c986a1d: the south macros 10.8 um above the PD_SW fence, the grid's M5
to M8 via stacks at four rows on the V6 cut pitch, the always-on M9 straps at
half the pitch, and the scan chains reordered by clock leaf after the tree.
Synthesis, placement and repair ran at eight threads, the clock tree and its
repair at eight, global routing at twelve and detailed routing at twelve and
then eight.
Slack and power rest on the typical-only SRAM views, so they are estimates.

Grid
====

pdngen's stacks from the thin M5 straps to the 1.6 um M8 straps had taken
the full strap height on M6 and M7 (1.6 um pads, over the kit's M6 width
limit of 0.64 um, with V6 cuts 34 nm apart against 45). With
``-cut_pitch {0.078 0.078} -max_rows 4`` a probe of 4_pdn.odb found every M6
pad 0.266 or 0.288 um tall and the V6 cuts at the 0.078 um pitch, four to a
stack (4,880 V6 cuts on VSS, 4,080 on VDD_SW, 800 on VDD).

The freed M6 tracks show in a short global route of the placed database (M2
to M7, 0.25 derating, two extra passes, four threads): 497 tracks of
overflow, 255 of them on M6, against 1,522 with 1,351 on M6 for the same
probe of r13's lifted-macro trial.

Placement and repair
====================

=========================================  ==============
Item                                       r08
=========================================  ==============
Cells after synthesis                      130,615
Worst setup slack before repair (ns)       -1.743
Worst setup slack after repair (ns)        -0.028
Total negative slack after repair (ns)     -0.393
Area after repair (um2)                    31,802
Utilization after repair                   53%
=========================================  ==============

Placement took 25 minutes and repair 46 at eight threads.

Clock tree
==========

The tree builder gave the unit clock gates inside PD_SW a shallow tree of
their own. The registers behind eleven of them arrived 10 to 43 ps ahead of
the mean at SS, and the gates' enables failed setup by up to 233 ps, since a
gate's clock pin sits about 250 ps above its registers. The tree of r08 was
built by flow/cts.tcl before flow/gate_balance.tcl existed; the gate and band
balancing were then applied to its database by
runs/scripts/r08_cts_rebalance.tcl, as flow/cts.tcl now does inside the
stage. Twenty-seven buffers went ahead of 25 gates in three rounds, the mean
arrival rose from 495.5 to 504.5 ps, and the band balancing then delayed 137,
32 and 2 always-on leaf nets in three rounds (mean 507.8 ps).

Setup in ``func`` at SS, with placement parasitics, was then -0.197 ns with
4,046 failing endpoints (TNS -145.2 ns):

=================================  =======  ==============
End                                Count    Sum of slack
=================================  =======  ==============
``u_egress`` registers             1,251    -54.7 ns
``u_edit`` registers               1,574    -43.2 ns
``u_ingress`` registers            621      -27.2 ns
``u_walker`` registers             160      -8.3 ns
``u_action`` registers             309      -8.0 ns
others                             131      -3.8 ns
=================================  =======  ==============

The egress registers fail behind ``m_axis_tready``, which enters 340 ps
after the mean arrival and has about 119 ps of port transition, and the
ingress registers behind the table controller's ``rule_wr`` through the
steer, parser and clamp logic. The worst path ends on the enable of
``u_beat_buffer/u_capture_gate`` (-0.197 ns): the enable leaves
``u_edit/stage2_valid``, clocked at 551 ps, and the gate's clock pin arrives
at 268 ps.

Tree repair
===========

``repair_timing -setup`` spent over twenty minutes on its first pass over one
endpoint without a move and was stopped; flow/cts_repair.tcl then repaired
hold alone. Later probes on the tree-repaired database moved at once, with
SS alone and with both corners loaded, so the cause of that stall is not
known (see Setup repair probes below). Hold repair at SS and FF with a 10 ps
margin found 5,377 failing endpoints (8,861 on r05's tree, before the scan
order) and inserted 11,727 buffers (+2.6% of area):

.. code-block:: text

   [INFO RSZ-0046] Found 5377 endpoints with hold violations.
           0 |  0 |     0 | 0 |  +0.0% | -87.106 | -93619.117 | u_core/u_beat_buffer/beat_count[103][2]$_DFFE_PP_/SI
       final |  0 | 11727 | 0 |  +2.6% |  10.002 |      0.000 | u_core/u_walker/walk_data[473]$_DFF_P_/D

After legalization: setup -0.194 ns (TNS -169.4 ns), hold +0.010 ns, area
33,576 um2, 56% utilization. The scan shift simulation passed on this
database's netlist with the reordered chains (32 of 32 chains, ``pwr_req``
never changed, 519 s in Icarus).

Global routing
==============

The first ``make global_route`` (flow/global_route.tcl of c986a1d: M2 to M7,
0.25 derating, up to 50 extra passes) started on the tree-repaired database.
Its extra passes ran on one thread, at one and a half to five minutes each,
and 45 of 50 had run after about 130 minutes when the session stopped. A
two-pass probe of the tree-repaired database gave this congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1268999        651615           51.35%             3 /  1 / 81
   M4             1325635        576617           43.50%             3 /  1 / 211
   M6             1134092        374411           33.01%             3 /  0 / 320
   Total          7996028       3034143           37.95%            12 /  5 / 634

The overflowed gcells lie at x = 200 to 220 um and y = 0 to 80 um, over and
under the south-west beat buffer macro, whose pins face east. A count of the
placed pins found 437 nets with pins on both sides of that macro within its
height; over a macro only M6 is free for them, with six tracks a gcell
after the 0.25 derating. M5 to M7 were used to a third at most.

Two changes were tried side by side from the tree-repaired database, 30
extra passes each:

- a region adjustment of 0 on M5 to M7 over every macro: on M5 it
  underflowed to 65,535 tracks in 29 gcells (GRT-0114), and on M6 alone it
  lowered the capacity (1,123,171 tracks against 1,134,092), so it was
  dropped;
- 0.15 derating on M5 to M7, 0.25 below: 137 tracks of overflow after five
  passes, 9 after ten, none after eleven.

The stage now derates M5 to M7 by 0.15. On the tree-repaired database with
the tail buffers put back (V8), ``make global_route`` at twelve threads ran
21 minutes, 12 of them in global routing:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1268999        656652           51.75%             0 /  0 /  0
   M3             1727992        872247           50.48%             0 /  0 /  0
   M4             1325635        556160           41.95%             0 /  0 /  0
   M5             1579836        443634           28.08%             0 /  0 /  0
   M6             1303752        404653           31.04%             0 /  0 /  0
   M7             1307895        122239            9.35%             0 /  0 /  0
   Total          8514109       3055585           35.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2064057 um

With global-route parasitics, setup in ``func`` at SS was -0.345 ns (TNS
-409.8 ns) and hold -0.087 ns (TNS -6.7 ns). The worst setup path ends on
the enable of ``u_beat_buffer/u_capture_gate``: its launching register is
clocked at 668 ps and the gate's clock pin at 308 ps, against 551 and 268 ps
with placement parasitics.

Detailed routing
================

``make detail_route`` (up to 40 passes) started at twelve threads from the
global route. Its memory grew with the first pass (16.8 GB at 10%, 36.3 GB
at 30%, 42.1 GB at 70%) and the run was killed for want of memory at
46.8 GB, 45 minutes in. With glibc's malloc held to two arenas, pin access
ran about ten times slower, so that run was stopped. With jemalloc at eight
threads pin access took 5.8 minutes (7.7 with glibc at twelve), memory rose
within each batch of the first pass and fell back between batches, and the
peak was 47.2 GB, which a 16 GB swap file added during the run absorbed. The
first pass took 64 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65638.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    631      0    506      0     74      0     59      0
   EOL                  0      0   4364      0    892      0    492      0     36      0     40      0      6
   Metal Spacing      458      0   1675      0   3736      0    971      0    178      0    239      0     15
   Recheck             28      0   7063      0   4383      0   1436      0    394      0     93      0     36
   Short                0      1   6529    257   1823     54   1193     57    538      1    107     19     28
   eolKeepOut           0      0  21486      0   2950      0   2406      0    246      0     86      0     51
   Total wire length = 1778013 um.

The second pass ran at about 56 minutes for the whole die, and that run was
stopped in its second pass to leave the machine to the CI run.

A later session ran ``make detail_route`` again from the same global route at
ten threads with jemalloc, with 32 GB of swap beside the 47 GB of memory. The
first pass gave the same 65,638 violations in 51 minutes, and the router then
converged:

==========  ============  ==========
Pass        Violations    Minutes
==========  ============  ==========
0           65,638        50.6
1           13,449        64.8
2           10,381        40.4
3           369           20.9
4 to 6      10, 2, 0      under 10
==========  ============  ==========

The stage took 197 minutes with a peak of 47.5 GB, and ``check_antennas``
found no violation (the kit has no antenna rules).

Finish and sign-off
===================

``eco`` passed the routed block through unchanged (``ECO_ITERATIONS`` = 0),
since r08 had no setup repair after the tree and its misses are known. The
finish stage filled the rows and extracted the block; its own report gave
setup -0.382 ns (TNS -525.5 ns) and hold -0.096 ns (TNS -10.0 ns) in
``func``. The GDS, the hand-off views (abstract LEF, netlist, SS and FF
Liberty, each corner in a session of its own) and the routed picture were
written. ``make check-sims`` passed on the routed netlist (scan 32 of 32
chains, reset, and the power simulation with 13,003 checks and no unknown),
and ``make checks`` gave:

=================================  ====================  ==========
Check                              Figure                Limit
=================================  ====================  ==========
SLVT share of instances            20.3%                 35%
``clk`` insertion and skew         673.1 and 188.3 ps    reported
``apb_pclk`` insertion and skew    235.4 and 53.8 ps     reported
Drop, VDD                          4.98%                 3%
Drop, VDD_SW                       4.46%                 3%
Drop, VDD in bypass                4.96%                 3%
=================================  ====================  ==========

The drop rose from the placed figures because the extracted wires raise the
switching power; the grid is r08's, before the changes of 78ddc92.

The full ``signoff run`` on the final database passed design, bench,
coverage, mutants, size, equiv, placement, macros, grid, antenna, gatesim,
DRC (126 of 630 windows, 59,446 markers in 17 rules that stock blocks break
too) and LVS (metal and vias traced to the cells' pins). Structure failed on
four unread inputs and crossings on 19 unlisted groups of crossings. Both
pass with the entries of a0603cc, run on the same netlist. The ``rtl`` check
failed on 1,822 registers, all in the fan-out of registers that synthesis
renamed (``grw_edit``'s arrays widened into rows, ``u_table_ctrl.step_q``
recoded one-hot), with no real difference found.

Setup repair probes
===================

Probes of ``repair_timing -setup`` (sequence unbuffer, sizeup, swap,
buffer; no gate cloning or last gasp) on the tree-repaired database, with
placement parasitics:

==========================================  ==============================
Probe                                       Result
==========================================  ==============================
SS alone, 20 passes, two threads            -0.194 to -0.111 ns, TNS -180
                                            to -58 ns, 25 minutes
SS and FF, 3 passes, one thread             TNS -180 to -127 ns in 48
                                            iterations, about 8 minutes,
                                            stopped
==========================================  ==============================

The first probe's database still failed at 3,089 endpoints: ``u_edit``
1,250 (worst -67 ps), ``u_egress`` 1,070 (-86 ps), ``u_action`` 422
(-96 ps), ``u_ingress`` 208 and ``u_walker`` 91. The first probe also showed
``apb_presetn`` 115 ps over its bound (V9). A new stage,
flow/cts_setup.tcl, repairs setup at SS ahead of the hold repair, and
flow/eco.tcl repairs setup and hold on the routed block; neither has run in a
full run yet.

Clock gate cloning trial
========================

A trial script cloned each unit clock gate with more than 150 sinks into
location clusters of at most 128 sinks, one gate at the centre of each and
one BUFx8 on the shared enable, ahead of the tree builder. It ran in the
clock tree stage on r08's placed database at three threads (37 minutes);
nothing of it is in the flow. Setup at SS with placement parasitics, in ps:

====================================  ============  ==============
Item                                  r08 tree      cloned gates
====================================  ============  ==============
Enable of ``u_capture_gate``          -197.1        -266.8
Enable of ``u_slot_gate``             -153.4        -215.2
Enable of ``u_template_head_gate``    -173.5        -204.2
Enable of ``u_hold_gate``             -122.7        -189.3
Worst setup slack                     -197.1        -266.8
TNS (ns)                              -156.0        -128.7
Failing endpoints                     4,126         3,803
Clock gates                           54            99
====================================  ============  ==============

A clone of 128 sinks still stands 89 to 177 ps above its registers, since
the gate takes 30 to 72 ps and the tree builder puts two or three buffer
levels under it, and the enable net now reaches every cluster. The enable
logic itself takes about 711 ps from ``u_edit/stage2_valid`` to the gate,
against a setup time of 80 to 113 ps for ICGx1 at SS. Cloning therefore
cannot close these paths; the enable has to be formed from fewer levels,
for example a cycle earlier in the RTL. Sign-off's ``equiv`` check proved
both the cloned database and r08's tree-repaired one equal to the
synthesized netlist (21,228 registers, their clocks, edges and resets, and
1,775 macro inputs).

Checks on the tree-repaired database
====================================

With placement parasitics, on 9_cts_repair.odb:

==========================================  ==========  ===========
Check                                       Figure      Limit
==========================================  ==========  ===========
SLVT share of instances                     20.3%       35%
PD_AON utilization                          55.6%       reported
PD_SW utilization                           59.1%       reported
clk insertion at SS                         578.6 ps    reported
clk skew at SS                              72.6 ps     reported
apb_pclk insertion at SS                    192.8 ps    reported
apb_pclk skew at SS                         30.9 ps     reported
==========================================  ==========  ===========

The scan shift and reset simulations passed on its netlist. The power
simulation failed: at 1,743.5 ns, in the first frame after the first
power-up, ``m_axis_tdata[127]`` and the always-on egress register behind it
were unknown, and the bench stopped at that frame (1 of 2,452 checks). A
probe of the cone showed the unknown coming from ``u_edit``'s
``accumulator[2][177]``, not yet written, passed for one cycle at
1,742.6 ns where the byte's keep term was 0; the register was written one
cycle later. The same run on other databases of r08:

==============================================  ==========================
Netlist                                         Power simulation
==============================================  ==========================
placed.odb (before the tree)                    passes 1,743.5 ns; only
                                                r07's 41 unknowns, with
                                                ``scan_mode`` at 1 and
                                                VDD_SW off
8_cts before the gate balancing                 fails at 1,743.5 ns
9_cts_repair                                    fails at 1,743.5 ns
same, flops with 10 ps clock-to-output          fails at 1,743.5 ns
==============================================  ==========================

The RTL passed the power run with random initial values (Verilator,
``+verilator+rand+reset+2``, five seeds).

The cause is the scan reorder, not the tree. The placed and tree-repaired
netlists were compared cell by cell, with every input traced back through
buffers and inverters to its driving cell. Both hold the same 101,900 cells
other than buffers and inverters (logic, flops, clock gates and macros),
with the same functions, and every clock pin traces to the same gate or
port. Apart from 17,700 scan inputs and the 24 switched
scan output clamps, five inputs changed their driving flop:

=================================  ==========================  ==========================
Input                              placed.odb                  9_cts_repair.odb
=================================  ==========================  ==========================
``u_edit/_78783_`` A               ``accumulator[0][151]``     ``accumulator[2][177]``
``u_walker/_5953_`` A2             ``chain_q[1]``              ``u_steer/word_sum_q[103]``
``u_walker/_5954_`` A2             ``chain_q[1]``              ``u_steer/word_sum_q[103]``
``u_walker/_7715_`` C              ``chain_q[1]``              ``u_steer/word_sum_q[103]``
``u_walker/_7719_`` C              ``chain_q[1]``              ``u_steer/word_sum_q[103]``
=================================  ==========================  ==========================

Repair had buffered the last flops of chains 1 and 23 with ``wire1442`` and
``wire3979``, each feeding the scan output clamp and functional logic. The
reorder took the buffer's input as the chain's tail and connected it to the
new last flop, so the functional loads moved too. ``_78783_`` forms the
core's data bit 127 from the flop and the byte's keep term ``_40409_``, and
``accumulator[2][177]`` was not yet written in that frame. A miter of the
two netlists in yosys, with every flop, clock gate and macro cut open and
the scan outputs left out, proved by ABC, finds 143 flop inputs that differ:
``m_axis_tdata[127]`` and ``skid_q[323]`` of the egress and 141 walker
registers (``walk_order``, ``walk_count``, ``walk_beat``, ``walk_many``,
``walk_starts``). The reorder now leaves such a buffer with the old last
flop and joins the chain after it.
The following table gives the simulations that decided it. Both reorders
were applied to placed.odb alone, and the two buffers were put back on
9_cts_repair.odb by a database edit.

==================================================  ==========================
Netlist                                             Result
==================================================  ==========================
placed.odb                                          bench passes, only r07's
                                                    41 unknowns
placed.odb, this record's reorder, no tree          fails at 1,743.5 ns, bit
                                                    127
placed.odb, corrected reorder, no tree              bench passes, only r07's
                                                    41 unknowns; scan 32 of 32
9_cts_repair.odb                                    fails at 1,743.5 ns, bit
                                                    127
9_cts_repair.odb, both buffers put back             bench passes, only r07's
                                                    41 unknowns; scan 32 of
                                                    32; equivalent to
                                                    placed.odb
==================================================  ==========================

The 10 ps clock-to-output had reached every flop and latch model but not
the clock gates or the SRAM models. No change of the models is needed,
since the tree netlist with the buffers put back passes with the models
as they are.

Drop
====

``make check-ir`` on the placed database (1.25 times peak, estimate):

===========================  ==========  ==========
Rail                         r07         r08
===========================  ==========  ==========
VDD, peak                    5.06%       3.67%
VDD_SW, peak                 2.47%       3.25%
VDD, bypass                  1.83%       3.65%
===========================  ==========  ==========

The always-on M9 straps at half the pitch took VDD from 5.06 to 3.67%; the
worst point is still the top of the west always-on column (11.7, 73.2 um).
VDD_SW rose, since the four-row stacks have fewer cuts than the full-height
ones. The bypass figure now comes from the bypass_peak run at one beat a
cycle, where r07's came from a stretch at 0.125 beats a cycle.

Three grid variants were first tried on r08's placed database with a script
that removed the supply wires but kept the supply nets' pins. Those pins,
with shapes on every old M9 strap, blocked the new straps: the rebuilt
grids had no VDD M9 at all, VSS was joined across the fence nowhere, and one
had only two VDD_SW bumps on a strap (34.45%). Those figures are void.

A second study rebuilt the grid with the pins removed and the stage's own
grid checks kept; its rebuild of r08 is identical to r08's grid, shape for
shape (145,915 shapes), and gives the same figures. The grid's netlist was
solved again outside the tool (within 0.001 mV of it) to split each worst
point's drop by layer:

- VDD at (11.72, 73.17 um), 25.66 mV: 12.6 mV on the two 1.6 um M9 straps
  up the west column (4.26 mA), 2.4 mV on M8 along the band, since the
  (20, 20) bump's pad covers no column strap, and 8.5 mV of local delivery
  (rails 5.0, M5 2.1, stacks 2.3). pdngen cuts the column's third M5 strap
  and its inner M9 strap back to the band.
- VDD_SW at (266.52, 31.05 um), 22.78 mV: that rail lies on the edge of the
  macro grid's halo (32.40 - 1.35 um), so pdngen drops its stacks under
  every south macro and the rail is fed from the macros' ends over about
  35 um. No VDD_SW M8 strap ran in the 10.8 um channel either.

===========================================================  ======  ======  ======
Variant on r08's placed database                             VDD     VDD_SW  Bypass
===========================================================  ======  ======  ======
r08 as built                                                 3.67%   3.25%   3.65%
macro grid halo 1.08 um all round                            3.67%   2.80%   3.65%
and PD_SW M8 starting with VDD_SW 4.32 um above the fence    3.67%   2.75%   3.65%
and always-on M9 of 4.8 um VDD and 1.6 um VSS straps         107.8%  2.75%   124.6%
and always-on M9 at 8.64 um, VDD strap at the column edge    5.68%   2.75%   5.66%
===========================================================  ======  ======  ======

The last two broke the always-on grid (pdngen kept three VDD M9 shapes in
the first and cut the new column strap back to the band in the second). The
halo and the M8 start are now in flow/pdn.tcl; they add 52 M2 to M5 stacks
and one row of 60 M5 to M8 stacks in the channel. A calculation on r08's
grid netlist gives 2.88% for VDD with the column straps fed under the bump
row, and 2.41% with half again the column's M9 conductance, so VDD needs a
VDD M9 strap under the (20, 20) pad with M8 reaching it, probably drawn
after pdngen as the VSS bridges are. The same study found the always-on M9
straps at 4.32 um leave 0.56 um between 1.6 um straps of the two nets, where
the technology LEF asks 1.0 um for straps that wide side by side (159 pairs,
in r08 as built).

Not reached
===========

A finished detailed route, antennas, fill, GDS, the hand-off views, the full
sign-off run in the three modes, extracted timing and the drop with
extracted parasitics.

Where the next run starts
=========================

r09 (runs/r09_late_select.rst) took the items that this record left open:
the enables selected last, the higher derating on M2 and M3, the grid with
the west column feed and spaced always-on straps, and port buffers.
