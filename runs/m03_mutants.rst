.. ---------------------------------------------------------------------------
.. m03_mutants.rst    Mutant run with the bypass_peak run in the bench
.. ---------------------------------------------------------------------------

=======================================================
m03  Mutant run with the bypass_peak run in the bench
=======================================================

``signoff run signoff/grw.toml --only mutants -j 1`` ran once on f3cdd35
(30 minutes, one compiler at a time, beside the r08 flow at eight threads),
the RTL of 43ecfba with the bench's twelfth run, ``bypass_peak``. The RTL
has changed since m02, so the draw is a new one. The group passed, as the
following table shows.

==================  ==========  ===========
Draw                Caught      Limit
==================  ==========  ===========
All mutants         28 of 30    85%
Control mutants     18 of 20    70%
==================  ==========  ===========

Survivors 9 and 99 are those of m01 and m02, with the reasons given in m01.
Two survivors are new. The power run now catches one of them, and no test at
the ports can show the other, as the following table shows.

=========================================================  ==========================================
Survivor                                                   Answer
=========================================================  ==========================================
108: the value loaded into ``command_table_q`` stuck at    power run: a rule write during the table
1 (grw_table_ctrl)                                         clear, read back after it
11: ``rst_n`` of lane 0 stuck at 1 where the template      none at the ports: the table clear writes
length is cleared (grw_template)                           every length before a frame can read one
=========================================================  ==========================================

The group ran again in a clean-clone run of ``make ci`` on 0a0782f, which
holds the power run's new write (30 minutes, one compiler, on the same draw):
28 of 30 caught, 19 of 20 in control, and 108 caught by the power run.
Survivors 9, 11 and 99 remain, with the reasons given.

Survivor 108
============

The table controller takes a command's fields in the first cycle of its
request and starts from the stored fields only when the command has had to
wait, which is the case for a command that reaches the core during the table
clear. The Interface document (section 9.1) requires such a command to wait
for the clear and then be carried out. With the mutant a waiting rule command
runs as a template command on row ROW[5:0], and the rule word keeps its
cleared value. The power run let only a rule read wait for the clear, and a
cleared rule word and a cleared template row both read 0, so the mutant went
unseen.

In each power-up of the power run the first table command is now a rule
write, and a STATUS read just before it must show ISOLATED_ON with CLEAR_DONE
at 0, so the write is known to reach the core during the clear. Both slots of
each bucket in use and two words of four template rows are then read back.
The reference model now keeps CLEAR_DONE at 0 from a power-up until the clear
ends and lets a table command finish the clear before it is carried out, and
the expected reads are taken from it.

The mutation was applied by hand to a copy of the RTL, and the power run was
built and run on it as the bench group does it (Verilator 5.046, the same
flags). It stopped at the read-back of the rule word:

.. code-block:: text

   BENCH FAIL: APB read of 0x018 (operation 156): 0x00000000, expected 0x5a5a3ca0 (test power, time 3261000)

All twelve runs of the same build passed on the RTL as it stands, and so did
``signoff run signoff/grw.toml --only lock,design,bench -j 2``.

==================  ================  ================
Group               Items passed      Time
==================  ================  ================
lock                2 of 2            0 s
design              14 of 14          8 s
bench               16 of 16          55 s
==================  ================  ================

Survivor 11
===========

No test at the ports can show this mutant, for the reason that m01 gives for
the same reset. Each release of the core reset starts the table clear, which
writes every template row with length 0 before it sets CLEAR_DONE. The
sequencer selects the core only in ON, and reaches ON only from ISOLATED_ON
with CLEAR_DONE at 1 (Interface, section 7.2). A template length is read only
for the first beat of a frame in the core, and TBL_CMD cannot read it back
(Interface, section 6.4). A frame that appends a template not written since
the reset therefore reads length 0 with or without the reset. While
``scan_mode`` is 1 the core reset is held off in both designs.

To check this, the mutation was applied to a copy of the RTL together with a
check that stops the simulation when a template length is read before its row
has been written since the last core reset. All twelve runs passed on it, and
the check did not fire.
