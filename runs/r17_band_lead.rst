.. ---------------------------------------------------------------------------
.. r17_band_lead.rst    r17: band balanced ahead of the mean, new ground strap
.. ---------------------------------------------------------------------------

==================================================
r17  Band ahead of the mean, with the ground strap
==================================================

Run r17 took the frozen RTL through synthesis, floorplan, grid and
placement with the flow of 3af2dff (the band's top VSS strap) in a clean
clone of the repository, at eight threads, and on from that placement
through the tree, ``cts_setup`` and the tree's repair with the same files,
which balance the always-on band 20 ps ahead of the mean arrival (962a574).
Its global route stage runs flow/global_route.tcl of 46943b6, which repairs
slew to 15% under the limit. Slack rests on the typical-only SRAM views, so
it is an estimate, and every figure here has placement parasitics.

Placement is r15's: the repaired area is the same 31,580 um2, and the tree
stage's log matches trial r17c (r15's placement with the same tree files)
line for line, with 7 clock gate delay buffers and band rounds of 68, 3 and
0 early leaf nets at a target of 456.1 ps.

==========================================  ==================  ==================
Item (``func``, SS)                         r16t (6cf124d)      r17 (3af2dff)
==========================================  ==================  ==================
Setup after ``cts_setup``                   -0.049 ns           -0.078 ns
TNS after ``cts_setup``                     -25.3 ns            -81.9 ns
Setup after the tree's repair               -0.128 ns           -0.143 ns
TNS after the tree's repair                 -63.4 ns            -100.8 ns
Hold after the tree's repair                +0.004 ns           +0.003 ns
Area after the tree's repair                33,068 um2          33,026 um2
==========================================  ==================  ==================

r16t's ``cts_setup`` figures are r15's, whose tree it kept. Setup is worse
with the band ahead of the mean. The worst paths after ``cts_setup`` lie
inside ``u_action`` and ``u_edit``: ``walk_meta_q[19]`` on the register tree,
clocked at 528 ps, to ``read_meta_q[15]`` on a gated clock at 442 ps misses
by 73 ps. On r16t's routed block the worst path had the same shape (508
against 441 ps). The tree stage brought each clock gate's registers within
10 ps of the mean arrival, but after ``cts_setup`` the register tree's late
leaves stand about 80 ps after the gated registers. Why this skew grew
against r15's tree was not traced. Whether the port skew falls can be
judged only on a routed block; r17 has not been routed.

In the global route stage the global route had no overflow (34.28% of the resources used), and with
global-route parasitics setup read -0.169 ns (TNS -224.6 ns) and hold
-0.025 ns before its repairs. Slew repair to 15% under the limit inserted
579 buffers on 290 nets (323 pins over its target), setup repair reached
-0.053 ns with 1,070 endpoints left, and hold repair met a 10 ps margin
with 455 delay cells. The stage ended after 92 minutes with setup -0.113 ns
(TNS -125.7 ns) and hold -0.007 ns, against r16t's -0.150 ns (TNS -58.8
ns) and -0.002 ns; its database has not been routed.
