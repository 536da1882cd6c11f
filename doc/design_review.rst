=========================
Mandaue-GRW Design Review
=========================

The plan of Mandaue-GRW was reviewed before design work began, against the
requirements alone, in three independent readings: ordinary operation, limits
and mode changes, and budgets. Each finding was shown by a concrete case worked
through the plan, and the plan was fixed before the RTL was started. Later
changes to the architecture were reviewed in the same way. The fixes are part
of the Specification and the Interface document, which are cited by section.

=====================
1  Review of the plan
=====================

The findings on the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1500-byte frame with its options in beats 0 and 1 had its descriptor
       completed only at its last beat, so its first beat left 27 cycles after
       its last header beat. A frame over 128 beats filled the beat buffer
       before ``tlast`` and deadlocked.
     - serious
     - The ``tlast`` and byte count of each beat are stored beside the buffer,
       frames pass cut-through, and the descriptor carries only the edits and
       the sideband (Specification, section 2.2).
     - latency run with spaced 1500-byte frames, mixed run, backpressure run
       with frames longer than the buffer
   * - R2
     - A 5-beat IPv6 frame with options up to beat 4, followed back to back by
       a 64-byte frame, left the second frame 16 cycles after its header with
       a 12-cycle pipeline, because it waits behind the first. Header depths
       differ by up to 5 beats.
     - serious
     - A 10-cycle pipeline, with the hashes in the walker and the patch beside
       the second compaction stage, and an edit window that holds the header
       beats and one more (Specification, sections 2.3 and 2.5).
     - latency run with deep-then-shallow trains, ``header_latency_cycles``
       within the specification's 15
   * - R3
     - A template rewrite between a frame's action stage, which takes the
       length and sum, and its macro read of the words gave the frame the old
       length and sum with the new words, so its UDP checksum was wrong.
     - serious
     - A template write is held while a frame in flight appends a template,
       and new appending frames wait for the write (Interface, section 9.1).
     - template run, ``m_axis_tready`` high and held low
   * - R4
     - The lengths and sums of 64 templates in flops need about 1,300 flops,
       against 200 planned for the template unit.
     - minor
     - Lengths are kept in flops, the sum is computed from a row read at the
       first beat, and the unit is budgeted at 300 flops (Specification,
       section 2.1).
     - first synthesis report by module
   * - R5
     - Back-to-back 3-beat frames needed 4 writes and 3 reads of the
       single-port buffer macros in 6 cycles of alternating slots, so
       ``throughput_pct`` read 75, and 50 when each beat was a half write.
     - serious
     - Each pair is written once, when full. An unpartnered beat is read from
       the pair register, a full pair waiting for its slot is held in a second
       pair register, and a pair shared by two frames is read once
       (Specification, section 3.2).
     - workload run at ``throughput_pct`` 100, short run
   * - R6
     - After power-up the unwritten half of the last pair left under ``tkeep``
       0 as unknown bytes, and an option hashed to an unwritten rule word read
       an unknown valid bit.
     - serious
     - Bytes with ``tkeep`` 0, and all data while ``tvalid`` is 0, are driven
       to 0 before the clamps. The table controller clears each rule word and
       template row before TABLES_VALID can be set (Specification, section
       3.4).
     - four-state power-up simulation on the final netlist with a partial last
       beat and rules in a few buckets, rules run
   * - R7
     - With synchronous resets, ``s_axis_tready`` kept its 1 for the edge after
       ``rst_n`` fell, so the source counted a beat that the reset discarded.
       ``m_axis_tvalid`` and ``apb_pready`` behaved alike.
     - serious
     - Each is ANDed with the output of its own reset synchronizer, which
       falls at once (Interface, section 8.1).
     - resets run
   * - R8
     - A 64-byte frame whose option length ran to byte 89 was edited over the
       bytes of the following frame, with its lengths cut by 40 bytes.
     - serious
     - Each header end, the option area end and each option end are compared
       with the frame length known at ``tlast``, and a cut frame is forwarded
       unchanged and counted (Interface, section 3.2).
     - cut run
   * - R9
     - Port registers must arrive within 42.7 ps of the mean over all ``clk``
       registers, and most of those sit behind the PD_SW clock gate, whose
       extra stage delays them.
     - serious
     - The band, bypass and switched branches are built to one latency, with a
       strong trunk gate, equal levels and delay on the band's leaves after the
       tree (Specification, section 5.7).
     - ``signoff run --only timing``, port skew in ``func`` and ``bypass`` at
       both corners
   * - R10
     - An append longer than the delete made each 3-beat frame leave as 4
       beats, so a figure taken at the ingress fell to three beats in four
       cycles, 75.
     - serious
     - The peak-load frame is fixed at 192 bytes in and out, and the figure
       counts the busier side of each frame (Interface, sections 5.1 and 5.2).
     - workload run at ``throughput_pct`` 100, options run with growing edits
       and the egress busy in every cycle
   * - R11
     - The kit's macro views charge about 1.3 pJ on each clock edge, about
       3.2 mW a macro, which sign-off added to the specification's per-macro
       figures, so the drop check ran 16 to 43 mW above the peak.
     - minor
     - The flow and sign-off read run-time copies of the views with that
       internal power removed (Specification, section 3.5).
     - sign-off power check, macro power 24.0 mW for the 11 macros at
       ``LANES`` = 6 (27.0 mW for the plan's 13)
   * - R12
     - The 707 pins of a stream need 34 to 68 um of edge on M4, and with a
       24 um band along the south edge hundreds of always-on pins lay beside
       PD_SW on long unbuffered nets.
     - minor
     - PD_AON gains a column along each side edge, with the stream pins,
       buffers and port registers in its lower 70 um, and PD_SW is the
       rectangle between (Specification, sections 5.2 and 5.4).
     - CI floorplan script (pin sides and layers, no always-on cell outside its
       fence), sign-off IR check on VDD, bypass IR script

==========================
2  Review of later changes
==========================

The power sequence, scan and classification were changed after the plan, and
the findings on those changes are listed in the following table. Each is fixed
in the Specification or the Interface document at the section given.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 12 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - The ``pwr_req`` flop sits in a PD_AON chain, so shifting sent power-off
       requests, and the controller could remove VDD_SW while the PD_SW chains
       shifted.
     - serious
     - The port is the flop ORed with ``scan_mode``, so it holds its power-on
       value through scan.
     - fixed in Specification 4.4 and Interface 7.6
     - scan shift simulation (``pwr_req`` never changes), power run
       (``pwr_req`` 1 while ``scan_mode`` is 1)
   * - C2
     - A template write during traffic gave a wrong UDP checksum, or a
       deadlock, when the appending frame was held at the action stage after
       its sum read.
     - serious
     - While a write is pending, a new appending frame is held at the core
       input before its sum read. Frames count as in flight from that read
       until the edit unit has used their template words.
     - fixed in Interface 9.1
     - template run
   * - C3
     - With ``m_axis_tready`` low at power-up, frames in the egress register
       and the two bypass stages were left behind when the egress switched to
       the core.
     - serious
     - BYPASS_DRAIN comes before ON. The ingress stops at a frame boundary, the
       bypass path empties and the egress reaches a boundary, and only then do
       both ends switch and the bypass clock stop.
     - fixed in Interface 7.2 and 7.4
     - power run with back-pressure during power-up
   * - C4
     - Table replies were clamped in ISOLATED_ON, so reloads and readbacks hung
       or read 0. A table access racing the move from DRAIN to ISOLATE hung,
       and a command in OFF had no answer.
     - serious
     - Table replies have their own clamp enable, released in ISOLATED_ON after
       reset. DRAIN waits for table accesses to finish. Commands in states that
       are not table-open complete at once with ``pslverr`` from PD_AON.
     - fixed in Specification 4.2 and Interface 6.4 and 9.1
     - power run
   * - C5
     - A reset on ``rst_n`` alone left the sequencer without a safe state, and
       ENABLE and TABLES_VALID kept their values from before the reset.
     - serious
     - ``rst_n`` puts the sequencer in WAKE with isolation asserted and power
       requested. Every pass through WAKE clears ENABLE and TABLES_VALID in the
       APB domain, and the clear is acknowledged before ISOLATED_ON can be
       left.
     - fixed in Interface 6.3 and 8.2
     - resets run
   * - C6
     - Editing the first fragment of an IPv4 datagram changed lengths that
       reassembly relies on, and a later fragment could be taken for Geneve by
       the bytes at the UDP port offset.
     - serious
     - IPv4 frames with MF set or a nonzero fragment offset are forwarded
       unchanged and counted as NOT_GENEVE.
     - fixed in Interface 3.1 and 3.3
     - mixed run with first, middle and last fragments

========================
3  Verification findings
========================

Faults found while verifying the RTL and its netlists against the
Specification, the Interface document and the reference model are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 12 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - V1
     - The testbench compared outputs with ``!=``, which a four-state
       simulator takes as a match on an unknown bit. In the gate-level power
       simulation of the placed netlist of run r05, bytes 3 to 9 and 14 to 37
       of the second beat of the first frame after power-up were unknown and
       the run still passed.
     - serious
     - Outputs, the zero check while ``m_axis_tvalid`` is 0 and STATUS are
       compared with ``!==``, and an unknown ``m_axis_tvalid``,
       ``s_axis_tready`` or STATUS fails the run.
     - fixed in the testbench
     - every run; the gate-level power simulation now fails on that beat
   * - V2
     - In the gate-level power simulation (run r05, placed) bit 0 of the edit
       unit's ``frame_words_sent`` stays unknown after power-up. At the first
       chunk of the first frame its next value is 1 whatever the flop holds,
       but the netlist forms it through logic in which the flop's own value
       reconverges, so the cell-level simulation cannot resolve it. The
       unknown passes through ``chunk_before_end``, ``template_offset_q`` and
       the accumulator to ``m_axis_tdata``. A four-state simulation of the
       RTL's word-level netlist, with every core register and macro word set
       unknown at each power-down and power-up, has no unknown at the outputs.
     - minor
     - None in silicon, which computes the known value. A synchronous reset
       of ``frame_words_sent`` would let the gate-level simulation resolve it.
     - fixed in 7a97b52: ``frame_words_sent`` has the synchronous reset of
       the other frame registers
     - gate-level power simulation of run r07: no unknown at
       ``m_axis_tdata``
   * - V3
     - No run cleared POWER in WAKE, powered down from ISOLATED_ON or sent a
       frame of more than 33 options, so three sequencer exits and the option
       count's saturation were never exercised.
     - minor
     - The power run abandons a power-up in WAKE and powers down from
       ISOLATED_ON with the tables loaded. The options run sends frames of 34,
       47 and 63 options.
     - fixed in the testbench
     - power run, options run
   * - V4
     - The written netlist drove ``scan_out[31:24]`` twice: from the last flop
       of each always-on chain and from the tie buffers that the stitching
       left on the ports' old nets. Icarus refused the netlist and the
       always-on chains read unknown.
     - serious
     - The stitching removes a tail's old drivers once they have no load.
     - fixed in 48da483
     - scan shift simulation, 32 of 32 chains (r06, r07)
   * - V5
     - The switched chains' last flops have no reset, and their clamps opened
       with the data clamps, so ``scan_out`` showed unknown state of the core
       in functional mode after power-up.
     - minor
     - The scan clamps open with ``scan_mode`` alone.
     - fixed in 48da483
     - gate-level power simulation (r07)
   * - V6
     - In ``shift`` the asynchronous inputs ``rst_n``, ``pwr_ack`` and
       ``apb_presetn`` carried 20% of the 10 ns shift clock, 2,000 ps, under a
       bound of 853.333 ps, so their paths failed by 1,800 ps in any layout.
     - minor
     - They carry their functional budgets in ``shift`` too.
     - fixed in 109034e
     - ``shift`` timing after the tree (not run since the fix)
   * - V7
     - The power run holds ``scan_mode`` at 1 while VDD_SW is off, to show
       that ``pwr_req`` stays 1 under scan. ``scan_mode`` opens every clamp, so
       the four-state power simulation sees ``clear_done_q`` of the APB unit
       and ``scan_out`` unknown in that step. Scan is specified only with
       ``pwr_ack`` at 1.
     - minor
     - The four-state power simulation leaves that step out
       (``+skip_scan_off``); the RTL runs of the bench keep it. The design is
       not changed.
     - fixed in the testbench
     - gate-level power simulation of r08's tree-repaired netlist, with the
       shared tail buffers put back: 13,003 checks, none unknown
   * - V8
     - In the four-state power simulation of r08's netlist after the clock
       tree, ``m_axis_tdata[127]`` is unknown in the first frame after the
       first power-up (1,743.5 ns). The scan reorder after the tree took a
       repair buffer that fed both a chain's scan output and functional
       logic as the chain's tail, and moved it with its functional loads to
       the chain's new last flop. On chain 23 the core's data bit 127 came
       from ``accumulator[2][177]``, not yet written, in place of
       ``accumulator[0][151]``. On chain 1 four walker gates came from
       ``u_steer/word_sum_q[103]`` in place of ``chain_q[1]``.
     - serious
     - A buffer that feeds other loads stays with the old last flop, and the
       chain joins the load after it.
     - fixed in flow/scan_order.tcl; r08's tree-repaired database mended
       by runs/scripts/r08_restore_tails.tcl before its global route
     - gate-level power simulation after the tree; equivalence in sign-off
   * - V9
     - With the tree built, ``apb_presetn`` misses its 853.333 ps bound by
       115 ps at SS (r08 after hold repair, placement parasitics). The bound
       still counts the port's 800 ps budget and the 182 ps latency of the
       ``apb_pclk`` reference pin, which ``-ignore_clock_latency`` does not
       remove. Before the tree the reference had no latency and the path
       passed.
     - minor
     - ``apb_presetn``'s bound is one APB period (4,000 ps), since its
       synchronizer runs on ``apb_pclk``, in all three modes.
     - fixed in the constraints
     - timing of the routed run, every mode
   * - V10
     - After the tree the enables of the unit clock gates fail setup by up to
       197 ps (r08, SS, placement parasitics). Each enable depends on the
       late ``out_ready``, ``rd_ready`` or ``desc_ready``, and synthesis put
       that select at the front of the cone, so the capture gate's enable
       runs 16 levels after ``out_ready`` (about 711 ps), while the gate's
       clock pin stands about 250 ps above its registers. Cloning the gates
       by location gained about 36 ps and lengthened the enable nets.
     - serious
     - Each enable's two answers are formed from registers alone and the
       late ready signal selects one in a module of its own
       (``grw_late_select``), with kept copies of ``frame_active`` and
       ``read_issued`` for the control loads; the bench passes with the same
       cycle counts.
     - fixed in c7acf58: the capture gate's enable arrives at 461 ps
       against 648 ps with ideal clocks (r09), and after the tree the worst
       paths end elsewhere
     - timing after the tree (r09); the bench

===============================
4  Changes after the RTL freeze
===============================

The RTL was frozen at ba0784a. The changes made to it since then, each called
for by sign-off, by the timing of a later run or by a failing case, are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 27 12 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - F1
     - In run r21 at the end of its global route, timed at SS with placement
       parasitics, 2,658 endpoints missed setup. 1,387 of them started at
       ``m_axis_tready`` (worst -86.9 ps, TNS -69.5 ns), 704 of those in the
       egress skid entry, because the ready selected both egress entries. 608
       ingress registers missed by up to 50.5 ps behind the table
       controller's ``rule_wr``, whose net runs to the rule macros of every
       lane and on through the steer hold, the parser and the clamps.
     - serious
     - The skid entry loads every beat accepted while the egress register is
       full, whether or not the port takes the register's beat, so the ready
       selects the egress register alone. The egress register's next value
       is prepared from flops for either value of the ready, which picks one
       in ``grw_late_select`` as the last gate of each bit. The steer hold
       takes a flop of its own (``rule_access_q``), set with either rule
       strobe, in place of the OR of ``rule_wr`` and ``rule_rd``, and an
       assertion checks that the two agree.
     - fixed in a539369
     - ``signoff run --only lock,design,bench`` (16 of 16,
       ``throughput_pct`` 100, ``header_latency_cycles`` 15), ``--only
       coverage`` (99.955% of lines and 99.873% of branches, as before),
       ``--only mutants`` (90% caught, 90% in control logic, on the new draw),
       the equivalence proof of runs/scripts/f1_egress and the review in
       section 4.1
   * - F2
     - Sign-off's rtl check on run r16t found 188 of 21,489 registers that
       differ from the RTL. The 16 diagonal bits of ``u_walker`` ``chain_q``
       always load 1 and have no reset, and Yosys replaced them by a
       constant. Yosys merged the other 172 with registers that load the
       same value.
     - minor
     - A chain entered at a word always visits that word, so the diagonal is
       built as a constant beside the register and is not registered.
       Synthesis keeps every register, which stops the merges.
     - fixed in d5aa4da
     - bench, design and coverage on the changed RTL (99.955% of lines,
       99.873% of branches). Runs from r18 on take its synthesis, and no
       full sign-off run has judged it yet.
   * - F3
     - With a template write held by appending frames under back-pressure,
       ``apb_presetn`` was asserted for 20 ``clk`` cycles, and software then
       wrote rule bucket 77. The write completed with ``pslverr`` = 0, and a
       read of the bucket returned 0. The ``clk`` side of the APB unit is
       reset by ``rst_n`` only, so the old command kept running, and its
       reply answered the new request, which was never served. A STATUS or
       counter read after the reset got the old reply in the same way.
     - serious
     - A flag marks a command whose synchronized request falls while it
       runs, and its reply is dropped. STATUS and counter reads are answered
       meanwhile, and a new table command waits for the old one and is then
       carried out on its own. The table controller starts an access four
       cycles after staging the command fields, and a command whose request
       falls before then is abandoned, because an APB reset at the staging
       edge could otherwise give it reset or mixed fields.
     - fixed
     - the resets run (the case above, a counter read after the reset, and
       an APB reset swept over the start of a rule write, which reaches the
       abandon path)
   * - F4
     - Software cleared POWER in ON, the sequencer drained to REQUEST with
       ``pwr_req`` at 0, and the controller took 3 us to lower ``pwr_ack``.
       Software set POWER again and ``rst_n`` was pulsed for 8 cycles. The
       sequencer entered WAKE with ``pwr_req`` at 1, saw the old
       ``pwr_ack`` of 1, and ran the core reset and the table clear while
       VDD_SW was off. The controller could then no longer lower
       ``pwr_ack``, because ``pwr_req`` was 1.
     - serious
     - ``rst_n`` puts the sequencer in REQUEST with ``pwr_req`` at 0. REQUEST
       looks at ``pwr_ack`` only after 16 cycles, so that the synchronizer
       shows a value sampled after ``pwr_req`` fell, and OFF follows once it
       reads 0. ``pwr_req`` rises only in WAKE, entered from OFF, so a
       ``pwr_ack`` of 1 seen in WAKE follows the last fall of ``pwr_req``.
       The 16-cycle wait also closes a path without a reset: POWER cleared in
       WAKE just as the controller raised ``pwr_ack``.
     - fixed
     - the power run (the case above, alone and with ``apb_presetn``) and a
       check in every run that ``pwr_req`` never rises while ``pwr_ack`` is 1
   * - F5
     - Back-to-back one-beat frames that all append a template ran at two
       frames in five cycles against the one in two that the Specification
       gives in section 2.6. A word read could not follow another word read,
       and the loop from a freed descriptor slot through the next first beat
       to its sum read left the template macro idle in one cycle of five.
     - minor
     - A word read may follow another while the edit unit holds no row, table
       reads go ahead of word reads, and an appending first beat waits one
       cycle behind another while a row will still wait for its word read,
       so the sum and word reads alternate.
     - fixed
     - the template run (60 such frames with ``s_axis_tready`` low for at
       most 62 cycles; 55 measured)
   * - F6
     - A deep frame that lost every third option was followed back to back by
       shallow frames, which left 16 cycles after their last header beat. A
       spaced frame whose only option of three words was deleted left at 11
       cycles against 10. A stream of frames that lost four options each held
       ``s_axis_tready`` low and reached 48 cycles. An output beat left only
       from 18 words, or 17 known to be in the frame, and a frame's last beat
       left a cycle after its last chunk, before which the next frame's first
       chunk could not enter.
     - serious
     - An output beat leaves at 17 words, since chunks before a frame's last
       hold only whole words. The first chunk takes two whole beats and each
       later chunk one beat, so compaction runs a beat ahead of the output,
       and the action unit keeps the first chunk's controls in each slot by
       view word. A first chunk that cannot make a beat alone enters above the
       previous frame's last beat. The chunk before a last beat of 63 or 64
       bytes takes that beat's bytes 62 and 63 in place of a chunk of their
       own, and a short first chunk also enters above such a beat, sharing
       word 16 with it. A spare beat register refills the slot in the cycle
       in which a frame's last chunk goes. A one-beat frame also enters
       above the last beat ahead, with its output fields held aside, so that
       the first chunk behind it can do the same. Appending trains behind a
       deep frame also needed a third template row in the edit unit.
     - partly fixed: a spaced IPv4 frame that loses more than 15 of view
       words 13 to 31 leaves at 11 to 13 cycles (signoff/pending). The
       latency run's streams behind last beats of 63 or 64 bytes, behind
       one-beat frames and behind runs of one to three of them stay within
       13 cycles with ``s_axis_tready`` at 1, and its stream of 140 frames
       within 11.
     - the latency run (deep and shallow trains at 15, spaced frames, the
       stream of 140 frames, the streams behind last beats of 63 or 64
       bytes, behind one-beat frames and behind runs of them, appending and
       template command trains held to 15)

4.1  Review of F1
-----------------

F1 was reviewed against the Specification and the Interface document by
working the cases of the following table through the RTL of 6c5ca44, before
the egress register's late select was added. The egress unit of the frozen
RTL and the changed one were also put side by side from reset, with every
input free, and a k-induction proof (SymbiYosys, depth 3) showed that they
drive every output alike. The proof was run again with the late select
(runs/scripts/f1_egress/run.sh, PASS), and with its hold term broken the
bounded check fails at step 3, as it should. The same kind of proof shows
that the table controller's assertion holds in every state after reset; its
files were not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Result
   * - ``m_axis_tready`` low and high against every state of the egress
       register, the skid entry and the accepting handshake, in both path
       selects
     - Holds. The new loads happen only while the skid entry is empty and
       the port takes the egress register's beat, in a cycle in which the
       egress register loads the same beat. The valid flags, the readies and
       the egress register are unchanged, and the skid entry holds the same
       beat as before whenever its flag is set. The bench reaches all ten
       states that can occur, for the core path in the backpressure run and
       for the bypass path in the power and resets runs. A copy of the RTL
       with the skid load of either path removed fails those runs.
   * - reset
     - Holds. Every entry select is ANDed with the reset, so the skid entry
       loads 0 in reset as before.
   * - clamps and ``scan_mode``
     - Holds. The skid entry takes the core beat only with the core path
       selected. ``scan_mode`` opens the clamps but does not change the
       select.
   * - power-down and the path switch at frame boundaries
     - Holds. The boundary flag that the sequencer reads is unchanged, and
       the outputs are equal for any sequence of path selects, so no frame is
       split or reordered and the data ports read 0 while ``m_axis_tvalid``
       is 0. The bench's power and bypass_peak runs pass.
   * - unknown values in the four-state power simulation
     - Holds by inspection. While VDD_SW is off the core path is not
       selected and the clamped core beat is 0, so the skid entry loads only
       bypass beats. With the core path selected, each new load takes a beat
       that the egress register takes in the same cycle, so an unknown value
       can reach the skid entry only when it reaches the port as well. No
       netlist of the changed RTL has been simulated.
   * - table access seen by the steer stage
     - Holds. ``rule_access_q`` is set in exactly the cycles in which
       ``rule_wr_q`` or ``rule_rd_q`` is set, so the steer stage holds in the
       cycle in which the lanes give their macros to the table controller,
       as before. The assertion held in every bench run.
   * - activity and power
     - Weakness. The skid entry now changes with the stream. In the workload
       run its bits changed 410,267 times against none before (the egress
       register 410,742), and in the bypass_peak run 711,653 times against
       none. At about 2 to 4 fJ a change this is 0.5 to 1 mW more on VDD at
       TT (estimate), about 2 to 4% of its power at peak and in ``bypass``,
       or about 0.05 points of drop against the 1.34% and 1.37% that r18's
       placed database gave at 1.25 times peak. The limit still holds, but
       the power and drop figures must be measured again on the next routed
       run.
   * - setup gain
     - Measured after placement repair, SS, ideal clocks. In r24 (6c5ca44)
       no endpoint missed from ``rule_wr`` (r21: 522) or from the ready into
       the skid entry (r21: 286), but 708 endpoints missed from the ready,
       worst -94.2 ps (r21: 633, worst -40.9 ps). With the late select (r25,
       a539369) 86 did, worst -106.7 ps. r24 and r25 missed setup at more endpoints than
       r21 elsewhere (``u_edit``, ``u_action``), so the block's worst slack
       did not improve (runs/r24_structure.rst).

The mutant check on a539369 drew a new sample, since the netlist changed:
90% caught and 90% in control logic, with survivors 9, 11, 31, 100 and 109
(survivor 31 is new). The gate-level simulations of the changed RTL have not
been run, and no run with it has been routed.
