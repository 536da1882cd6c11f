.. ---------------------------------------------------------------------------
.. m04_survivor_110.rst    Survivor 110, metadata sums on later beats
.. ---------------------------------------------------------------------------

=================================================
m04  Survivor 110, metadata sums on later beats
=================================================

The mutant group on the RTL of c7acf58 left four survivors, one of them new.
Survivor 110 holds ``read_first`` at 1 where ``grw_action`` loads
``meta_sum_q``, so the metadata sums load on every header beat in the read
cycle and not only on a frame's first beat. The change is the one that m01
lists as survivor 107, drawn again under a new number after the RTL changed.
No input sequence at the ports can show it, for the reason given below. The
reason was checked in simulation on all twelve bench runs and by a proof on
the header path, and both checks were seen to fail on a copy with a fault.

The sums and their registers
============================

The sums of the metadata words M0 to M2 are built over three cycles beside a
beat, as the following table shows. The first action stage reads
``meta_sum_q`` for each overwrite option of the beat that it holds, and uses
it only in the UDP checksum terms (Interface, section 4.5).

======================================  ==================================  ==========================================
Register                                Loads                               From
======================================  ==================================  ==========================================
``walk_meta_q``                         as a beat enters the steer stage    ``slot_user[walk_slot][95:0]``
``read_meta_q``, ``read_pair_q``        in every cycle                      ``walk_meta_q``
``meta_sum_q``                          as a beat leaves the read cycle,    ``read_meta_q``, ``read_pair_q``
                                        first beats only (every beat with
                                        the mutant)
======================================  ==================================  ==========================================

With the mutant a later header beat reloads the sums from its own words.
The outputs can differ only if those words differ from the words of its
frame's first beat.

Why no sequence at the ports shows it
=====================================

The parser gives a first beat the slot after the last one taken, and every
later header beat the slot of its frame's first beat, which only a taken first
beat changes. The walker carries the slot with the beat, and ``walk_slot`` is
the slot of the beat that moves into the steer stage. ``walk_meta_q`` and the
steer stage's beat registers share one enable, so ``walk_meta_q`` holds the
words of the beat in the steer stage through all its passes and through the
hold of a table access. The read-cycle registers load in every cycle beside
the read stage's beat, and the read stage never holds. Each loaded value
therefore belongs to the beat that the first action stage holds in the next
cycle.

A slot's sideband is written only while a first beat is offered with a slot
free, into the slot that the beat will take. A slot is free only after the
descriptor of the frame that held it has entered the output register, which
follows the frame's last header beat through the second action stage. The
parser marks that beat complete and sends no later beat of the frame into the
header path. With six slots, the slot written is never that of a frame whose
header beats are still in the path. A first beat that waits (steer hold,
template sum hold) writes the same values again, because the ingress register
keeps an offered beat until it is taken. A first beat that the sequencer turns
to the bypass path leaves a slot that the next core frame writes before it
uses it. The write is made at the latest on the edge that takes the first
beat, at least one edge before that beat enters the steer stage. From then
until the frame's last header beat has left the read cycle, the slot holds
bits 95:0 of the frame's own ``s_axis_tuser``.

Every frame in the core begins with a first beat. A frame starts at the first
beat after a reset and after every beat with ``tlast`` (Interface, section
2.1). The selects change only at frame boundaries (section 7.5). The core is
reset alone only in RESET_DOWN and RESET_UP, while the traffic takes the
bypass path (sections 7.3 and 7.4), and ``rst_n`` resets the ingress with the
core (section 8.2). A later header beat therefore always follows its own first
beat through the read cycle.

On a later header beat the mutant thus loads sums computed by the same logic
from the same 96 bits as at the frame's first beat, and ``meta_sum_q`` keeps
its value. Frames that are not Geneve, frames cut inside their headers,
one-beat frames, frames held by ``m_axis_tready`` or by a full set of slots,
appending frames held by the template sum, beats of several passes and table
accesses all fall under the same argument, since none of them changes the
slot that a beat names or writes a slot in use. The bypass path does not use
the header path at all.

The argument holds for ``scan_en`` = 0. The Interface document (section 1.1)
holds ``scan_en`` static outside the shift mode, and the functional mode sets
it to 0. With ``scan_en`` at 1 every clock gate of the action unit is open,
the slot registers load in every cycle, and both designs leave the
specification.

Simulation check
================

The mutation was applied by hand to a copy of the RTL, and a check module was
bound into ``grw_action``. It compares ``meta_sum_q`` before and after every
load made on a later header beat, and stops the run if the value changed.

.. code-block:: systemverilog

   always @(posedge clk) begin
     before_q     <= meta_sum_q;
     later_load_q <= rst_n && read_valid && !read_first;
     if (later_load_q && (meta_sum_q != before_q)) begin
       $error("M110 CHECK: meta_sum_q changed on a non-first beat: %h to %h", before_q, meta_sum_q);
     end
   end

The bench was built as the bench group builds it (Verilator 5.046, the same
flags, 53 s and 0.66 GB), and its twelve runs were started as the group starts
them. Every run printed BENCH PASS and no BENCH FAIL, and no load changed the
sums, as the following table shows. Loads are counted per pass through the
read cycle, and the last column counts later beats in the first action stage
with an overwrite option that reads the sums.

==============  ==============  ==============  ==================  ========
Run             First beats     Later beats     Later beats read    Changed
==============  ==============  ==============  ==================  ========
workload        420             420             315                 0
latency         102             147             52                  0
mixed           117             89              29                  0
short           240             129             29                  0
template        120             83              11                  0
cut             331             357             167                 0
resets          167             135             30                  0
options         59              184             47                  0
rules           150             169             81                  0
power           80              73              20                  0
backpressure    283             296             89                  0
bypass_peak     0               0               0                   0
Total           2,069           2,082           870                 0
==============  ==============  ==============  ==================  ========

To see the check fail, a second copy also had the walker name the next slot
on later header beats. The check stopped eleven runs at their first such
beat, and ``bypass_peak``, which sends no frame through the core, passed:

.. code-block:: text

   [963000] %Error: m110_check.sv:46: Assertion failed in grw_tb.dut.u_core.u_action.u_m110_check: M110 CHECK: meta_sum_q changed on a non-first beat: f7ec6a28723bd557dd6a6b2f to 000000000000000000000000

Built without the check, the same copy failed the same eleven runs on the
bench's own comparison, for example:

.. code-block:: text

   BENCH FAIL: output packet 0 beat 0 differs from the model (test workload, time 968000)

The walker fault alone changes only words that the RTL never loads into the
sums, so these failures come from the mutant. The bench therefore fails the mutant as soon as
a later beat reads another frame's sideband, and only the design keeps that
from happening.

Proof on the header path
========================

A harness joined the parser, walker, steer stage and action unit as the core
joins them, with every other input free: beat data, byte count, ``tlast``,
``tuser`` and valid of the offered beat, the beat buffer's ready, the template
sum hold and FIFO, the table accesses, the lane results and ``desc_ready``.
The first-beat flag followed the ingress register's rule (1 after a reset and
after each taken beat with ``tlast``), the reset was asserted in the first
cycle and free after it, and registers without a reset started at any value.
In the copy used for the proof each clock gate was replaced by an enable on
``clk``, which behaves the same while ``scan_en`` is 0. The assertion, placed
in that copy of ``grw_action``, states that a later header beat in the read
cycle carries the metadata words of the last first beat there:

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     formal_read_words_q <= walk_meta_q;
     if (read_valid && read_first) begin
       formal_first_words_q <= formal_read_words_q;
     end
   end

   always_comb begin
     if (rst_n && read_valid && !read_first) begin
       assert (formal_first_seen_q && (formal_read_words_q == formal_first_words_q));
     end
   end

Equal words give equal sums, since ``read_meta_q`` and ``read_pair_q`` are
functions of ``walk_meta_q`` alone and load in every cycle. SymbiYosys ran the
harness with Yosys 0.69 and the slang front end, and the results are given in
the following table.

=====================================  ================  ==============================================
Task                                   Time, memory      Result
=====================================  ================  ==============================================
RTL, ``abc pdr``                       141 s, 0.26 GB    property proved, no depth bound (frame 12)
walker fault as above, ``abc pdr``     8 s               assertion fails at step 5
RTL, cover, ``smtbmc yices``           5 s               later header beat in the read cycle at step 6,
                                                         later beat of a seventh frame, in a slot used
                                                         before, at step 10
=====================================  ================  ==============================================

The same check written on the sums themselves, in the mutant's copy, was
much slower for the solvers. Bounded model checking of it did not finish step
9 within five minutes, and ``abc pdr`` stopped unfinished at a 15-minute limit,
so the check on the words was used instead.

Bench group
===========

``signoff run signoff/grw.toml --only lock,design,bench -j 2`` passed on
8877660, whose RTL is that of c7acf58, with ``bench_throughput_pct`` 100,
``bench_header_latency_cycles`` 15 and ``bench_cycles`` 2717. The bench, model
and cases are unchanged by this record.

==================  ================  ================
Group               Items passed      Time
==================  ================  ================
lock                2 of 2            0 s
design              14 of 14          8 s
bench               16 of 16          51 s
==================  ================  ================

What was not checked
====================

The proof covers the header path alone, with the ingress given by its
first-beat rule and not by its RTL, and with the clock gates replaced by
enables. That the core only ever starts at a frame boundary rests on the
sequencer and ingress RTL and the Interface document, as argued above, and not
on the proof. ``scan_en`` at 1 outside the shift mode was not considered. The
mutant group was not run again here, so survivor 110 remains a survivor of the
draw, with the reason above.
