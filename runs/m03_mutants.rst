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
Two survivors are new, and neither has been examined yet; each needs a test
that shows it.

=========================================================  ==========================================
Survivor                                                   State
=========================================================  ==========================================
11: ``rst_n`` of lane 0 stuck at 1 where the template      not examined; a test that reads the
length is cleared (grw_template)                           template lengths after a core reset
                                                           without writing them is the likely one
108: the value loaded into ``command_table_q`` stuck at    not examined
1 (grw_table_ctrl)
=========================================================  ==========================================
