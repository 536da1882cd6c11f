.. ---------------------------------------------------------------------------
.. r24_structure.rst    r21's misses by cause, and run r24
.. ---------------------------------------------------------------------------

==========================================================
r21 and r24  Setup misses by structure, and clock pin slew
==========================================================

r21 ended its global route stage at -0.181 ns (TNS -195.0 ns) with global
route parasitics (runs/r21_switched_feeds.rst). Its saved database was timed
again at SS with placement parasitics and propagated clocks
(runs/scripts/r21_setup_ends.tcl), and the misses were sorted by start and
end. This record gives the causes found, the fixes, and run r24, which takes
them from synthesis.

Misses by cause
===============

Of 2,658 endpoints that missed setup (worst -96.8 ps), the groups were as
follows.

==============================================  =========  ==========
Start to end                                    Endpoints  Worst (ps)
==============================================  =========  ==========
``m_axis_tready`` to the egress skid entry      704        -86.9
``m_axis_tready`` to the egress register        683        -63.7
``u_table_ctrl/rule_wr`` to ``u_ingress``       608        -50.5
``u_edit`` to ``u_edit``                        341        -36.0
``u_action`` to ``u_edit``                      122        -96.8
``u_lane`` to ``u_action``                      94         -38.3
``s_axis_tvalid`` to the ingress skid entry     23         -43.7
others                                          83         --
==============================================  =========  ==========

The egress ready selected both egress entries, so one port drove 1,416
register selects spread from x = 97 to 336 um, through 13 cells
(493 ps from the pin). ``rule_wr`` crossed the core to every lane's rule
macros and on through the steer hold, the parser, the clamps and the
ingress enables, with 141.5 ps in two wire buffers.

The worst path, ``u_action`` ``desc[242]`` to ``u_edit``
``template_offset[40]``, passed a 153 ps delay cell (``hold14504``) that the
global route stage's hold repair had put at the start point's net for a
short path to another of its three loads. ``u_action`` ``next_q[1]`` to
``desc[569]`` (-46.5 ps) ended in a 175 ps delay cell.

The clock tree's leaf buffers drove up to 25 second-level drivers. At TT
with placement parasitics (the sign-off limit on clock pin slew is 60 ps at
typical), 618 clock pins read over 60 ps on r21's ``8_cts``: 573 register
pins and 43 gate pins, up to 181.4 ps at ``u_beat_buffer``'s capture gate
copies, which the balance had made ICGx8DC (5.7 fF of clock input) after
the tree builder had sized their leaf buffer.

Fixes
=====

* RTL after freeze (F1 of the design review, branch ``setup-structure``):
  the egress skid entry loads every beat accepted while the egress register
  is full, so the ready selects the egress register alone, and the steer
  hold takes a flop of its own in place of ``rule_wr`` OR ``rule_rd``.
* Hold repair (flow/hold_recovery.tcl, ``bypass_hold_cell_loads``): the
  loads of a delay cell whose paths miss setup, and whose hold slack less
  the cell's delay still leaves the 10 ps margin, move to the cell's input
  net. On r21's global-route database the worst endpoint went from -96.8 to
  -60.0 ps and the worst slack to -88.3 ps, hold unchanged at +0.7 ps.
* Clock pin slew (flow/cts.tcl, ``split_slow_drivers``): after the tree,
  every leaf buffer and second-level driver whose slowest clock pin reads
  over 60 ps at SS has its loads split by location among copies of itself,
  before the levels are balanced, and the leaf buffers again after the late
  gates are made ICGx8DC.

Run r24
=======

r24 took the RTL of the first part of F1 (skid entry and steer hold,
6c5ca44) from synthesis with six threads, in the freeze outline, and its
tree stage took the clock pin split of a2a6302. It was stopped after the tree
stage, when its placement repair showed the two causes below, and its
figures are those of its flow logs and of probes of its saved databases.

==================================================  ===========  ===========
After placement repair, SS, ideal clocks            r21          r24
==================================================  ===========  ===========
Synthesized cells                                   129,893      131,539
Worst setup slack (ps)                              -51.2        -94.2
TNS (ns)                                            -37.2        -169.9
From ``rule_wr``, endpoints                         522          0
From ``m_axis_tready``, endpoints                   633 (-40.9)  708 (-94.2)
In the skid entry                                   286          0
``u_edit`` to ``u_edit``                            596 (-51.2)  1,591 (-92.0)
``u_action`` to ``u_action``                        222 (-49.7)  585 (-93.8)
Design area (um2)                                   31,989       32,192
==================================================  ===========  ===========

The steer hold's flop and the skid entry's load took their paths off the
list. The egress register's bits still missed from the ready, now through
OR2, AND3x4 and AO32 cells behind the port's buffer tree, with 168 ps in one
wire; the second part of F1 makes the ready the last select of each bit.

``u_action`` ``next_q[1]`` reached ``desc_opt_carry[13]`` through ten BUFx2
in series, each driving nine loads and the next (580 ps of the path's
837 ps), and ``u_edit`` ``base_q[4]`` through an INVx1 and a BUFx2 of ten
loads. The chains are ABC's buffering of nets of more than ten loads, and
the repair left them (r21 had the same kind on the same net, -46.5 ps).
r24's netlist held 13,856 synthesis buffers; the flow now removes them at
the floorplan (d68d64e), so the repair stage buffers each net for its
placed loads. The rest of the difference between r21 and r24 was not
traced; placement is not timing driven, and r24's netlist is a synthesis of
its own.

Clock pins after the tree stage, TT, placement parasitics:

========================================  =============  =============  ========
Item                                      r21            r24            r21 probe
========================================  =============  =============  ========
Pins over 60 ps (register, gate, macro)   573, 43, 2     10, 0, 1       1, 0, 1
Worst clock pin slew (ps)                 181.4          86.0           77.6
Registers at SS (ps)                      357.9 - 414.4  358.5 - 414.2  354.3 - 406.3
Mean register arrival (ps)                378.2          381.6          381.0
========================================  =============  =============  ========

The probe is r21's ``7_repair`` through the tree stage of a2a6302 at two
threads. One round of the split at 60 ps left 11 pins over the limit in
r24, so the split now runs in rounds at 55 ps, and a macro whose clock pin
is slow gets a copy of its driver at the pin (6f0f9cb). The second call of
the first version made copies of names already taken and stopped the
stage; copy names now count across calls.

Run r25
=======

r25 took the whole of F1 (a539369: the late select of the egress register
as well) from synthesis, with the synthesis buffers removed at the
floorplan and the tree stage of 6f0f9cb, at six threads. Its global route
stage stopped in its setup repair, which began at -0.245 ns with 6,835
endpoints missing, with GRT-0229 (vertical edge usage 65,535 against a
limit of 3,400 at gcell (371, 42), in the band), a counter that overflowed
in the incremental route. Run r26 takes r25's ``7_repair`` through the tree
stage of main (without the clock pin split) and on, and was running at this
writing.

==================================================  ===========  ===========
After placement repair, SS, ideal clocks            r24          r25
==================================================  ===========  ===========
Synthesized cells                                   131,539      132,275
Synthesis buffers removed at the floorplan          --           13,873
Buffers inserted by repair_design                   --           14,360
Worst setup slack (ps)                              -94.2        -106.7
TNS (ns)                                            -169.9       -189.9
Endpoints that miss                                 3,911        3,740
From ``m_axis_tready``, endpoints                   708 (-94.2)  86 (-106.7)
``u_edit`` to ``u_edit``                            1,591        1,785 (-102.0)
``u_beat_buffer`` to ``u_beat_buffer``              --           526 (-95.5)
``sync_rst_n`` to ``u_bypass``                      --           259 (-100.1)
Design area (um2)                                   32,192       32,618
==================================================  ===========  ===========

The late select took the ready's misses from 708 to 86 endpoints. Without
the synthesis buffers, repair_design built new trees for 4,374 nets, and the
reset of the bypass and the beat buffer's own paths came out slow, so the
block as a whole repaired no better than r24.

Clock pins and register arrivals after the tree stage, TT pins and SS
arrivals, placement parasitics:

========================================  =============  =============
Item                                      r21 probe      r25
========================================  =============  =============
Pins over 60 ps                           0              0
Worst clock pin slew (ps)                 48.4           46.6
Registers at SS (ps)                      371.2 - 418.5  384.1 - 430.2
Mean register arrival (ps)                396.6          410.2
========================================  =============  =============

The copies load the tree's upper levels, so the second-level target rose
from about 380 ps (r21) to 409.2 ps in r25, and the registers' mean
arrival by about 30 ps.

r21's detailed route
====================

r21's global-route database (0b3d4c2) was routed with the router passes of
086503b at eight threads (snapshot of deffab3), from 17:00. The first three
passes, on 14-gcell workers, left 42,445, 10,789 and 9,845 violations and
took about 85 minutes with pin access; the fourth left 632. From the 21st
pass on, between 27 and 151 violations stayed, all at x = 210 to 220 um and
y = 50 to 70 um on M4 to M6, at the pin edge of the beat buffer's
``g_macro[2]``, where r18's route had also stuck. The route was stopped by
hand at its 45th pass (45 violations, 3 h 52 min), so no database was saved
and the eco stage was not run. The largest memory the router reported was
23.1 GB.

Gate-level simulations
======================

The simulations of ``make check-sims`` were run on r25's databases, the
first netlists of the changed RTL.

==========================================  ==================================
Netlist                                     Result
==========================================  ==================================
r25 ``7_repair`` (F1, synthesis buffers     power: passes, 13,003 checks, none
removed, placement repair)                  unknown, 2 power-downs, 3 power-ups
r25 ``8_cts``                               reset: passes (885 checks); scan
                                            shift: 32 of 32 chains; power:
                                            fails, output packet 0 beat 0
                                            differs from the model in bytes
                                            2 onward (2,452 checks, none
                                            unknown)
r25 ``8_cts``, 1 ps on every flop output    power: fails the same way
r25 ``7_repair``, tree stage without the     power: passes, 13,003 checks
clock pin split (probe)
r25 ``7_repair``, tree stage without the     power: fails the same way
scan reorder (probe)
r21 ``8_cts`` (tree of 0b3d4c2)             power: passes, 13,003 checks
r21 ``7_repair`` through the tree stage     power: passes, 13,003 checks
of 6f0f9cb (probe)
==========================================  ==================================

So the RTL change and the removal of synthesis buffers simulate correctly
before the tree, and the tree stage of 6f0f9cb does on r21's placement, but
r25's tree stage changed its function. The run with flop delays was taken
to rule out a delta-cycle race, but the kit's models run at 10 ps precision,
so 1 ps rounded to nothing; run r27 found the race (r27_clock_split). Two probes of r25's ``7_repair`` through the tree
stage of main then split the cause: without the clock pin split the power
simulation passes (13,003 checks, none unknown), and with the split but
without the scan reorder it fails the same way. The split is therefore taken
out of the flow again until the fault in it is found; r25's later stages
carry the fault, so its figures after the tree stage are for timing only.

Not yet run or judged
=====================

the cause of GRT-0229 in r25's global route; r26 after its tree stage; a fix of the congested pin edge of ``g_macro[2]``; the gate-level simulations of the changed RTL; the cause of the
difference in placement repair between r21 and r24.
