.. ---------------------------------------------------------------------------
.. b01_rtl_repairs.rst    Bench runs of the RTL repairs F3 to F6
.. ---------------------------------------------------------------------------

=================================================
b01  Bench runs of the RTL repairs F3 to F6
=================================================

Four failing cases were worked through the RTL after a539369 (F3 to F5 of the
design review, and the template row queue). Each case went into the bench
first, was seen to fail on the RTL before its repair, and passes after it, at
``LANES`` = 6 (``signoff run --only lock,design,bench``) and at ``LANES`` = 8
(``make check-lanes``, which builds the bench from a copy of ``grw.sv`` whose
default reads 8). A fifth case, frames that lose option words, is repaired
in part.

Stale table reply after an APB reset (F3)
=========================================

The APB unit's ``clk`` side is reset by ``rst_n`` alone. After an APB reset
the old table command kept ``tbl_req_q``, and its reply answered the next
request, which was never served. The resets run now holds a template write
with appending frames under back-pressure, resets the APB side for 20
``clk`` cycles and writes rule bucket 77. On the RTL of 2cf3c01::

  resets: BENCH FAIL: APB read of 0x018 (operation 162): 0x00000000, expected 0x12345679

A flag now drops the reply of a command whose request fell while it ran,
and STATUS and counter reads are answered meanwhile (e521aa3). The table
controller starts an access four cycles after it stages the fields, and a
command whose synchronized request falls before then is abandoned (0300950):
the crossing of the request may take up to 853 ps, so the staging edge can
meet the apb_pclk edge at which a reset changes the fields. A sweep of the
reset over the start of a rule write (13 points) reaches the abandon path at
4.75 and 5.25 ns after the setup edge; coverage no longer lists that branch.
The abandon path cannot be told from a finished command at the ports, so a
mutant on it would survive.

Power handshake across ``rst_n`` (F4)
=====================================

``rst_n`` put the sequencer in WAKE with ``pwr_req`` at 1, and WAKE took the
level of ``pwr_ack``. With the controller taking 3 us to lower ``pwr_ack``
after REQUEST, a reset in REQUEST ran the core reset and the table clear with
VDD_SW off. On the RTL of 2cf3c01::

  power: BENCH FAIL: pwr_req rose while pwr_ack was 1 (test power, time 8528000)

The sequencer now resets to REQUEST with ``pwr_req`` at 0 and looks at
``pwr_ack`` there only after 16 cycles (9825992). The power run checks the
case alone and with ``apb_presetn``, and every run checks that ``pwr_req``
never rises while ``pwr_ack`` is 1. The first power-up takes about 56 cycles
longer (bench_cycles 2,717 to 2,773). The four-state power simulation now
keeps VDD_SW off until a rise of ``pwr_ack`` that follows the fall of
``pwr_req``; it was not run on a netlist of this RTL.

Template append rate (F5) and row queue
=======================================

Sixty back-to-back one-beat frames that append rows 0 to 2 were accepted at
two frames in five cycles. The template unit's read order and a one-cycle
hold of an appending first beat (564fa92) give one in two. The latency
run's appending trains behind a deep frame then read 16 and 17 cycles: the
17 came from the beat buffer claiming its macro port for a read that the edit
unit could not take (9863990 mends it), the 16 from the edit unit's two-row
template queue, which a third row mends. The following table gives the
figures.

=====================================  =========  =========  ==========  ==========
Case                                   2cf3c01    564fa92    9863990     three rows
=====================================  =========  =========  ==========  ==========
one-beat appending frames, cycles low  77         55         55          56
appending train, no command near       16         16 or 17   16          15
appending train, template write near   21         21         21          15
train with a rule read or write        16         16         16          16
=====================================  =========  =========  ==========  ==========

The template run fails above 62 cycles low, and the latency run now fails an
appending or template command train above 15; on the RTL of 1923dfe (two
rows) it fails with 80 misses of 16 to 21 cycles.

Frames that lose option words (F6)
==================================

The latency run sends a deep frame that loses every third option before
shallow frames, spaced frames that lose words of their first chunk, and a
stream of 100 frames that lose four options each. The following table gives
the figures of the run, the same at ``LANES`` = 6 and 8.

=========================================  ===========  ===========
Case                                       1923dfe      aff441f
=========================================  ===========  ===========
behind a deep frame that loses words       16           15
behind the deepest header                  16           15
spaced, E = 62 and like shapes             11           10 or 11
stream: worst latency                      46 to 48     21
stream: cycles of ``s_axis_tready`` low    15 to 17     0
listed misses of the run                   125          53
=========================================  ===========  ===========

An output beat now leaves at 17 words, compaction runs a beat ahead of the
output from the third chunk on, and a first chunk that cannot make a beat
alone enters above the previous frame's last beat (805dc85). Measured on
``grw_edit`` alone (Yosys, ASAP7 LVT at SS, ideal clocks, no wires), its
worst path went from 780 to 724 ps and from 15 to 14 logic levels, the
accumulator's inputs from 654 to 686 ps, and its area from 1,393 to 1,727
um2 (4,003 to 4,417 flops); two netlists of the same logic differed by up to
60 ps, so only a placed run will settle the accumulator's figure.

Still missed: a spaced IPv4 frame that loses four or more of view words 13
to 19 leaves at 11, since its first output beat takes a second chunk, and in
the stream 49 frames take 16 to 21 cycles, since the edit unit's slot takes
a cycle to refill when a frame's last chunk uses up the head beat. The run
prints these 53 misses as listed in signoff/pending and goes on, so its
figure is 21.

Not run
=======

No synthesis, layout, gate-level simulation or timing run has been made of
this RTL, and the mutant check ran only in the CI dry run on aff441f (27 of 30, 19 of 20; survivors 30 and 100 in the edit unit are not yet answered).
