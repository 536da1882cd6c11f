.. ---------------------------------------------------------------------------
.. m05_template_train.rst    One-beat appending trains on the template unit
.. ---------------------------------------------------------------------------

===================================================
m05  One-beat appending trains on the template unit
===================================================

A one-beat frame that carries the append bit and names a template row of
nonzero length reads that row's sum at its first beat, even when it then
leaves unchanged (Specification, section 2.6). A train of such frames back to
back pushed more rows into the template unit's 16-entry queue than the word
reads could take. The RTL of 61ee479 admits these first beats without limit,
and the working tree's template unit holds the first beat of an appending
frame while 11 rows wait (Specification, section 3.3).

The short run of the bench now has a second part, written from the
Interface and the Specification and generated with the rest of the run by the
reference model. The bench already had twelve runs, the most that signoff
allows, so the trains were added to an existing run rather than as a new one.
The first 240 frames of the short run are unchanged. The second part is
listed in the following table.

==============================  ================================================
Part                            Content
==============================  ================================================
Template rows 40 to 48          lengths 1 to 8 in random order, row 48 length 0
Trains                          14 trains of 40, 17, 16, 15, 60, 11, 12, 14, 1,
                                25, 18, 5, 33 and 24 one-beat frames, back to
                                back at full rate
Frames of a train               not Geneve (VXLAN port, TCP, Geneve version 1,
                                IPv4 options, ARP, under 14 bytes) or cut inside
                                the options; append bit set with rows 40 to 47,
                                some with row 48 or without the append bit
After each train                2 to 5 appending Geneve frames of 64 to 192
                                bytes, each with another row
After the third train           20 one-beat Geneve frames that all append
Back-pressure                   ``m_axis_tready`` low for 40 cycles in the 60
                                frame train and 90 cycles in the 18 frame
                                train, random over the 33 frame train
==============================  ================================================

The generator checks each unchanged frame against the model, so every train
frame leaves as it entered and every appending Geneve frame leaves changed.
The run has 610 frames in 1,095 beats.

Old RTL
=======

The bench was built as the bench group builds it (Verilator 5.046, the flags
of signoff's build script) on a copy of the RTL with ``grw_template.sv`` from
61ee479, and run with ``+test=short``. It stopped in the first train:

.. code-block:: text

   [4669000] %Error: grw_template.sv:357: Assertion failed in grw_tb.dut.u_core.u_template: 'assert' failed.

The line is the queue check ``assert (!(row_push && (rows_held ==
5'(ROW_DEPTH))))``. The same build run with ``+verilator+noassert`` hung, and
the bench's watchdog ended it:

.. code-block:: text

   BENCH FAIL: watchdog after 20001 cycles: 280 of 610 packets out, 290 started (test short, time 17061000)

Frame 280 is the first appending Geneve frame after the 40 frame train.
Copies of the run in which every train had one length were run on the same
build. Trains of 14 to 40 frames fired the assertion, and trains of 1, 8 and
12 passed. With assertions off, trains of 24 and 40 hung and the others
passed. No frame left with another frame's template row in any of these
runs, so the overflow of the edit unit's skip count was not shown at the
ports.

Working tree
============

On the working tree's RTL, ``signoff run signoff/grw.toml --only
lock,design,bench -j 2`` passed on cd62c48, as the following table shows.

==================  ================  ================
Group               Items passed      Time
==================  ================  ================
lock                2 of 2            0 s
design              14 of 14          8 s
bench               16 of 16          48 s
==================  ================  ================

All twelve runs passed, the short run in 6,698 cycles. The two figures that
the bench measures against the specification's goals kept their values, as
the following table shows.

=========================  ==============  ================
Figure                     Goal            With the trains
=========================  ==============  ================
throughput_pct             at least 100    100
header_latency_cycles      at most 15      15
=========================  ==============  ================

``make check-cases`` passed. Coverage, mutants and gate-level simulation were
not run with the longer short run.
