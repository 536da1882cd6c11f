.. ---------------------------------------------------------------------------
.. r15_frozen_rtl.rst    Frozen RTL through global routing
.. ---------------------------------------------------------------------------

======================================
r15  Frozen RTL through global routing
======================================

Run r15 took the RTL of ba0784a, at which the RTL is frozen, from synthesis
through global routing at eight threads. Against r09 its flow keeps the
RTL's register names through synthesis (8877660), repairs slew, setup and
hold with global-route parasitics before detailed routing (dd234f9), and lets
hold repair use the kit's delay cells (be54220). Run r14 took the RTL of
c7acf58 through the same synthesis, with the flow of dd234f9 and hold repair
on BUFx2 alone, at eight and four threads, and its global route stopped with
overflow. Slack rests on the
typical-only SRAM views, so it is an estimate.

RTL at freeze
=============

The RTL of ba0784a differs from c7acf58 in the template unit alone. A train
of 17 or more back-to-back one-beat frames that carry the append bit with a
template of nonzero length, and leave unchanged, made a sum read in every
cycle, which left the word reads no slot, and overflowed the 16-entry row
queue (record m05). New appending first beats now wait while 11 rows wait.
The following table gives the function results on the frozen RTL.

==========================================  ====================================
Check                                       Result
==========================================  ====================================
lock, design, bench                         2, 14 and 16 of 16 items pass
``throughput_pct``                          100
``header_latency_cycles``                   15
coverage                                    99.95% of lines, 99.87% of branches
mutants                                     28 of 30, 18 of 20 in control
==========================================  ====================================

The survivors are 9, 11, 100 and 110, the same four as on c7acf58. Survivor
100 is answered in m06 and 110 in m04.

Register names
==============

On r08, sign-off's ``rtl`` check left 1,822 registers unpaired, because Yosys
widened ``grw_edit``'s register arrays into rows and recoded
``u_table_ctrl.step_q`` one-hot. flow/synth_canonicalize.tcl, which ORFS
sources right after the RTL is read, now maps register arrays word by word
and keeps every state encoding as written. ``signoff run --only rtl`` on r14's
placed netlist gave:

=========================================  ==============  ==============
Item                                       r08 routed      r14 placed
=========================================  ==============  ==============
Registers whose next state differs         1,822           188
Macro inputs that differ                   265             9
=========================================  ==============  ==============

No real difference was found in what is left. Yosys merged registers that
load the same value, so ``u_walker.walk_order[0]`` went into
``walk_starts[0]`` and lane 0's key register and rule macro address lost their
partner, and ``read_issued`` went into ``read_issued_copy`` with 17 more such
pairs. The diagonal of ``u_walker.chain_q`` always loads 1 and has no reset,
and synthesis replaced it with a constant. Yosys's ``equiv_make``,
``equiv_simple -seq 2`` and ``equiv_induct`` proved the RTL walker equal to
the synthesized one (1,990 of 1,990 points). A synthesis that also sets
``keep`` on every register left only the 16 diagonal bits unpaired, in a trial
on the synthesized netlist alone. That setting is not in r15's synthesis.

Placement and the tree
======================

The following table compares r14 and r15 with r09 (SS, ``func``, placement
parasitics).

==========================================  ==========  ==========  ==========
Item                                        r09         r14         r15
==========================================  ==========  ==========  ==========
Cells after synthesis                       130,101     129,840     130,459
Worst setup slack after repair (ns)         -0.041      -0.037      -0.034
Total negative slack after repair (ns)      -22.9       -10.5       -7.3
Area after repair (um2)                     31,642      31,556      31,580
Setup after the tree (ns)                   -0.241      -0.154      -0.117
Setup after ``cts_setup`` (ns)              -0.071      -0.070      -0.049
TNS after ``cts_setup`` (ns)                -73.6       -63.5       -25.3
==========================================  ==========  ==========  ==========

``signoff run --early`` on r15's placed database passed placement, sdc (30 of
30), constrained (26 of 26) and exceptions (3 of 3), and
scripts/check_floorplan.tcl passed (utilization 50.6%, SLVT 23.9% of
instances, 32 chains holding all 21,188 scan flops). The gate-level reset,
power (13,003 checks, none unknown) and scan shift (32 of 32 chains)
simulations passed on r15's repaired netlist.

Hold repair and the west column
===============================

r14's hold repair inserted 12,554 BUFx2 and met hold (+0.008 ns, area 33,430
um2), but its global route ended with 536 gcells of overflow after 30 passes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841801        439920           52.26%             3 /  0 / 68
   M3             1323889        716986           54.16%             0 /  3 / 82
   M4             1337796        687980           51.43%             6 /  0 / 103
   M5             1911198        726156           37.99%             0 /  4 / 104
   M6             1680936        522924           31.11%             5 /  0 / 139
   M7             1686975        180555           10.70%             0 /  2 / 40
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 293 congested gcells left after 20 passes, 284 lay within 20 um of the
south-west corner, over the ingress port registers in the west always-on
column. Before the tree the column's cells filled 53 to 73% of its 6 um bins;
after the hold repair 91 to 99%, with 1,887 hold buffers in its lower 72 um.
Each ingress port register needs 50 to 100 ps of hold at FF. Its clock
arrives about 100 ps after the mean arrival that the port budgets count from
(570 against 467 ps at SS, of which 38 ps is a band balancing buffer), and
the register paths share nothing but the clock port, so the 5% derates come
in full.

r15's hold repair may use the kit's RVT delay cells, which give about twice a
BUFx2's delay in 1.4 times its area (HB4xp67: 36 ps at FF, 0.102 um2). It
chose HB4xp67 for all of its 5,131 hold buffers, and the west column's bins
now hold 59 to 84%. The cost is setup. HB4xp67 takes 118 ps at SS, and where
it stands ahead of a fanout that also feeds a long path, that path pays it in
full, as the worst path after the repair shows:

.. code-block:: text

   512.5  u_core/u_edit/post_q[4]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   691.6  hold12315/Y (HB4xp67_ASAP7_75t_R)                    117.5 ps
   724.9  rebuffer7029/Y (BUFx6f_ASAP7_75t_L)
  1439.2  u_core/u_edit/accumulator[27][9]$_DFFE_PP_/D         slack -147.9 ps

The following table compares the two hold repairs.

==========================================  ==============  ==============
Item                                        r14 (BUFx2)     r15 (HB4xp67)
==========================================  ==============  ==============
Hold buffers                                12,554          5,131
Area after hold repair (um2)                33,430 (56%)    33,068 (55%)
Worst hold slack (ns)                       +0.008          +0.004
Worst setup slack before hold repair (ns)   -0.071          -0.053
Worst setup slack after hold repair (ns)    -0.094          -0.148
TNS after hold repair (ns)                  -82.7           -151.7
==========================================  ==============  ==============

Global routing
==============

r15's global route ended with no overflow after 10 extra passes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              841795        452249           53.72%             0 /  0 /  0
   M3             1323889        688982           52.04%             0 /  0 /  0
   M4             1337796        630375           47.12%             0 /  0 /  0
   M5             1911198        576094           30.14%             0 /  0 /  0
   M6             1680936        526365           31.31%             0 /  0 /  0
   M7             1686975        131321            7.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2023952 um

With global-route parasitics, before the stage's repair, setup in ``func``
at SS was -0.187 ns (TNS -217.5 ns) and hold -0.039 ns, against -0.231 ns
and -0.103 ns for r09 after its route. The stage's own repair then fixed 90
slew violations (169 buffers) and went on to setup and hold.
Its setup repair (10 passes, 40 minutes with incremental routing) took the
worst setup slack from -0.187 to -0.060 ns and the TNS from -212.7 to -24.5
ns, with 478 buffers inserted, 102 removed and 1,462 cells resized. Its hold
repair then inserted 1,042 delay cells for 1,465 endpoints (worst -0.040 ns)
and met hold with the 10 ps margin. Legalization and the incremental route
of the touched nets were still running when this record was written, so
the stage's final report and database are not in it.

Where the next run starts
=========================

Detailed routing follows from r15's global route, then the ``eco`` stage, the
finish stage, the GDS and a full sign-off run. The next synthesis sets
``keep`` on every register. The port registers' clock arrival, late by about
100 ps against the mean, fails the clocks check's bound (5% of the period or
30 ps) and drives the hold buffers at the ports. The freeze outline (335.88 x
167.94 um, from r15's placed area at 56%) is smaller than the trial outline,
so the side columns must then hold the port registers with their hold delay.
