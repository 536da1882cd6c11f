.. ---------------------------------------------------------------------------
.. r18_frozen_outline.rst    r18: freeze outline, two-level clock structure
.. ---------------------------------------------------------------------------

==============================================================
r18  Freeze outline, kept registers and a two-level clock tree
==============================================================

Run r18 is the first run in the outline fixed at RTL freeze (core 335.88 x
167.94 um, die 340.20 x 172.26 um). Its RTL is ba0784a with the walker's
``chain_q`` diagonal taken out, and its synthesis keeps every register
(d5aa4da). Synthesis through timing repair ran with the flow of abce649,
and the tree, ``cts_setup``, the tree's repair and the global route stage
with the flow files of fae9aa5, except that the tree stage balanced the
second level in two rounds where fae9aa5 has three. Every stage ran at
eight threads. Its grid is the one placement was made with, not the grid
of f27f8c1. Slack rests on the typical-only SRAM views, so it is an
estimate, and every figure below has placement or global-route
parasitics.

Synthesis and placement
=======================

Synthesis gave 129,893 cells (r17: 130,459) with 21,242 flops and 54 clock
gates. The frozen outline holds the placed cells and taps at 53.6% and,
after timing repair, 31,570 um2 at 56%, the utilization the outline was
derived from. ``check_floorplan`` and ``signoff run --early`` on the
placed database pass.

==========================================  ==================  ==================
Item (``func``, SS)                         r17 (trial core)    r18 (freeze core)
==========================================  ==================  ==================
Core                                        345.6 x 172.8 um    335.88 x 167.94 um
Utilization after repair                    53%                 56%
Placement's routing congestion (final)      1.053, 1.048        1.038, 1.042
Setup after repair                          -0.034 ns           -0.032 ns
TNS after repair                            -7.3 ns             -7.2 ns
==========================================  ==================  ==================

The congestion figures are the placer's final weighted routing congestion
for PD_AON and PD_SW.

Clock structure
===============

On r16t's routed block ``clk`` reached its registers in 569.2 ps with
92.3 ps of skew at SS. The tree builder treats the clock pins of clock
gates like macro pins and builds them a tree of their own, so the 52 unit
gates of PD_SW hung off one tree and their 10,300 registers off 52 more,
while the 7,700 ungated registers of PD_SW had a deeper tree of their
own; ``-balance_levels`` is obsolete in this version (CTS-0132). r17's
log shows the result at the tree stage: ``clk`` arrivals from 237.7 to
564.6 ps at SS before any balancing.

flow/cts.tcl now builds the structure itself. Every ``clk`` register
passes exactly two gate levels. The first level, beside the clock pin
behind one BUFx16f, holds the PD_SW gate, the bypass gate and a BUFx12f
in place of a gate ahead of the always-on registers. The second level
holds 526 gates (the 52 unit gates and 474 copies, each driving at most
24 registers by place) and 704 BUFx6f ahead of clusters of at most 24
ungated registers. The tree builder builds only the three first-level
nets. With its default clustering the PD_SW net had six or seven buffer
levels; with clusters of 24 within 60 um and clock wires estimated on M6
it has four. Trial runs on r17's placement showed both, and showed that
the tree builder dropped a first-level gate's clock pin when the three
first-level cells stood on one point, so they stand 4 um apart.

==========================================  ==================  ==================
``clk`` at SS, placement parasitics         r17 tree stage      r18 tree's repair
==========================================  ==================  ==================
Earliest register                           237.7 ps            330.9 ps
Latest register                             564.6 ps            389.2 ps
Mean                                        --                  357.7 ps
Always-on branch (port registers)           --                  351.3 to 380.5 ps
Delay chains on the levels                  --                  885 BUFx4
==========================================  ==================  ==================

The first level was balanced to the latest branch (PD_SW at 344 ps) in
two rounds, and the 1,230 second-level drivers, from 313.4 to 379.0 ps
before balancing, were brought towards the arrival that three in four
reach (351.3 ps). The late tail is gate copies: a copy's own delay is
about 15 ps more than a BUFx6f's and the chains cannot make a driver
earlier. The skew of 58.3 ps misses the aim of about 40 ps; the always-on
registers lie 6 ps before to 23 ps after the mean, against sign-off's
42.7 ps.

Setup and hold after the tree
=============================

A gate's copies share its enable, so the walker's enable drove 96 gate
pins (124 fF, 1.9 ns of slew) after the tree stage, and setup read
-0.777 ns. ``cts_setup`` now runs ``repair_design`` first, which took it
to -0.124 ns.

==========================================  ==================  ==================
Item (``func``, SS)                         r17                 r18
==========================================  ==================  ==================
Setup after ``cts_setup``                   -0.078 ns           -0.101 ns
TNS after ``cts_setup``                     -81.9 ns            -2.0 ns
Setup after the tree's repair               -0.143 ns           -0.101 ns
TNS after the tree's repair                 -100.8 ns           -11.4 ns
Hold after the tree's repair                +0.003 ns           +0.010 ns
Hold delay cells                            5,198               3,048
Area after the tree's repair                33,026 um2          32,395 um2
==========================================  ==================  ==================

The worst path after ``cts_setup`` is not a clock path. It runs from
``u_table_ctrl/clear_done`` at (218, 161) um, near the north edge, to a
buffer in the east column at (328, 73), down to the table clamps in the
band at (185, 19), west to the sequencer at (98, 6) and back east to
``u_egress/core_out_ready`` at (184, 4). Two buffers on it take 167 and
133 ps of wire. The sequencer's place in the band, not the tree, is the
cause.

Global route
============

The global route stage ran flow/global_route.tcl of fae9aa5 (clocks on M5
to M7) in 92 minutes. The route had no overflow, with 36.67% of the
resources used and 2,040,299 um of wire. With global-route parasitics
setup read -0.180 ns (TNS -145.3 ns) and hold -0.038 ns before the stage's
repairs. Slew repair inserted 558 buffers on 294 nets, setup repair
reached -0.086 ns with 2,250 endpoints left, hold repair added 641 delay
cells, and after the second legalization the stage ended with:

==========================================  ==================  ==================
End of the global route stage               r17                 r18
==========================================  ==================  ==================
Overflow                                    0                   0
Setup, ``func``, SS                         -0.113 ns           -0.137 ns
TNS                                         -125.7 ns           -59.9 ns
Hold                                        -0.007 ns           -0.025 ns (TNS -0.37 ns)
Area                                        --                  32,583 um2 (58%)
Antenna violations                          --                  0
==========================================  ==================  ==================

The worst path is r16t's again: ``u_beat_buffer/rd_count[0]``, clocked at
405.0 ps, through the delay cell ``hold11865`` (129.9 ps) and 16 gates to
``u_edit/stage2_word[2][3]``, clocked at 331.3 ps. With global-route
parasitics the launch cluster stands 74 ps after the capture cluster,
where the tree's placement parasitics put every register within 58 ps, and
hold repair still put a delay cell at a register output that starts a
path missing setup. The tree's second level and the hold repair are the
next changes; r18 has not been detail-routed. Of the tree stage's 3,045
delay cells after the tree's repair, 2,349 stand in PD_SW and 695 in
PD_AON (310.7 um2 in all).

Detailed route
==============

r18's global-route database was detail-routed with flow/detail_route.tcl
of 52c99b2 (six threads, jemalloc): pin access, guides and track
assignment as before, then the router's own pass table through
flow/route_passes.tcl, with the first three passes on workers of 14
gcells. The run started at 04:24; at 08:40 it was still routing, and this
record holds what its log gave by then.

=====  ==========  ============  ==============
Pass   Violations  Pass time     Peak so far
=====  ==========  ============  ==============
0      39,067      36 min        22.7 GB
1      9,004       45 min        23.0 GB
2      8,366       45 min        23.0 GB
3      554         20 min        31.9 GB
4      254         3 min         31.9 GB
10     147         1 min         31.9 GB
20     89          7 min         31.9 GB
30     58          3 min         31.9 GB
=====  ==========  ============  ==============

* The wider first passes held the peak to 23.0 GB, against r16t's 46.2 GB
  at ten threads with 7-gcell workers. Pass 3, the router's first pass in
  its design-rule mode, runs on 7-gcell workers again and raised the peak
  to 31.9 GB: still under 40 GB, but its workers carry the same retention
  as r16t's first passes. Wider workers up to the fourth pass are the next
  change to try.
* The last violations do not clear as r16t's did (none after 12 passes).
  From pass 20 on they lie between x = 200 and 220 um and y = 40 and
  70 um, 70% of them on M6: the pin edge of the beat buffer's SRAM
  ``g_macro[2]`` (mirrored, right edge at 214.15 um), whose pins face those
  of ``g_macro[3]`` (237.92 um) across one channel of 23.8 um. The
  router's own table grows its workers where it finds congestion, and
  route_passes.tcl does not; whether that or the channel holds them is not
  established.
