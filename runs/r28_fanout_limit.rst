.. ---------------------------------------------------------------------------
.. r28_fanout_limit.rst    Layouts of the repaired RTL: r28, r29 and the fanout limit
.. ---------------------------------------------------------------------------

==========================================================
r28, r29  Layouts of the repaired RTL and the fanout limit
==========================================================

Runs r28 to r31 are the first layouts of the RTL after the repairs F3 to F6
(runs/b01_rtl_repairs.rst), each in a worktree of its own, with the beat
buffer channel widened from 23.76 to 28.08 um (33250ab).

==========  ===========================  ======================================
Run         Commit                       What it is
==========  ===========================  ======================================
r28         33250ab                      RTL of aff441f, synthesis to timing
                                         repair; tree stage stopped when the
                                         RTL changed again
r28f        33250ab, repair with limit   r28's placement repaired again with a
                                         fanout limit of 24, three threads
r29         99cd3b3 (RTL of 5b8ba58)     two-beat first chunk; synthesis to
                                         timing repair with the limit; tree
                                         stage stopped for r30
r29t        640269f (RTL of 5b8ba58)     r29's scan database placed again with
                                         timing-driven global placement, three
                                         threads
r30         640269f                      r29t's repaired database through the
                                         tree stage and global route, six
                                         threads
r31         fedb604                      RTL of fedb604 from synthesis to
                                         timing repair, eight threads
==========  ===========================  ======================================

Chains of load buffers
======================

r28's timing repair ended at -247.6 ps (TNS -690.0 ns), against -106.7 ps
for r27 on the RTL of 2cf3c01. Its worst paths ran through long chains of
buffers in series. The egress register's load enable (``main_from_core``,
from ``u_edit/out_valid`` through the isolation clamp and one AND5) drives
about 700 select gates along the always-on band, 270 um long, and reached
them through 25 BUFx16f in series, one every 10 um or so, each driving about
20 loads and the next: 800 ps of the path's 1,052 ps::

  u_core/u_edit/out_valid$_SDFF_PN0_/QN           83.3 ps
  u_egress/_05811_/Y (AND5x2)                    229.1 ps
  u_egress/load_slew5898 ... wire5871 (25 bufs)  950.2 ps
  u_egress/m_axis_tdata[441]$_DFF_P_/D          1052.2 ps   slack -247.6 ps

The electrical repair splits a net's loads along its Steiner tree whenever
the load on a driver passes the slew or capacitance limit, and with no
fanout limit in the constraints it never builds a tree. The setup repair
that follows does not rebuild such chains. The misses were spread over the
units: inside the edit unit 2,247 endpoints, the beat buffer 543, the action
unit 395 and the egress 401, from the edit unit into the egress 415,
``s_axis_tvalid`` into the ingress 396 and the reset into the bypass unit
374, of 6,040 in all (STA of r28's repaired database, placement parasitics;
only the worst paths were read).

Fix
===

The placement repair sets a fanout limit of 24 before the electrical repair
(99cd3b3), which then found 1,546 nets over the limit in r28f (1,516 in
r29) and built trees for them. The constraint is the flow's own; sign-off's constraints are unchanged.

=================================  ================  ================  ================
Placement repair, SS, ideal        r28               r28f              r29
clocks, placement parasitics       (no limit)        (limit 24)        (limit 24)
=================================  ================  ================  ================
buffers of the electrical repair   15,904            18,446            19,338
before setup repair (ps)           -1,038.2          -841.8            -848.7
after setup repair (ps)            -247.6            -151.6            -88.9
TNS (ns)                           -690.0            -401.0            -195.2
endpoints that miss                6,423             5,750             5,552
design area (um2)                  34,036            34,351            35,063
time (s, threads)                  2,666 (8)         2,824 (3)         2,721 (8)
=================================  ================  ================  ================

With the limit r28f's worst paths no longer show chains, but still long
wires with a tree behind them: the egress ready (``core_out_ready``, in the
band) reaches the edit unit through two wire buffers of 65 ps each, and its
fanout tree and a second one for the derived enable take most of a 947 ps
path to ``u_edit/last_keep``.

r29
===

r29 places the RTL of 5b8ba58, whose edit unit takes a first chunk of two
whole beats. Synthesis gave 130,924 instances at 51.9% effective
utilization (r28: 129,113, 51.0%), and 22,899 scan flops (r28: 21,903).
check_floorplan passes on its placement. Its timing repair ended at -88.9
ps (TNS -195.2 ns); the worst paths are the edit unit's accumulator
position (``base_q`` to ``accumulator``, -88.9 ps), the action unit's
descriptor into the edit unit's shift register (-88.7 ps) and the walker
(-87.8 ps).

The picture runs/figures/r29_units_placed.png (``make unit-picture``) shows
r29's placement with the edit unit in blue, the action unit in green, the
beat buffer's logic in purple, the egress in orange and the ingress in red.
The edit unit spreads over 220 um, from the north rule macros' east side to
the east fence, around both beat buffer pairs; the beat buffer's logic lies
in the channels between its macros and along the south macros' north edge
to the west.

Timing-driven placement (r29t)
==============================

r29t placed r29's scan database again with timing-driven global placement,
the fanout limit set before it (640269f), at three threads. The placer ran
the electrical repair twice inside placement and kept its buffers (9,121 and
8,473 buffers, 1,513 nets over the fanout limit in the first), so the
placement repair that followed found only 39 slew and 6 fanout violations.
Placement took 1,963 s and its repair 2,375 s at three threads.

=================================  ================  ================
Placement repair, SS, ideal        r29               r29t
clocks, placement parasitics       (not timing       (timing driven)
                                   driven)
=================================  ================  ================
after setup repair (ps)            -88.9             -51.4
TNS (ns)                           -195.2            -50.2
endpoints that miss                5,552             2,875
design area (um2)                  35,063            34,553
=================================  ================  ================

The worst paths are again the edit unit's accumulator position (``base_q``
to ``accumulator``, -51.4 ps) and the steer stage's late pass into the
ingress (-49.8 ps). Placement is timing driven in the flow from 640269f on.

r30 and r31
===========

Run r30 takes r29t's repaired database through the tree stage and global
route at six threads (checkout of 640269f). The tree stage took 1,621 s; the
second level was balanced to 393.6 ps (r29: 459.0 ps), and the tree's setup
repair (``cts_setup``) ended at -70.9 ps (TNS -75.0 ns, 3,088 endpoints),
from -267.1 ps. Its hold repair and global route were still running when
this record was written.

Run r31 builds the RTL of fedb604 (the edit unit's spare beat register) from
synthesis with the flow of fedb604 (timing-driven placement, the fanout
limit), at eight threads: 134,440 instances after synthesis. Placement took
1,828 s (r29, not timing driven: 1,241 s), and check_floorplan and the early
sign-off run (``signoff run --early``, 4 items passed: placement,
constrained, exceptions, sdc) pass on it. Its timing repair (2,334 s) ended
at -16.1 ps (TNS -0.9 ns, 580 endpoints), design area 35,113 um2 (62%). The
worst paths run from the beat buffer's ``head_hold`` and the action unit's
descriptor into the edit unit's ``stage2_word``.

Not run
=======

The tree stage of r31, the hold repair and global route of r30 (stopped
with the session), detailed routing, the eco stage, sign-off and the
gate-level simulations of r28 to r31. Whether the wider beat buffer channel clears the detailed
router's last violations at ``g_macro[2]``'s pin edge is not yet known.
