.. ---------------------------------------------------------------------------
.. r16_hold_recovery.rst    r16t finished and signed off, and the band's ground
.. ---------------------------------------------------------------------------

=================================================
r16t  Hold recovery, routed and signed off
=================================================

Run r16t took r15's clock tree (the frozen RTL of ba0784a) through the tree
repair and global route of 6cf124d, whose hold recovery (flow/hold_recovery.tcl)
takes delay cells off paths that miss setup where hold allows. Its detailed
route ended with no violation after 12 passes (108 minutes at ten threads,
47.3 GB peak, 1,749,325 um of wire). The routed block then went through
the ``eco`` stage unchanged (``ECO_ITERATIONS=0``), the finish stage and the
GDS with the flow files of febb7b9. The full sign-off run, the gate-level
simulations and the project's checks ran on its final database from a
checkout of 3af2dff. Slack, power and drop rest on
the typical-only SRAM views, so they are estimates.

Sign-off run
============

``signoff run signoff/grw.toml -D build=build/r16t -j 5 --record`` took
2.3 hours. The verdict is SIGNOFF FAIL: 23 groups pass, record fails, and
rtl, ir, slack, clocks and electrical are open. Record wrote 21 figures to
runs/signoff.csv and failed only on its pending row, which had waited for a
full run with ``--record`` and now had nothing under it; the row is removed.
Routing passes, with r15's stale row gone. The following table compares
r16t with r15 (sign-off's figures, SS for setup and slew unless named).

==========================================  ==================  ==================
Item                                        r15 (889b95d)       r16t (3af2dff)
==========================================  ==================  ==================
Setup, ``func`` and ``bypass``, SS          -0.188 ns           -0.150 ns
Endpoints that miss, ``func``               3,298               2,496
TNS, ``func``                               -105.3 ns           -75.5 ns
Setup, ``shift``, SS                        +0.045 ns           +0.067 ns
Setup at TT, ``func``                       met                 +0.053 ns
Hold at FF, ``func`` and ``shift``          -0.003 ns (3)       -0.004 ns (9)
Port output setup                           -15 ps              -0.4 ps
Port skew at SS                             51.6 ps (242)       48.9 ps (313)
Clock slew at TT                            64.2 ps, fails      passes
Pins over the slew limit, SS / TT / FF      956 / 72 / 70       1,018 / 68 / 83
VSS drop at the workload                    3.74%               3.74%
Power at the workload, TT                   103.19 mW           103.20 mW
Wire length                                 1,746,937 um        1,749,330 um
==========================================  ==================  ==================

The worst setup path runs from ``u_beat_buffer/rd_count[6]`` on the
register tree (clock at 508 ps) through one delay cell (``hold12949``, 126
ps) and 17 gates (16 of them in ``u_edit``) to ``stage2_word[0][23]`` on the gated stage
clock (441 ps); its last gate, an AOI21x1, drives 19.6 fF at 224 ps of slew.
The hold misses are on ingress ports (``s_axis_tkeep[47]`` to
``u_ingress/skid_q[134]``). Both routed blocks went through the ``eco``
stage unchanged, so neither had a repair with extracted parasitics; the
slew count follows from that.

Excerpts
--------

Global route, final congestion (flow log of the global route stage, 6cf124d)::

  Layer     Resource    Demand   Usage (%)   Max H / Max V / Total Overflow
  M2          841794    452519      53.76%   0 / 0 / 0
  M3         1323889    690649      52.17%   0 / 0 / 0
  M4         1337796    632839      47.30%   0 / 0 / 0
  M5         1911198    577594      30.22%   0 / 0 / 0
  M6         1680936    523804      31.16%   0 / 0 / 0
  M7         1686975    131509       7.80%   0 / 0 / 0
  Total      8782588   3008914      34.26%   0 / 0 / 0

Worst setup path, ``func`` at SS (sign-off's timing report, shortened)::

  0.5080 ^ u_core/u_beat_buffer/rd_count[6]$_SDFFE_PN0P_/CLK (SDFHx1)
  0.5676 v u_core/u_beat_buffer/rd_count[6]$_SDFFE_PN0P_/QN
  0.6940 v hold12949/Y (HB4xp67)
  0.7300 ^ u_core/u_beat_buffer/_13412_/Y (INVx2)
           ... 15 gates of u_edit ...
  1.3638 ^ u_core/u_edit/_50094_/Y (AOI21x1)   19.6 fF, slew 0.2138
  1.3904 ^ u_core/u_edit/stage2_word[0][23]$_DFF_P_/D
  1.2939   capture clock at the register (0.4406 after the edge)
  1.2407   data required time
  -0.1497  slack (VIOLATED)

The project's checks (``make checks``, ``make check-sims``) on r16t's final
database: SLVT 22.5% of instances; PD_AON 54.8% and PD_SW 58.5% used;
``clk`` 569.2 ps insertion and 92.3 ps skew at SS, ``apb_pclk`` 206.0 ps
and 24.7 ps; drop at 1.25 times peak VDD 2.64%, VDD_SW 3.17% and VSS 4.20%
(both fail), VDD in ``bypass`` 2.67%; scan shift through 32 of 32 chains,
reset (885 checks) and the four-state power simulation (13,003 checks, none
unknown) pass.

Slew after extraction
=====================

Sign-off counts 1,018 pins over the 320 ps slew limit at SS on r16t. Read
again on r16t's saved global-route database with global-route parasitics,
96 pins are over. Of sign-off's 1,018, 732 lie within 30 ps of the limit,
253 more within 80 ps and 33 beyond; 685 are in ``u_core`` (400 in ``u_edit``), 197 in
``u_egress`` and 82 in ``u_apb``. Three sampled pins in the band
(``u_apb/_4114_/A1``, ``u_apb/_3932_/A3``, ``u_egress/_09682_/B2``) read
290, 301 and 297 ps with global-route parasitics and 464, 456 and 437 ps
with extracted ones. flow/global_route.tcl now repairs slew to 15% under
the limit; run r17 is the first to use it.

Ground in the always-on band
============================

Sign-off's VSS drop on r15 (3.74% at the workload, at ``clkload54``, 16.6
um by 18.9 um) and check-ir's (4.19% at 1.25 times peak, 29.3 mV at
``wire4604``, 31.8 um by 19.4 um) both lie in the top rows of the always-on
band. Three grids were drawn from r15's pins database with flow/pdn.tcl
changed, and their supply shapes and pins put into r15's routed block in
place of its own, so that check-ir could judge them with r15's cells and
power. The same put-in of r15's own grid reads as r15 does (VDD 2.64%,
VDD_SW 3.20%, VSS 4.19%), so the method adds no error of its own. The
scripts are probes and are not in the repository.

==========================================  ======  ======  ======  =======
Grid (drop at 1.25 times peak, %)           VDD     VDD_SW  VSS     Bypass
==========================================  ======  ======  ======  =======
r15 as drawn                                2.64    3.20    4.19    2.68
Band M9 straps VDD and VSS 0.98 um wide     3.03    3.20    3.91    3.03
Band M9 moved 2.16 um, VSS joined on M9     4.75    3.20    4.01    4.76
Band top VSS strap on M8 (3af2dff)          2.64    3.20    3.88    2.68
Band top strap, PD_SW VSS M9 at 16.0 um     2.64    3.20    3.57    2.68
==========================================  ======  ======  ======  =======

In the first two the west column's VDD feed strap could not be drawn, so
their VDD figures overstate the change. The widths on M9 are not the cause:
with twice the VSS metal the drop falls 0.3 points. The cause is on M8. The
always-on grid's M8 lines lie 8.64 um apart, and the band's topmost VSS line
crosses the PD_SW fence, so pdngen leaves it out. The rows between the last
VSS strap (12.96 um) and the fence (21.6 um) drew their ground through thin
M5 straps, and the band's worst 5 um row carried 22 to 29 mV against about
13 mV in the rows above and below it. flow/pdn.tcl (3af2dff) now draws one
more VSS strap, 0.98 um wide, the length of the band with its top edge 0.62
um under the fence; a 1.6 um strap would need a 2.0 um gap to the VDD strap
below it, which pdngen asks for, and is left out. With it the band's worst
row reads 10 to 23 mV and the block 3.88%. The worst point moves to the
west column (``u_ingress/_4841_``, 12.2 um by 24.8 um, 27.2 mV), where the
nearest VSS bumps stand 40 um away at (60, 20) and (20, 60) and the (20, 60)
bump feeds one strap, while the VDD bump at (20, 20) stands beside it. The
new strap has not yet been through a placement or a route.

Two more causes lie in the west column, found from the same probes. The
(20, 60) bump's pad covers one VSS strap on M9, PD_SW's at 21.6 um; the
column's own VSS straps on M9 (6.5 um and 10.8 um, 0.48 um wide) lie west of
it. One more PD_SW VSS strap on M9, 1.6 um wide at 16.0 um, the length of
PD_SW, gives that bump a second strap and takes check-ir's VSS figure to
3.57%; it is a probe and not in flow/pdn.tcl. Above the band the column
also has M5 straps only at 2.4 um and 7.8 um: pdngen drops the third pair
(13.2 um) there, so the column's cells east of 8 um reach their M5 strap
along the rails. In 4 um bins the column reads 15 to 25 mV at 20 to 48 um
up, against about 10 mV just east of its edge. The worst point stays at
``u_ingress/_4841_`` (12.2 um by 24.8 um, 25.0 mV).
