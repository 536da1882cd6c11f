.. ---------------------------------------------------------------------------
.. r27_clock_split.rst    The clock pin split and r25's power simulation
.. ---------------------------------------------------------------------------

=====================================================
r27  The clock pin split and r25's power simulation
=====================================================

Run r27 built the design of 2cf3c01 from synthesis through the tree stage at
four threads, with the clock pin split of a2a6302 and 6f0f9cb put back. It
repeated r25: placement repair gave -106.7 ps (TNS -189.9 ns) at SS with
ideal clocks, the second-level balance target was 409.2 ps, and the power
simulation of its tree stage failed as r25's did (output packet 0 beat 0, 14
bits low from byte 2). Synthesis took 360 s, placement 1,163 s, repair 2,937
s and the tree stage 1,299 s, at a peak of 3.4 GB.

Cause
=====

The split changes no register's gating. ``make check-gating`` traces every
flop, latch and macro clock pin back through buffers, inverters and gates to
its port and records each gate's enable and test enable sources. All 21,254
pins (51 gate chains) match between 7_repair and 8_cts, with and without the
split, and a database with one register moved to a gate of another enable
(tests/cases/check_gating/moved_register.tcl) fails it.

The failure was a race of the zero-delay cell models. Copies of
``u_beat_buffer`` ``u_pair_low_gate`` stood behind six delay buffers, 12
cells from the clock port, while their enable came from ``write_pointer[0]``
and ``write_q``, clocked through 7 cells. Icarus orders a clock edge and the
data it launches by the count of cells on their paths, so at 1735.428 ns the
enable rose before the copy's clock edge and the gate fired a cycle early::

  u_icg_copy245_split214  enable 0 -> 1 at 1735.428 ns, clock edge after it
  pair_low registers behind the copies keep stale bits: packet 0 beat 0

Static timing gives that enable 330.4 ps of hold slack at FF, and none of the
780 gate enables misses hold. The split raised the balance target (409.2
against 365.7 ps), so the delay chains grew (2,920 buffers against 1,697),
which made the race show. The earlier probe with 1 ps on every flop output
changed nothing, because the kit's model files run at 10 ps precision.

Fix
===

The gate-level simulations now read a copy of the kit's sequential models in
which flop and latch outputs switch 10 ps after their clock (759ced5). The
bad input ``open_clamp`` still fails the power simulation (82 checks
unknown). The split is back in the tree stage (a27c9cc). It showed one real
fault: a copy that drives SRAMs alone got no delay chain, because the balance
measured registers only, so the beat buffer's ``g_macro[2]`` was clocked 123
ps ahead of the first register. Such a copy now takes its SRAMs' arrival
(83341a5).

==============================================  ==============  ==============  ================
After the tree stage (SS arrivals, TT slew)     no split        split           split, fix (rC)
==============================================  ==============  ==============  ================
clock pins over 60 ps (register, gate, macro)   541, 58, 3      0, 0, 0         0, 0, 0
worst clock pin slew                            98.4 ps         46.6 ps         46.6 ps
registers, mean                                 377.2 to 430.0  411.7 to 461.0  411.7 to 461.0
                                                (397.7) ps      (440.9) ps      (440.9) ps
macros                                          389.4 to 425.8  288.4 to 424.8  424.8 to 454.4
delay buffers                                   1,697           2,920           2,943
power simulation, zero-delay models             pass            fail            not run
reset, power, scan, 10 ps models                pass            pass            pass
==============================================  ==============  ==============  ================

With the 10 ps models rC passes the reset (885 checks), power (13,003 checks,
none unknown, 2 power-downs, 3 power-ups) and scan shift (32 of 32 chains)
simulations.

Not run
=======

The tree repair, global routing and later stages, and sign-off. The worst
slew on gate enable nets rose with the split (2.15 ns against 1.6 ns at
8_cts), and whether the next stage's repair cures it was not checked.
``check_gating`` is not part of ``make checks``, because a later repair that
clones an enable driver would read as a changed gate.
