.. ---------------------------------------------------------------------------
.. m08_survivor_102.rst    Survivor 102, early entry of a later chunk
.. ---------------------------------------------------------------------------

===============================================
m08  Survivor 102, early entry of a later chunk
===============================================

The mutant group on the RTL of 113361e caught 28 of 30 drawn mutants and 19 of
20 in control logic. Survivors 9 and 11 are those of m01 and m03, with the
reasons given there. Survivor 102 is new. It holds ``stage2_first`` at 1 in
the term ``append_answer[r] && stage2_first`` of ``overlap_answer`` in
``grw_edit``. Yosys builds one such AND for each answer, and the mutant is on
the one for ``out_ready`` = 1.

No input sequence at the ports can show survivor 102, for the reason given
below. The reason was checked in simulation on all twelve bench runs at
``LANES`` = 6 and 8 and by a proof on the edit unit, and both checks were seen
to fail on a copy with a fault. No test can catch the mutant, so none was
added, and the RTL is unchanged.

The early-entry answer
======================

``overlap_answer[r]`` is set when the chunk in the stage register goes into
the accumulator a beat early, above the last beat of the frame ahead
(Specification, section 2.2). The RTL forms it as follows.

.. code-block:: systemverilog

   overlap_answer[r] = append_answer[r] && stage2_first && overlap_ready_q;

With the mutant, ``overlap_answer[1]`` differs from the RTL's only in a cycle
in which a later chunk (``stage2_first`` = 0) is appended while
``overlap_ready_q`` is 1. The answer is read by the accumulator's word 16, the
output state, the aside registers' load, the last beat's byte enables, the
remaining count and the last-beat flag, and it has no other use. The mutant
can therefore reach the ports only through such a cycle.

Why no sequence at the ports shows it
=====================================

Chunks leave the first stage in frame order. A chunk is a first chunk when
``frame_active`` is 0, and a last chunk clears ``frame_active``, so the chunk
after a frame's last chunk is always the next frame's first. The stage
register loads only while it is empty or while its chunk is appended, so the
chunk that it holds is always the one after the last chunk appended.

``overlap_ready_q`` is set only with ``out_aside`` or ``out_frame_all_in``,
as its next-state logic shows and an assertion of the edit unit checks. The
following table lists how these two flags are set and cleared.

========================  =============================================  =============================================
Flag                      Set                                            Cleared
========================  =============================================  =============================================
``out_frame_all_in``      a last chunk is appended                       a first chunk that is not a last chunk is
                                                                         appended, or the last beat leaves with no
                                                                         first chunk above it
``out_aside``             a one-beat frame's only chunk goes in early    a beat leaves and no such chunk goes in
                                                                         with it
========================  =============================================  =============================================

Appending a first chunk that is not also a last chunk clears both flags,
because such a chunk goes in either while no frame is in the output, where
``out_aside`` is already 0, or together with a leaving beat. A later chunk
leaves both flags as they are, and it always follows its own frame's first
chunk, which is such a chunk. Neither flag can therefore be 1 between a
frame's first chunk and its last, so either flag at 1 means that the last
chunk appended ended its frame, and the stage register then holds the next
frame's first chunk or nothing. While ``overlap_ready_q`` is 1,
``stage2_first`` is already 1 wherever the AND is read, and the mutated answer
equals the RTL's in every cycle.

The argument uses only the order of chunks, so frame lengths, deletes,
templates, back-pressure, gaps and resets of the core all fall under it. It
holds for ``scan_en`` = 0. With ``scan_en`` at 1 the clock gates of the edit
unit are open, the stage register loads in every cycle, and the design leaves
the specification.

Up to ced9a95 the answer was formed from ``out_frame_active`` and
``beat_last``, which a later chunk also meets, and the term was needed. Since
then ``overlap_ready_q`` implies it. The RTL keeps the term.

Simulation check
================

The mutation was applied by hand to a copy of the RTL, for the answer with
``out_ready`` = 1 as Yosys places it. The bench was built on it as
``make check-lanes`` builds it (Verilator 5.046), at ``LANES`` = 6 and 8, and
all twelve runs printed BENCH PASS at both.

A check module was then bound into ``grw_edit`` of an unchanged copy. It
stops the run if a later chunk waits in the stage register while
``overlap_ready_q`` is 1, and counts the cycles in which the mutated answer
for the current ``out_ready`` differs from the RTL's.

.. code-block:: systemverilog

   if (stage2_valid && overlap_ready_q) begin
     if (!stage2_first) begin
       $error("M102 CHECK: a later chunk waits in stage 2 with overlap_ready_q set");
     end
   end

Every run printed BENCH PASS at both lane counts, no check stopped a run, and
no answer differed. The results at ``LANES`` = 6 are given in the following
table. Waiting counts the cycles with a chunk in the stage register while
``overlap_ready_q`` is 1, with those above a frame held aside in parentheses.
Early counts the first chunks that went in early, and later the later chunks
appended, with those at ``out_ready`` = 1 in parentheses.

==============  ==============  ========  ==============  ========
Run             Waiting         Early     Later           Differ
==============  ==============  ========  ==============  ========
workload        119 (0)         0         420 (420)       0
latency         1,072 (612)     1,002     2,937 (2,937)   0
mixed           78 (13)         13        718 (718)       0
short           263 (147)       77        311 (311)       0
template        287 (0)         0         101 (101)       0
cut             179 (35)        67        113 (113)       0
resets          228 (11)        8         187 (187)       0
options         33 (0)          0         106 (106)       0
rules           84 (2)          3         142 (142)       0
power           0 (0)           0         106 (106)       0
backpressure    956 (25)        34        587 (586)       0
bypass_peak     0 (0)           0         0 (0)           0
Total           3,299 (845)     1,204     5,728 (5,727)   0
==============  ==============  ========  ==============  ========

At ``LANES`` = 8 the counts change only in the short, cut, rules and
backpressure runs (waiting 264, 250, 82 and 838, early 77, 68, 3 and 32), and
again no check stopped a run and no answer differed.

To see the check fail, a second copy held every first chunk that goes in
early aside, one-beat or not (``aside_next`` set to 1), and had the RTL's own
assertions taken out, so that only the check could stop a run. The check
stopped the latency and backpressure runs at both lane counts and the cut run
at ``LANES`` = 8, and the other runs passed:

.. code-block:: text

   [7762000] %Error: check.sv:39: Assertion failed in grw_tb.dut.u_core.u_edit.u_m102_check: M102 CHECK: a later chunk waits in stage 2 with overlap_ready_q set

Built without the check at ``LANES`` = 6, the same copy failed the latency and
backpressure runs on the bench's own comparison, 2 ns and 41 ns after the
points at which the check had stopped them:

.. code-block:: text

   BENCH FAIL: output packet 135 beat 0 differs from the model (test latency, time 7764000)
   BENCH FAIL: output packet 379 beat 0 differs from the model (test backpressure, time 7083000)

Proof on the edit unit
======================

The edit unit was taken alone, with every input free, ``out_ready``
included. The reset was asserted in the first cycle and free after it,
registers without a reset started at any value, and each clock gate was
replaced by an enable on ``clk``, which behaves the same while ``scan_en`` is
0. The RTL's own assertions were taken out, so no property rests on them.
Three assertions were added to that copy:

.. code-block:: systemverilog

   assert (!(stage2_valid && overlap_ready_q && !stage2_first));
   assert (overlap_answer[0] == (append_answer[0] && overlap_ready_q));
   assert (overlap_answer[1] == (append_answer[1] && overlap_ready_q));

The last two state that each answer equals the mutated one, so they cover a
stuck value on either answer. SymbiYosys 0.68 ran them with Yosys 0.69 and the
slang front end, with the results of the following table.

============================================  ================  =============================================
Task                                          Time              Result
============================================  ================  =============================================
RTL, ``abc pdr``                              25 s              all properties proved, no depth bound
aside fault, ``smtbmc yices``                 61 s              first and third assertion fail at step 5
aside fault, ``abc pdr``                      under 1 s         first assertion fails in frame 7
RTL, cover, ``smtbmc yices``                  1,291 s           a chunk waiting above a frame held aside, and
                                                                a later chunk appended with ``out_ready`` at 1
                                                                behind an early first chunk, both reached at
                                                                step 5
============================================  ================  =============================================

The failing and cover tasks also show that the reset assumption can be met
and that the cases of the argument are reachable under it.

Scripts
=======

``runs/scripts/m08_survivor_102/run.sh`` builds the bench on an edited copy
of the RTL and starts the twelve runs, and ``prove.sh`` beside it makes the
proof's copy and runs SymbiYosys. ``check.sv`` is the bound check module. The
results above came from the following commands, each with its own work
folder, ``run.sh`` at both lane counts and, for the fault, also without the
check. The ``abc pdr`` task on the aside fault was started by hand in the
fault's folder.

.. code-block:: text

   runs/scripts/m08_survivor_102/run.sh WORK mutant 6
   runs/scripts/m08_survivor_102/run.sh WORK rtl 6 check
   runs/scripts/m08_survivor_102/run.sh WORK fault 6 check
   runs/scripts/m08_survivor_102/prove.sh WORK prove
   runs/scripts/m08_survivor_102/prove.sh WORK fault
   runs/scripts/m08_survivor_102/prove.sh WORK cover
   cd WORK && sby -f edit.sby prove

Bench group
===========

``signoff run signoff/grw.toml --only lock,design,bench -j 2`` passed on the
branch, whose RTL, testbench and cases are those of d37a05a, with
``bench_throughput_pct`` 100, ``bench_header_latency_cycles`` 16 and
``bench_cycles`` 2787, as before this record. The lock group had no locked
limits to compare beside this checkout.

==================  ================  ================
Group               Items passed      Time
==================  ================  ================
lock                not applicable    0 s
design              14 of 14          8 s
bench               16 of 16          64 s
==================  ================  ================

``make check-cases`` passed.

What was not checked
====================

The proof covers the edit unit alone. It needs no bound on the unit's
inputs, so it holds whatever the rest of the core drives. The ``abc pdr``
task on the aside fault was stopped after 10 minutes while SymbiYosys
replayed its trace in ``smtbmc``, so that trace was not checked, and the
bounded task's trace stands in for it. ``scan_en`` at 1 outside the shift
mode was not considered. The mutant group was not run
again here, since it needs about 23 GB, so survivor 102 remains a survivor of
the draw, with the reason above.
