.. ---------------------------------------------------------------------------
.. m06_survivor_100.rst    Survivor 100, remaining bytes of one-chunk frames
.. ---------------------------------------------------------------------------

======================================================
m06  Survivor 100, remaining bytes of one-chunk frames
======================================================

The mutant group on the RTL of ba0784a caught 28 of 30 drawn mutants and 18 of
20 in control logic. Survivor 100 holds bit 6 at 1 in the value that
``grw_edit`` loads into ``remaining`` when a frame's first chunk is also its
last and ``out_ready`` is 0. No input sequence at the ports can show it,
for the reason given below. The reason was checked in simulation on all twelve
bench runs and by a proof on the edit unit, and both checks were seen to fail
on a copy with a fault. The bench had reached the mutated load only once, with
a one-beat frame, so the backpressure run now also sends frames that make this
load, and it fails a copy with bit 7 forced instead.

The remaining count
===================

``remaining`` holds the bytes of the output frame from the current output beat
on. It loads when the frame's last chunk is appended, and it is read only to
decide, as a beat leaves, whether the next beat is the frame's last. The
following table lists every assignment and every use.

==================================  ==============================================  =================================
Event                               ``remaining`` becomes                           Read
==================================  ==============================================  =================================
last chunk, also the first          ``stage2_length`` (bit 6 forced with the        no
                                    mutant while ``out_ready`` is 0)
last chunk, a later one             ``length_from_next`` or ``length_from_beat``    no
beat leaves, no last chunk          ``remaining`` - 64                              ``remaining <= 128``, while the
                                                                                    frame is all in and the beat
                                                                                    leaving is not its last
==================================  ==============================================  =================================

Yosys builds the load as a multiplexer on ``stage2_first`` for each value of
``out_ready``, and the mutant is on the one for ``out_ready`` = 0. The
register itself has no other fanout.

Why no sequence at the ports shows it
=====================================

The mutant changes the loaded value only when bit 6 of ``stage2_length`` is
0, which is for output lengths of 0 to 63 bytes, 128 to 191 bytes and so on.

A chunk is the 16 view words of the slot beat and the first 4 of the next,
which are frame bytes -2 to 77 (Specification, section 2.2). A first chunk is
also the last only if the frame ends in it, so the frame is at most 78 bytes
long. The byte counts follow the Interface document, section 2.2: a beat
without ``tlast`` carries 64 bytes, and a last beat 1 to 64.

A GENEVE frame leaves 4 delta bytes longer, where delta is new_len less
``optlen`` (Interface, section 4.2). new_len is ``optlen`` less the deleted
words plus ``tlen``, and ``tlen`` is at most 8, because the table controller
takes any TLEN above 8 as 8 (Interface, section 6.3). A GENEVE frame also
holds its whole option area, since a shorter one is an ERROR frame (section
3.2), so its output is at least O + 4 new_len bytes and never wraps below 0.
NOT_GENEVE and ERROR frames leave unchanged. A one-chunk frame therefore
leaves with 1 to 110 bytes.

An output of 64 to 110 bytes already has bit 6 set, and the mutant loads the
same value. An output of 1 to 63 bytes makes the first output beat the last,
since ``beat_last`` is loaded with ``stage2_length <= 64`` in the same cycle.
That beat leaves with ``beat_last`` set, which skips the read and clears
``out_frame_all_in``. The next frame reads ``remaining`` only after its own
last chunk has loaded it again, because the read needs ``out_frame_all_in``.
The wrong value is therefore never read.

Back-pressure, gaps, templates, growing or shrinking edits, VLAN tags and IPv6
all fall under the same argument, since none of them lets a frame of more
than 78 bytes end in its first chunk or a template exceed 8 words. Longer
frames load ``remaining`` from a later chunk, where the mutant changes nothing.
The bypass path does not use the edit unit.

The argument holds for ``scan_en`` = 0. With ``scan_en`` at 1 the clock gates
of the edit unit are open, the stage registers load in every cycle, and both
designs leave the specification.

Bench change
============

Before this record the twelve runs made 1 load of a one-chunk frame with
``out_ready`` at 0 (a one-beat frame in the short run), and none of a
two-beat frame. Such a load needs the previous frame's last beat to have left
the edit unit already. Otherwise a first chunk is appended only in the cycle
that beat leaves, which needs ``out_ready`` at 1, and ``out_ready`` is 0 only
while the egress register and its skid register are both full. The backpressure run now ends with 47 pairs
of frames, which the following table describes. The 283 frames before them
are unchanged.

=========================  =====================================================
Part                       Content
=========================  =====================================================
First frame of a pair      66 to 128 bytes, Geneve or VXLAN port, leaving as
                           two beats, after 40 idle cycles (100 for the first
                           pair)
Back-pressure              ``m_axis_tready`` low for 40 cycles from the first
                           beat of the first frame, so its two beats fill the
                           egress and its skid register
Second frame of a pair     at most 78 bytes, 2 to 12 cycles behind, IPv4 or
                           IPv6 with 0 to 2 tags, Geneve with options, most
                           with the append bit, or random bytes of under 64
Output lengths             1 to 63 bytes (14 frames), 64 (3), 65 to 109 (28),
                           110 (2)
=========================  =====================================================

Each packet in ``pkt.hex`` now carries the number of cycles for which the
testbench holds ``m_axis_tready`` low from its first beat, in bits [95:88].
It is 0 in every other run. The frames and expected outputs come from the
reference model, as for the rest of the run.

Simulation check
================

The mutation was applied by hand to a copy of the RTL, for ``out_ready`` = 0
as Yosys places it, and a check module was bound into ``grw_edit``. It keeps
the count that the unchanged RTL would hold, compares the two wherever the RTL
reads ``remaining``, and stops the run if the comparison with 128 differs. It
also stops the run on a one-chunk load of more than 64 bytes with bit 6 clear.

.. code-block:: systemverilog

   if (read) begin
     if ((remaining <= 16'd128) != (reference <= 16'd128)) begin
       $error("M100 CHECK: remaining %0d read where the RTL holds %0d", remaining, reference);
     end
   end

The bench was built as the bench group builds it (Verilator 5.046, the same
flags, 65 s and 0.51 GB), and its twelve runs were started as the group starts
them. Every run printed BENCH PASS and no BENCH FAIL, and no read differed, as
the following table shows. Loads are one-chunk loads, split by ``out_ready``,
with those of bit 6 clear and those over 64 bytes in parentheses. Reads are
the reads of ``remaining``, with those in one-chunk frames in parentheses.

==============  ==================  ==================  ==============  ========
Run             Loads, ready 0      Loads, ready 1      Reads           Differ
==============  ==================  ==================  ==============  ========
workload        0                   0                   120 (0)         0
latency         0                   48 (17, 0)          12 (0)          0
mixed           0                   45 (13, 24)         52 (24)         0
short           1 (1, 0)            435 (325, 88)       172 (88)        0
template        0                   19 (0, 19)          60 (19)         0
cut             0                   117 (55, 46)        110 (46)        0
resets          0                   33 (2, 27)          61 (27)         0
options         0                   0                   19 (0)          0
rules           0                   28 (2, 24)          72 (24)         0
power           0                   5 (1, 4)            19 (4)          0
backpressure    33 (14, 17)         83 (7, 62)          184 (79)        0
bypass_peak     0                   0                   0               0
Total           34 (15, 17)         813 (422, 294)      881 (311)       0
==============  ==================  ==================  ==============  ========

The longest one-chunk output was 110 bytes, in the backpressure run.

To see the check fail, a second copy forced bit 7 instead of bit 6 on the
same load. The check stopped the backpressure run at a 73-byte one-chunk
frame loaded with ``out_ready`` at 0, and the other eleven runs passed:

.. code-block:: text

   [5529000] %Error: m100_check.sv:80: Assertion failed in grw_tb.dut.u_core.u_edit.u_m100_check: M100 CHECK: remaining 201 read where the RTL holds 73

Built without the check, the same copy failed the backpressure run on the
bench's own comparison:

.. code-block:: text

   BENCH FAIL: output packet 318 beat 1 differs from the model (test backpressure, time 5530000)

With the backpressure cases of ba0784a the bit 7 copy passed that run, so the
pairs above are what catch it.

Proof on the edit unit
======================

The edit unit was taken alone, with every input free: the descriptor and its
valid, the beat buffer's head, ``rd_count``, ``rd_last``, the template word
read, the length unit's fields and ``out_ready``. The reset was asserted in
the first cycle and free after it, registers without a reset started at any
value, and each clock gate was replaced by an enable on ``clk``, which behaves
the same while ``scan_en`` is 0. The inputs were bound by the rules that the
argument uses:

* ``rd_count`` is 64 on a beat without ``rd_last`` and 1 to 64 on a last
  beat.
* ``opt_start`` is one of 13, 14, 15, 18, 19 and 20.
* ``tmpl_len`` is at most 8, and a GENEVE descriptor has ``new_len`` at most
  ``old_len`` plus ``tmpl_len``.
* A GENEVE frame that ends in its first chunk holds its option area, which
  ends at byte 4 (``opt_start`` + ``old_len``) - 2.

A register beside the RTL's ``remaining`` followed the mutant's rule, and two
assertions were placed in that copy of ``grw_edit``: a one-chunk load is under
128 bytes, and at every read both counts compare alike with 128. The second
implies that the mutant changes no output, because ``remaining`` has no other
use. SymbiYosys ran it with Yosys 0.69 and the slang front end, and the results
are given in the following table.

=======================================  ================  ============================================
Task                                     Time, memory      Result
=======================================  ================  ============================================
RTL, ``abc pdr``                         98 s, 0.52 GB     all properties proved, no depth bound
                                                           (frame 109)
bit 7 forced, ``smtbmc yices``           36 s              read assertion fails at step 4, a 65 to
                                                           127-byte one-chunk frame
``tmpl_len`` free, ``smtbmc yices``      63 s              length assertion fails at step 3
=======================================  ================  ============================================

The bit 7 trace is a trace of the unchanged RTL, since only the register
beside it differs, so a one-chunk frame over 64 bytes loaded with
``out_ready`` at 0 and then read is reachable under these bounds.

Bench group
===========

``signoff run signoff/grw.toml --only lock,design,bench -j 2`` passed on the
working tree, whose RTL is that of ba0784a, with ``bench_throughput_pct`` 100,
``bench_header_latency_cycles`` 15 and ``bench_cycles`` 2717.

==================  ================  ================
Group               Items passed      Time
==================  ================  ================
lock                2 of 2            0 s
design              14 of 14          5 s
bench               16 of 16          35 s
==================  ================  ================

``signoff run signoff/grw.toml --only coverage -j 2`` passed on the same tree
with 99.955% of lines (2,214 of 2,215) and 99.872% of branches (779 of 780),
as before the change. The point not reached is the default item of the
metadata select case in ``grw_action``. ``make check-cases`` passed.

What was not checked
====================

The proof covers the edit unit alone. The bounds on its inputs rest on the
ingress, parser, action stage and table controller RTL and on the Interface
document, as argued above, and not on the proof. ``scan_en`` at 1 outside the
shift mode was not considered. A cover task on the unchanged RTL had not
finished step 4 after two minutes and was stopped, so the bit 7 trace stands
in for it. The mutant group was not run again here, so
survivor 100 remains a survivor of the draw, with the reason above.
