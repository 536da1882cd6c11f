.. ---------------------------------------------------------------------------
.. r09_late_select.rst    Enables selected last, new grid and derating
.. ---------------------------------------------------------------------------

=================================================
r09  Enables selected last, new grid and derating
=================================================

Run r09 took the RTL of c7acf58 from synthesis on. That RTL forms each
enable of the unit clock gates from registers for both values of the late
ready signal and selects one last, in ``grw_late_select`` (design review
V10). The flow was that of 8714cae with the grid of 6f9b6c0: ports buffered
ahead of repair, the scan order that leaves a shared tail buffer with the old
last flop, and setup repair at SS after the tree (``cts_setup``). Stages up to
the tree's hold repair ran at five threads beside r08's detailed routing,
global routing at eight and detailed routing at ten. Slack rests on the
typical-only SRAM views, so it is an estimate.

Enables
=======

With ideal clocks and no wires, on each run's floorplan database, the
latest enables arrive as follows (SS):

=========================================  ==========  ==========
Clock gate enable                          r08 (ps)    r09 (ps)
=========================================  ==========  ==========
``u_beat_buffer/u_capture_gate``           648.0       461.4
``u_beat_buffer/u_hold_gate``              587.6       463.7
``u_edit/u_template_head_gate``            528.8       376.9
``u_edit/u_slot_gate``                     503.9       427.2
``u_walker/u_exit_gate``                   541.6       541.6
``u_action/u_meta_gate``                   537.9       537.9
=========================================  ==========  ==========

The walker and meta gates are unchanged. Their path runs from the table
controller's ``rule_wr`` through an unbuffered net of high fanout, which
repair buffers. After the tree the worst paths no longer end on gate enables
but on ``u_action``'s metadata sums (``walk_meta_q`` to ``read_pair_q``,
-109 ps after ``cts_setup``).

Synthesis, placement and repair
===============================

The following table compares the two runs up to the tree.

=========================================  ==============  ==============
Item                                       r08             r09
=========================================  ==============  ==============
Cells after synthesis                      130,615         130,101
Synthesized area (um2)                     28,207.7        28,270.9
Worst setup slack before repair (ns)       -1.743          -1.844
Worst setup slack after repair (ns)        -0.028          -0.041
Total negative slack after repair (ns)     -0.39           -22.9
Area after repair (um2)                    31,802          31,642
=========================================  ==============  ==============

The port buffers put a buffer between ``m_axis_tready`` and its fanout, and
those paths now fail by 40 ps with ideal clocks. ``signoff run --early`` on
the placed database passes (placement, sdc 30 of 30, constrained 26 of 26,
exceptions 3 of 3), and scripts/check_floorplan.tcl passes (utilization
50.8%, SLVT 22.2% of instances).

Clock tree and its repair
=========================

=========================================  =============================
Step                                       Setup at SS, placement RC
=========================================  =============================
After the tree and its balancing           -0.241 ns, TNS -269.0 ns
After ``cts_setup``                        -0.071 ns, TNS -73.6 ns
After hold repair (11,384 buffers)         -0.128 ns, TNS -79.3 ns
=========================================  =============================

``cts_setup`` inserted 610 buffers, resized 2,010 cells and removed 111
buffers. Hold after repair is +0.009 ns, and the area 33,451 um2 (56%).

Grid
====

The grid of 6f9b6c0 meant to give the always-on M9 VSS straps 0.72 um, 1.0
um from each VDD strap. pdngen built none of them, because its offset is a
strap's centre and it keeps a strap only where the gap exceeds the two
widths' spacings added. The grid of 78ddc92 has 0.48 um VSS straps centred
between the VDD straps, joins VSS across both side fence edges (34 joins;
the east side was open before), and adds a VDD M9 strap up the west column
from the (20, 20) bump. On r08's placed database it gives:

=================================  ==========  ==========  ==========
Grid                               VDD         VDD_SW      Bypass VDD
=================================  ==========  ==========  ==========
r08 as built                       3.67%       3.25%       3.65%
6f9b6c0                            3.64%       2.75%       3.62%
78ddc92                            2.09%       2.75%       2.08%
=================================  ==========  ==========  ==========

M8 and M9 carry no signal, so runs/scripts/r09_grid.tcl replaced the grid
of r09's tree-repaired database with that of 78ddc92 before global routing.
The script on r08's tree-repaired database gives the same shapes, line for
line, as the grid built on r08's placed database.

Global routing
==============

The stage now derates M2 by 0.5, M3 by 0.4, M4 by 0.2 and M5 to M7 not at
all (d13830e). On r08's tree-repaired database this ended with no overflow
after 9 extra passes, with 2,041,262 um of wire and setup -0.287 ns, against
11 passes, 2,064,057 um and -0.345 ns with 0.25 and 0.15. On r09:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841658        457314           54.33%             0 /  0 /  0
   M3             1323889        708026           53.48%             0 /  0 /  0
   M4             1337796        633786           47.38%             0 /  0 /  0
   M5             1911198        584758           30.60%             0 /  0 /  0
   M6             1680936        532716           31.69%             0 /  0 /  0
   M7             1686975        156445            9.27%             0 /  0 /  0

It ended with no overflow after 12 extra passes, with 2,074,965 um of wire.
With global-route parasitics, setup in ``func`` at SS was -0.231 ns (TNS
-406.6 ns) and hold -0.103 ns (TNS -8.6 ns), against -0.345 ns and -0.087 ns
for r08.

Detailed routing
================

Detailed routing started at ten threads with jemalloc. Its first pass left
57,811 violations in 42.3 minutes with a peak of 42.5 GB, against 65,638 in
50.6 minutes and 46.2 GB for r08's first pass at the same thread count.
The next three passes left 13,073, 11,396 and 3,981 violations, against
13,449, 10,381 and 369 for r08, so r09's later passes converge more slowly.
They had not ended when this record was written, and r09 has no routed
database yet.

Where the next run starts
=========================

From r09's routed database, if its detailed routing ends, the ``eco`` stage
repairs setup and hold with extracted parasitics for the first time, and
the finish stage and a full sign-off run follow. The next synthesis keeps
``grw_edit``'s register arrays word by word and the table controller's state
encoding, so that sign-off's ``rtl`` check pairs the registers with the RTL.
Setup after the tree still misses on ``u_action``'s metadata sums and the
stream port registers, and r08's full sign-off run found hold misses on the
scan inputs of ``u_beat_buffer``'s write data in every mode and slew misses
at 1,733 pins at SS.
