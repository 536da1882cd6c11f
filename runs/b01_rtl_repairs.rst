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
stream of 100 frames that lose four options each. For 5b8ba58 the spaced
frames also lose 15, 16 and 32 words, each shape also behind the deepest
header, and the stream goes on with 40 frames that append an 8-word template
and lose more than 15 of view words 13 to 31. The following table gives the
figures of the run, the same at ``LANES`` = 6 and 8. The run of fedb604 also
sends the cases described further below, and its listed misses count them.

=========================================  ===========  ===========  ===========  ===========
Case                                       1923dfe      aff441f      5b8ba58      fedb604
=========================================  ===========  ===========  ===========  ===========
behind a deep frame that loses words       16           15           15           15
behind the deepest header                  16           15           15           15
spaced, E = 62 and like shapes             11           10 or 11     10           10
spaced, 16 and 32 words lost               not sent     not sent     11 and 12    11 and 12
stream: worst latency                      46 to 48     21           12           11
stream: cycles of ``s_axis_tready`` low    15 to 17     0            0            0
listed misses of the run                   125          53           2            7
=========================================  ===========  ===========  ===========  ===========

An output beat now leaves at 17 words, compaction runs a beat ahead of the
output from the third chunk on, and a first chunk that cannot make a beat
alone enters above the previous frame's last beat (805dc85). Measured on
``grw_edit`` alone (Yosys, ASAP7 LVT at SS, ideal clocks, no wires), its
worst path went from 780 to 724 ps and from 15 to 14 logic levels, the
accumulator's inputs from 654 to 686 ps, and its area from 1,393 to 1,727
um2 (4,003 to 4,417 flops); two netlists of the same logic differed by up to
60 ps, so only a placed run will settle the accumulator's figure.

On aff441f the first chunk held 20 words, and a first output beat from which
more than three of view words 13 to 19 were deleted took a second chunk. In
the stream the first stage takes exactly n cycles for a frame of n beats, and
the beat buffer reads at most one beat a cycle while the input writes one, so
a cycle lost where one frame joins the next was never made up while the stream
lasted. Cycles were lost where a frame whose first beat needed two or three
chunks kept most of its beats. The earlier reading, a cycle to refill the edit
unit's slot, was not the cause.

At 5b8ba58 the first chunk is the two whole beats of view words 0 to 31, each
later chunk is one beat, and the accumulator holds 40 words (8e89d8a). The
first chunk's controls, decoded on the descriptor load, reached 947 ps in
``grw_action``, so the action unit now keeps them in each descriptor slot by
view word, written as view beats 0 and 1 merge, with the deletes counted by
groups of four in its first stage (0f89674, c3db1c4, a0b8c02). Each unit was
synthesized alone (Yosys with ABC, ASAP7 LVT at SS, ideal clocks, no wires,
853 ps), ``grw_edit`` at c3db1c4 and ``grw_action`` at a0b8c02, whose units
5b8ba58 holds unchanged, with the figures of the following table.

=============================================  ============  ============
Unit, path or figure                           db86f8c       5b8ba58
=============================================  ============  ============
``grw_edit`` worst path (template_offset)      721.7 ps      732.6 ps
``grw_edit`` stage2_word                       598 ps        570 ps
``grw_edit`` stage2_alive                      623 ps        664 ps
``grw_edit`` accumulator                       670 ps        687 ps
``grw_edit`` shift_reg                         705 ps        571 ps
``grw_edit`` area without flops                1,721 um2     1,514 um2
``grw_edit`` flops                             4,674         4,574
``grw_action`` descriptor register             704 ps        706 ps
``grw_action`` slot first-chunk registers      not present   703 ps
``grw_action`` metadata sums                   675 ps        795 ps
``grw_action`` area without flops              762 um2       925 um2
``grw_action`` flops                           3,993         5,099
=============================================  ============  ============

The worst path of ``grw_edit`` ends in template_offset, whose logic did not
change, and an earlier netlist of the same logic read 686.8 ps, so that
figure moves by about 45 ps between netlists. The metadata sums of
``grw_action`` (read_meta_q, read_pair_q), the worst register path of its
new netlist, were not touched either. ``grw_action`` was synthesized at
``LANES`` = 6.

Still missed at 5b8ba58: a spaced IPv4 frame that loses more than 15 of view
words 13 to 31 leaves at 11 cycles, since its first output beat takes a second chunk,
and at 12 when it loses more than 31 of view words 13 to 47. The run lists
packets 120 and 121 at 11 and 12 in signoff/pending, and its figure, 16, comes
from the growing-frame and rule command trains. A probe outside the run at
5b8ba58, with 10 spaced IPv4 frames that lose 16 to 63 words and five of them
behind the deepest header, gave 11 cycles for 16 words lost, 12 for 32 to 47,
13 for 48 to 63, and 15 behind the deepest header, at ``LANES`` = 6 and 8::

  latency miss, listed in signoff/pending: packet 4 (spaced frame losing words of its first chunk), spaced, loses over 15 of view words 13 to 31: 13, expected 10
  header latency, frame losing words of its first chunk behind the deepest header: worst 15 cycles at packet 11

A full repair would need the edit unit to see the frame up to beat 4 at its
first chunk.

A second probe found a stream that still falls behind. It sends 60 pairs back
to back, each an unchanged Geneve frame of 127 or 128 bytes and a frame of 3
to 6 beats that appends an 8-word template, loses 16 to 20 option words, more
than 15 of them in view words 13 to 31, and keeps its beat count. The first
chunk of such a frame cannot enter above a last beat of 63 or 64 bytes, so the
frame starts a cycle late, and it never makes the cycle up. At ``LANES`` = 6
and 8 the latency rose by about a cycle a pair to 33 cycles, 113 frames took
more than 15, and ``s_axis_tready`` was low for 52 cycles::

  latency check failed: s_axis_tready low for 52 cycles in the stream of frames losing options
  header latency, stream of frames losing options: worst 33 cycles at packet 38
  BENCH FAIL: 114 latency checks failed (test latency, time 3772000)

With frames of 125 or 126 bytes ahead, the same stream stayed within 14
cycles. The latency run of 5b8ba58 sends no such stream.

For fedb604 the latency run also sends four spaced IPv4 frames that lose 40
to 63 option words, two of them also behind the deepest header, and two
streams of back-to-back pairs. Each pair is a frame and then an appending
frame that loses more than 15 of view words 13 to 31 and keeps its beat
count. In the first stream (60 pairs) the frame ahead leaves with a last beat
of 63 or 64 bytes: an unchanged frame of 2 to 4 beats, or in every fourth pair
a frame that loses an option. In the second (30 pairs) the frame ahead is an
unchanged one-beat frame of 50 to 64 bytes. Bits 105:104 of pkt.hex give the
number k of chunks past the first that a frame's first output beat takes, and
a listed spaced frame fails the run above 10 + k cycles. The first stream is
held to 15 cycles, to no more cycles at ``m_axis`` than beats, and to
``s_axis_tready`` never low. The second is a listed miss up to 28 cycles and
17 cycles of ``s_axis_tready`` low, and takes the same check of cycles at
``m_axis``.

The following table gives the figures of these cases on the RTL of fa048f1,
of bcf801f (the first of the two repairs below) and of fedb604, all with the
case files of fedb604. The runs were made at ``LANES`` = 6, and at 8 for
fedb604 with the same log.

=============================================  ===========  ===========  ===========
Case                                           fa048f1      bcf801f      fedb604
=============================================  ===========  ===========  ===========
spaced, 40 to 63 words lost                    12 and 13    12 and 13    12 and 13
behind the deepest header                      15           15           15
pairs behind 63 or 64 bytes: worst latency     36           34           13
pairs behind 63 or 64 bytes: frames over 15    114          112          0
pairs behind 63 or 64 bytes: cycles low        51           30           0
pairs behind one-beat frames: worst latency    27           27           28
pairs behind one-beat frames: frames over 15   51           51           51
pairs behind one-beat frames: cycles low       17           17           16
stream of 140 frames: worst latency            12           12           11
failed checks of the run                       115          113          0
``header_latency_cycles``                      36           34           28
=============================================  ===========  ===========  ===========

On the RTL of fa048f1 the run ends::

  latency check failed: s_axis_tready low for 51 cycles in the stream of pairs behind a last beat of 63 or 64 bytes
  header latency, stream of pairs behind a last beat of 63 or 64 bytes: worst 36 cycles at packet 1386
  BENCH FAIL: 115 latency checks failed (test latency, time 45790000)

and on fedb604::

  latency miss, listed in signoff/pending: stream of pairs behind one-beat frames: 51 frames over 15 cycles, worst 28, s_axis_tready low for 16 cycles
  header latency, stream of pairs behind a last beat of 63 or 64 bytes: worst 13 cycles at packet 1300
  FIGURE header_latency_cycles 28
  BENCH PASS

The first stream lost its cycles at two places. At fa048f1 a frame whose last
beat held 63 or 64 bytes took a tail chunk of its own for that beat's bytes 62
and 63, so a frame of n beats took n chunks. Behind an unchanged frame of 127
or 128 bytes the tail chunk took stage 2 in the cycle of the frame's first
output beat, and the last beat, of 17 words, left in the next cycle. The next
frame's short first chunk could not enter above that beat, which reaches into
word 16, so it went in at word 0, and its second chunk went in a cycle later
with nothing to send. In the run on fa048f1 ``m_axis`` was idle in cycles
52980 and 52981 behind packet 1302, such a frame. bcf801f lets the chunk whose
next beat ends the frame with 63 or 64 bytes take those two bytes as a tail
word after its last kept word, so a frame of n beats takes n - 1 chunks, and
the stage register holds 33 words and the accumulator 41. A short first chunk
also enters above a last beat of 63 or 64 bytes. Word 16 then takes its upper
half from that beat and its lower half from the new frame's view word 0,
whose upper half holds only the two zero bytes in front of the view. On
bcf801f no cycle is lost behind packet 1302.

The second place remained. The chunk that ends a frame of two beats or more
uses the slot and the next beat, and the slot stayed empty for the following
cycle while it took the beat buffer's head, so the next frame's first chunk
reached stage 2 a cycle too late to enter above the last beat. In the run on
bcf801f this cost a cycle or more behind each of the 24 frames ahead of 3 or 4
beats that keep their beat count, and none behind the 20 of 2 beats. There
``m_axis`` was idle in cycles 52998 and 52999 behind packet 1306, an unchanged
frame of 255 or 256 bytes. In fedb604 a spare register (512 bits with the byte
count and last flag, behind its own clock gate) takes the head while the slot
waits, the next beat is the spare register's when it holds one, and a chunk
that ends a frame with the slot's and the spare register's beats refills the
slot from the head in the same cycle. ``rd_ready`` and ``rd_possible`` also
rise while the spare register is empty. Two timing changes followed: eight
copies of the spare register's valid flag, kept through synthesis, drive the
data select (ed9d778), and the chunk's count plus its template length is
registered in stage 1 as ``stage2_splice`` (6e036c8). On fedb604 ``m_axis`` is
idle in the first stream, after its first pair, only behind the 15 frames
ahead that leave with a beat fewer than they entered, one cycle each, which
the lost beat makes up.

``grw_edit`` was synthesized alone at each step (Yosys with ABC, ASAP7 LVT at
SS, ideal clocks, no wires, 853 ps), with the figures of the following table.
e7661da, the last commit of fedb604's edit unit, changes only its comments
and line breaks, so the column of 6e036c8 holds for fedb604.

=============================  ============  ============
Path or figure                 fa048f1       6e036c8
=============================  ============  ============
worst path (template_offset)   732.6 ps      718.3 ps
stage2_word                    570.3 ps      645.1 ps
stage2_alive                   664.1 ps      628.7 ps
accumulator                    686.5 ps      640.6 ps
base_q                         612.7 ps      552.3 ps
post_q                         622.5 ps      609.5 ps
area without flops             1,514 um2     1,597 um2
flops                          4,574         5,160
=============================  ============  ============

The worst path ends in template_offset from the template queue's count, as at
fa048f1. The netlists of bcf801f, 3a43c5f and ed9d778 read 709.8, 737.8 and
796.2 ps on that path, and a single figure carries about 60 ps of spread from
one netlist to the next. A generic Yosys synthesis without ABC or kit cells
counts 4,597 and 5,183 flops for the two versions, 586 more, by the same
difference as the netlists above. Of the 586, the spare register with its
valid flag and the flag's eight copies takes 529, the upper half of stage-2
word 32 takes 16 (its lower half is always 0), bit 32 of the two copies of
the alive and post masks 4, accumulator word 40 takes 32 and the 21st copy of
the template offset 6, less the tail chunk's state flag.

Still missed at fedb604: behind a one-beat frame the second frame's first
chunk can enter only as that frame's beat leaves, because a first chunk enters
above a last beat in the cycle of the beat before it, which a one-beat frame
does not have. The second frame's first output beat then waits a cycle for
its second chunk. A frame that keeps its beat count never makes that cycle up, so
the latency grows by a cycle a pair until ``s_axis_tready`` falls. In the run
the second frames of the first 13 pairs leave at 11 to 23 cycles, one more
with each pair. From the 14th pair on ``s_axis_tready`` falls for 1 to 4
cycles at a time, and the frames leave at 20 to 28 cycles. A repair would let
a one-beat chunk of at most 16 words enter above the current last beat, with
its output state held aside (about 270 flops, an estimate).

At 113361e the whole chunk of a frame that leaves as one beat, its first
chunk and its last, enters above the last beat ahead like a short first
chunk (``stage2_early`` replaces ``stage2_short``), and it may hold 17 words.
Until the beat ahead leaves, the frame is held aside (``out_aside``). Its
output fields (kind, IP version, tags, sideband, the patched Geneve byte and
the four length and checksum fields) and its last-beat byte count wait in
aside registers behind their own clock gate (``u_aside_gate``), because the
first stage has moved on, and the output state loads from them when the beat
ahead leaves. While a frame is held aside, ``overlap_ready_q`` is set, and
the next first chunk that may enter early, a short one or the chunk of
another one-beat frame, goes in above the held frame's beat in the cycle in
which the current beat leaves. A run of one-beat frames passes the aside
state on one frame at a time. The edit unit's assertions on the overlap
allow a first chunk behind a frame held aside and nowhere else.

The latency run of 113361e holds the stream of pairs behind one-beat frames
to 15 cycles, to no more cycles at ``m_axis`` than beats and to
``s_axis_tready`` never low, like the first stream, and the listed bounds of
28 cycles and 17 cycles low are gone. It adds a third stream after all
earlier packets, which keep their numbers: 30 appending frames of the same
kind, each behind a run of one to three one-beat frames (7 runs of one, 12
of two, 11 of three). Of those 64 frames, 19 are of 1 to 13 bytes and the
rest unchanged Geneve frames of 50 to 64 bytes. The stream takes the same
checks. The following table gives the figures of the run on the RTL of
1d1e273 (that of fedb604) and of 113361e, both with the case files and
testbench of 113361e, at ``LANES`` = 6.

=============================================  ===========  ===========
Case                                           1d1e273      113361e
=============================================  ===========  ===========
pairs behind one-beat frames: worst latency    28           13
pairs behind one-beat frames: frames over 15   51           0
pairs behind one-beat frames: cycles low       16           0
runs of one-beat frames: worst latency         23           13
runs of one-beat frames: frames over 15        55           0
runs of one-beat frames: cycles low            24           0
pairs behind 63 or 64 bytes: worst latency     13           13
stream of 140 frames: worst latency            11           11
listed misses of the run                       6            6
failed checks of the run                       108          0
``header_latency_cycles``                      28           16
=============================================  ===========  ===========

On the RTL of 1d1e273 the run ends::

  latency check failed: s_axis_tready low for 16 cycles in the stream of pairs behind one-beat frames
  latency check failed: s_axis_tready low for 24 cycles in the stream behind runs of one to three one-beat frames
  header latency, stream of pairs behind one-beat frames: worst 28 cycles at packet 1462
  header latency, stream behind runs of one to three one-beat frames: worst 23 cycles at packet 1515
  FIGURE header_latency_cycles 28
  BENCH FAIL: 108 latency checks failed (test latency, time 45955000)

and on 113361e::

  header latency, stream of pairs behind one-beat frames: worst 13 cycles at packet 1420
  header latency, stream behind runs of one to three one-beat frames: worst 13 cycles at packet 1482
  worst header latency at packet 279, 13 cycles after a gap, 16 back to back
  FIGURE header_latency_cycles 16
  6 latency misses listed in signoff/pending
  BENCH PASS

The six listed misses are the spaced frames, packets 120, 121 and 1290 to
1293, at the same figures as on fedb604. The figure of 16 comes from the
growing-frame and rule command trains. Behind a one-beat frame that is not
held aside, as at the start of a stream after an idle gap, the next frame's
first chunk still enters only as that frame's beat leaves, so a first output
beat that takes a second chunk leaves a cycle late. This follows from the
RTL and was not measured on its own. The two streams behind one-beat frames
start in this way after a gap of 40 cycles and stay within 13 cycles.

``grw_edit`` was synthesized alone as before (Yosys with ABC, ASAP7 LVT at
SS, ideal clocks, no wires, 853 ps), with the figures of the following
table. The edit unit of ced9a95, which differs from that of 113361e only in
comments and line breaks, gives the same figures.

=============================  ============  ============
Path or figure                 6e036c8       113361e
=============================  ============  ============
worst path                     718.3 ps      685.0 ps
stage2_word                    645.1 ps      683.4 ps
stage2_alive                   628.7 ps      685.0 ps
accumulator                    640.6 ps      653.2 ps
template_offset                718.3 ps      657.3 ps
base_q                         552.3 ps      541.7 ps
post_q                         609.5 ps      629.0 ps
area without flops             1,597 um2     1,618 um2
flops                          5,160         5,372
=============================  ============  ============

The worst path now ends in stage2_alive, whose input logic the change did
not touch, and template_offset, the worst path before, reads 657.3 ps. Given
the spread of about 60 ps from one netlist to the next, neither figure shows
a cost or a gain of the change. A generic Yosys synthesis without ABC or kit
cells counts 5,183 flops at 1d1e273 and 5,395 at 113361e, 212 more, as in
the netlists. They are the aside registers, 211 bits (kind 2, IP version 1,
tags 2, sideband 128, Geneve byte 8, lengths and checksums 64, byte count
6), and the ``out_aside`` flag.

Not run
=======

The layouts of this RTL are recorded in r28_fanout_limit; no gate-level
simulation has been run of it. Coverage at fedb604 reads 99.96% of lines and
99.88% of branches. The mutant check drew 28 of 30 caught and 20 of 20 in
control logic at 5b8ba58 and again at fedb604, with survivors 9 and 11, those
of m01 and m03, for the reasons given there. Survivors 30 and 100 of the draw on
aff441f, in the edit unit, are caught by tests. On hand-made copies of the
RTL of 5b8ba58, ``overlap_ready_q`` inverted fails the latency run (20 checks
in the stream of frames that lose options, worst 25 cycles), and
``append_answer`` of a first chunk held at 0 for ``out_ready`` at 0 fails the
backpressure run (``m_axis_tvalid`` fell behind a hold at output packet 284),
at ``LANES`` = 6 and 8. On the RTL of db86f8c mutant 30 also failed the
backpressure run, which at 5b8ba58 no longer catches it. On copies of the RTL
of fedb604 at ``LANES`` = 6, ``overlap_ready_q`` with its next value inverted
stops the latency and backpressure runs at the edit unit's assertion on that
flag, and with assertions off (``--no-assert``) the latency run fails on the
data of output packet 255. ``append_answer`` held as above fails the
backpressure run at output packet 284 again, and the latency run passes.

At 113361e the bench passes at ``LANES`` = 6 (design 14 of 14, bench 16 of
16) and all 12 runs pass at ``LANES`` = 8 (``make check-lanes``) with the
same latency log, both with Verilator's assertions on. Coverage reads 99.96%
of lines (2,415 of 2,416) and 99.88% of branches (856 of 857), and misses
only line 517 of ``grw_action.sv``. No mutant check, gate-level simulation
or layout has been run of the RTL of 113361e, and the edit unit's figures
above come from its synthesis alone.
