.. ---------------------------------------------------------------------------
.. r16_slew_estimate.rst    Global-route slew estimate against extraction
.. ---------------------------------------------------------------------------

==================================================
r16t  Why the global-route estimate reads slew low
==================================================

r16t had 96 pins over the 320 ps slew limit at SS with global-route
parasitics and 1,018 after sign-off's extraction, 732 of them within 30 ps
of the limit. This record compares the two on the same nets and gives the
cause and the correction now in ``read_constraints`` (flow/setup.tcl).

What was run
============

All runs used ``openroad -no_init -exit`` at two threads; the largest
process held 3.0 GB.

* Estimate: r16t's ``10_global_route.odb``, ``read_constraints`` (the
  platform's setRC.tcl, ``set_wire_rc -clock -layer M6``),
  ``estimate_parasitics -global_routing``, func mode, slew per pin and
  ``report_wire_length -global_route``.
* Extraction: r16t's ``final.odb`` with sign-off's own SS extraction
  (``parasitics/SS.spef`` of its r16t run), the same reports and
  ``report_wire_length -detailed_route``. A new extraction of
  ``11_detail_route.odb`` with the flow's rules gave every sample net the
  same resistance and capacitance.
* The three databases hold the same 149,506 signal nets with the same
  pins and masters (r16t's eco stage ran with ``ECO_ITERATIONS 0``).
* Sample: 300 nets drawn at random, 50 from each band of guide length
  (under 5 um to over 100 um), and every one of the 279 nets with a pin
  over 320 ps after extraction.

These runs reproduce the 1,018 pins of sign-off and the 96 of the global
route stage.

Figures
=======

Extracted over estimated, 10th percentile / median / 90th percentile:

.. list-table::
   :header-rows: 1

   * - Figure
     - 300 nets by length
     - 279 nets over the limit
   * - Median guide length
     - 20.2 um
     - 111.7 um
   * - Routed over guide length
     - 0.58 / 0.90 / 0.98
     - 0.89 / 0.95 / 0.98
   * - Wire capacitance
     - 0.55 / 0.98 / 1.23
     - 1.14 / 1.29 / 1.44
   * - Net resistance
     - 0.68 / 0.90 / 1.04
     - 0.93 / 0.98 / 1.08
   * - Coupling share of extracted capacitance
     - 0.33 / 0.57 / 0.70
     - 0.63 / 0.72 / 0.80
   * - Driver output slew
     - 0.91 / 1.00 / 1.15
     - 1.13 / 1.26 / 1.44
   * - Driver input slew
     - 0.90 / 0.99 / 1.16
     - 0.89 / 0.98 / 1.29

The nets over the limit run 52% of their length on M6. Per layer, over
nets of 30 um or more that run 80% on one layer (fF/um):

.. list-table::
   :header-rows: 1

   * - Layer
     - setRC.tcl
     - Rules, alone
     - Rules, minimum spacing
     - Extracted median
     - Extracted 75th pct.
     - Extracted 90th pct.
   * - M4
     - 0.189
     - 0.158
     - 0.263
     - 0.204
     - 0.216
     - 0.225
   * - M5
     - 0.172
     - 0.152
     - 0.263
     - 0.209
     - 0.229
     - 0.239
   * - M6
     - 0.176
     - 0.143
     - 0.252
     - 0.221
     - 0.245
     - 0.256
   * - M7
     - 0.147
     - 0.152
     - 0.266
     - 0.200
     - 0.227
     - 0.243

Cause
=====

Capacitance per um. The platform's figures for M4 to M7 match a wire with
a free track on each side, and the long nets that reach the limit run
beside neighbours at minimum spacing in the densest channels. Length
(0.95) and resistance (0.98) match: the router places 1.4 to 1.6 times the
guides' vias, and the rules' lower wire resistance on M2 to M4 offsets
them. The driver's output slew follows the capacitance ratio (correlation
0.97, slope 0.96), and its input slew does not move (0.98).

Correction
==========

M4 to M7 take the 75th percentile of the extracted capacitance per routed
um, M3 its least-squares fit (0.161 fF/um); resistance, vias and the
clock's placement estimate stay as they were. Slew at load pins near the
limit, extracted over estimated:

.. list-table::
   :header-rows: 1

   * - Setting
     - Ratio near the limit
     - Over 320 ps
     - Over 290 ps
     - Extracted violators flagged at 320 / 290 / 272 ps
   * - Platform (before)
     - 1.02 / 1.16 / 1.30
     - 96
     - 342
     - 62 / 222 / 492
   * - Median capacitance
     - 0.93 / 1.05 / 1.16
     - 421
     - 1,677
     - 318 / 817 / 942
   * - 75th percentile (adopted)
     - 0.83 / 0.97 / 1.06
     - 1,682
     - 3,185
     - 782 / 956 / 990
   * - Extraction
     - 1
     - 1,018
     - 2,325
     - 1,018

The adopted values over-count pins over the limit for the average net, on
the side that leaves fewer misses for sign-off. The 28 extracted
violators that they do not flag at 272 ps are all loads of one tie-low net
in u_walker (120 loads over 135 um, about 10 kohm of wire), which holds 44
of the 1,018; flow/repair.tcl now gives each load its own tie cell.

Not done
========

* No repair was run with the new values: the cells that they add at global
  route and the sign-off count that follows are not known. r19 is the first
  run with them.
* The clock nets' extracted capacitance is 0.78 of the corrected estimate
  at global route (2,994 clock nets), so the clock reads about 29% high
  there; its effect on latency and skew was not measured.
* The placement estimate (``set_wire_rc -signal``) has the same cause and
  was not measured, nor were the TT and FF corners.
* The values rest on one block, r16t.
* OpenROAD's timer, reading sign-off's SPEF, left 3,648 drivers without
  parasitics; every one that it named was a tree buffer whose flat name
  holds slashes (``clkbuf_leaf_54_u_core/u_edit/slot_clk``). The tree stage
  now renames such cells and nets. The probe read sign-off's own timing
  session of r16t as reading its SPEF the same way; this was not followed
  up.
