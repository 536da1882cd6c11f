.. ---------------------------------------------------------------------------
.. integration.rst    Integration notes of grw for the chip
.. ---------------------------------------------------------------------------

=============================
Mandaue-GRW Integration Notes
=============================

========
1  Block
========

Mandaue-GRW (``grw``) is the Geneve option rewrite engine of the 400 GbE DPU.
It takes frames on a 512-bit AXI4-Stream port with a 128-bit sideband, deletes
and overwrites Geneve options and appends a template by its rule and template
tables, rewrites the lengths and checksums, and sends each frame on at one
beat per ``clk`` cycle. It is one flat ASAP7 hard block with 11 SRAM macros at
the built ``LANES`` = 6. The datapath lies on VDD_SW, which the chip switches
off-die. An always-on part on VDD holds the APB registers, the power
sequencer, the port registers and a bypass path, which carries frames
unmodified while VDD_SW is off. The behaviour at the ports and registers is
specified in the Interface document.

1.1  Instances
--------------

The DPU carries four instances, one per port and direction. All four are the
same layout and take the same views. Each has its own clock and reset pins,
APB slave, power handshake, VDD_SW bumps and scan ports, and no signal runs
between instances. The handshake assumes one switched supply per instance.
The VDD_SW of an instance is removed only after its own ``pwr_req`` has
fallen, and its ``pwr_ack`` reports that supply alone (Interface, section
7.1).

1.2  Outline and fences
-----------------------

The outline was fixed at RTL freeze from the placed area of run r15 after scan
and repair, 31,580 um2 of cells, taps and macros at 56% utilization. It is a
2:1 rectangle with its long edges north and south, and the fences are the
domain areas of ``grw.upf``. The boxes are given in the following table, in
um from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Box (um)
     - Size (um)
   * - die
     - (0, 0) to (340.20, 172.26)
     - 340.20 x 172.26, 58,603 um2
   * - core
     - (2.16, 2.16) to (338.04, 170.10)
     - 335.88 x 167.94
   * - PD_SW
     - (14.04, 21.60) to (326.16, 170.10)
     - 312.12 x 148.50
   * - PD_AON
     - the core less PD_SW
     - a band 19.44 tall along the south edge and a column 11.88 wide on each
       side edge
   * - PD_AON cells
     - the band, and the columns up to 73.44 above the die's south edge
     - the upper columns hold no cell

Run r16t, whose figures this document quotes, was placed in the trial core of
345.6 x 172.8 um (die 349.92 x 177.12 um), as was r15. Its layout figures
are those of the trial outline.

1.3  Pins
---------

Signals use M1 to M7, and M8 and M9 carry only the power grid. Stream pins
run from the south in the order ``tvalid``, ``tready``, ``tlast``, ``tkeep``,
``tdata``, ``tuser``, each bus from bit 0, on M4 and M6 two tracks apart and
merged in order of height. The pin edges are given in the following table,
with the spans that the pin script gives in the freeze outline.

.. list-table::
   :header-rows: 1
   :widths: 10 30 32 28

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - west
     - ``s_axis_``, 707 pins
     - M4 at 0.096 um (404 pins), M6 at 0.128 um (303 pins)
     - y = 8.08 to 46.76
   * - east
     - ``m_axis_``, 707 pins
     - as the west edge
     - y = 8.08 to 46.76
   * - south
     - ``clk``, ``rst_n``, ``apb_``, ``pwr_``, ``scan_``, 153 pins
     - M5 at 0.48 um
     - x = 133.40 to 206.36, centred
   * - north
     - none
     -
     -

From west to east the south edge holds ``scan_in``, ``scan_en``,
``scan_mode``, the APB inputs, ``apb_presetn``, ``apb_pclk``, ``clk``,
``rst_n``, the APB outputs, ``pwr_req``, ``pwr_ack`` and ``scan_out``.

1.4  Bumps
----------

The block's grid was drawn for bumps on a 40 um grid that starts 20 um from
the die's south and west edges, four rows of nine. Each bump feeds the M9
straps of its net under its 16 um pad, and these feed points are the sources
of the block's IR analysis. The south row carries VDD and VSS, which places
the always-on region south, and the rows above carry VDD_SW and VSS, as the
following table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Row, y (um)
     - x = 20, 100, 180, 260, 340 um
     - x = 60, 140, 220, 300 um
   * - 140
     - VSS
     - VDD_SW
   * - 100
     - VDD_SW
     - VSS
   * - 60
     - VSS
     - VDD_SW
   * - 20
     - VDD
     - VSS

An instance takes 5 VDD, 13 VDD_SW and 18 VSS bumps. The VDD_SW bump at
(340, 100) stands over the east always-on column and feeds no strap. The grid
was drawn and analysed for the block unrotated, with a chip bump at (20, 20)
um from its south-west corner. In the freeze outline the east column of bumps
stands 0.20 um inside the die's east edge, so its pads reach about 7.8 um
beyond the block. The feed points in the sign-off configuration were written
from r16t's grid in the trial outline.

========
2  Ports
========

Every port connects to a cell in PD_AON, so every port is related to VDD and
VSS. ``scan_en`` and ``scan_in[23:0]`` also drive PD_SW flops, behind an
always-on buffer. The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each
input and 4 fF on each output, and a port budget counts from the mean arrival
of its clock at the block's registers, not from the clock pin. For ``rst_n``,
``pwr_ack`` and ``pwr_req`` a maximum delay without clock latency, which
counts the port budget, replaces the clock relation, and there is no hold
check. In ``shift`` every port carries 2,000 ps (20% of 10 ns), except
``rst_n``, ``pwr_ack`` and ``apb_presetn``, which keep their budgets.

The ports in ``func`` and ``bypass`` are given in the following table. The
column "VDD_SW off" holds for REQUEST, OFF, and WAKE before ``pwr_ack``
rises, with ``scan_mode`` at 0. The last column gives the effect of the reset
named in it.

.. list-table::
   :header-rows: 1
   :widths: 17 5 8 11 6 13 20 20

   * - Port
     - Dir
     - Width
     - Clock
     - Domain
     - Budget
     - VDD_SW off
     - Reset asserted
   * - ``clk``
     - in
     - 1
     - 853.333 ps
     - AON
     - clock
     - must run, for the bypass path and the sequencer
     - must run for at least 4 cycles of ``rst_n`` low
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - AON
     - 170.667 ps, max delay 853.333 ps
     -
     -
   * - ``apb_pclk``
     - in
     - 1
     - 4 ns
     - AON
     - clock
     - runs for register access and while STATE is WAKE, whose clear is
       acknowledged on ``apb_pclk``
     - must run for at least 4 cycles of ``apb_presetn`` low
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - AON
     - 800 ps, max delay 4,000 ps
     -
     -
   * - ``s_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``, ``tvalid``
     - in
     - 512, 64, 128, 1, 1
     - ``clk``
     - AON
     - 340 ps
     - carried by the bypass path
     - not accepted while ``rst_n`` is low
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - AON
     - 385 ps
     - flow control of the bypass path
     - 0 as soon as ``rst_n`` falls, 1 within 4 ``clk`` cycles after it
       rises
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - AON
     - 385 ps
     - bypass frames
     - 0 as soon as ``rst_n`` falls
   * - ``m_axis_tdata``, ``tkeep``, ``tuser``, ``tlast``
     - out
     - 512, 64, 128, 1
     - ``clk``
     - AON
     - 385 ps
     - bypass frames, 0 while ``m_axis_tvalid`` is 0
     - 0 from the first ``clk`` edge after ``rst_n`` falls, the last beat
       until then
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - AON
     - 340 ps
     - back-pressure of the bypass path
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - ``apb_pclk``
     - AON
     - 1,800 ps
     - every register answers, TBL_CMD with an error
     -
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - AON
     - 1,800 ps
     - as above
     - 0 as soon as ``apb_presetn`` falls. While ``rst_n`` is low, STATUS,
       counter and TBL_CMD transfers wait.
   * - ``apb_prdata``, ``apb_pslverr``
     - out
     - 32, 1
     - ``apb_pclk``
     - AON
     - 1,800 ps
     - 0 except in the cycle in which a transfer completes
     - 0 from the first ``apb_pclk`` edge after ``apb_presetn`` falls
   * - ``pwr_req``
     - out
     - 1
     - asynchronous
     - AON
     - 170.667 ps, max delay 853.333 ps
     - 0 in REQUEST and OFF, 1 in WAKE
     - 0 from the first ``clk`` edge after ``rst_n`` falls
   * - ``pwr_ack``
     - in
     - 1
     - asynchronous
     - AON
     - 170.667 ps, max delay 853.333 ps
     - from the power controller
     -
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - ``clk``
     - AON, ``scan_en`` also SW
     - 170.667 ps
     - held at 0
     - held at 0
   * - ``scan_in[30:0]``
     - in
     - 31
     - ``clk``
     - AON, bits 0 to 23 also SW
     - 170.667 ps
     - not read while ``scan_en`` is 0
     -
   * - ``scan_in[31]``
     - in
     - 1
     - ``apb_pclk``
     - AON
     - 800 ps
     - not read while ``scan_en`` is 0
     -
   * - ``scan_out[23:0]``
     - out
     - 24
     - ``clk``
     - AON
     - 170.667 ps
     - 0
     - 0, as whenever ``scan_mode`` is 0
   * - ``scan_out[30:24]``
     - out
     - 7
     - ``clk``
     - AON
     - 170.667 ps
     - the last flop of its chain
     - the last flop of its chain
   * - ``scan_out[31]``
     - out
     - 1
     - ``apb_pclk``
     - AON
     - 800 ps
     - the last flop of its chain
     - the last flop of its chain

``apb_penable`` is not read, because the slave takes a transfer at its setup
phase (Interface, section 6.1). The chains are stitched after synthesis, so in
the RTL ``scan_out[31:24]`` is tied to 0. In the netlist each of these bits
follows the last flop of an always-on chain, which changes with the
function.

=================================
3  Clocks, resets and handshakes
=================================

3.1  Clocks
-----------

The two clocks are given in the following table, with run r16t's trees after
extraction at SS. Uncertainty is 25 ps for setup and 8 ps for hold in every
mode.

.. list-table::
   :header-rows: 1
   :widths: 14 28 12 16 14 16

   * - Clock
     - ``func`` and ``bypass``
     - ``shift``
     - Insertion, r16t
     - Skew, r16t
     - Sinks
   * - ``clk``
     - 853.333 ps (1.171875 GHz)
     - 10 ns
     - 569.2 ps
     - 92.3 ps
     - PD_AON and PD_SW
   * - ``apb_pclk``
     - 4 ns (250 MHz)
     - 10 ns
     - 206.0 ps
     - 24.7 ps
     - APB registers

``clk`` is 1.5 times the 400 GbE beat rate. One tree serves it, with its root
and the clock gate of PD_SW in PD_AON. The chip balances its own tree to the
block's ``clk`` pin with the insertion delay that the Liberty models carry.
The two clocks are asynchronous, and only 250 MHz is timed for ``apb_pclk``.

3.2  Resets
-----------

``rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and
released through a two-flop synchronizer on their own clock. The functional
flops reset synchronously, so each reset is held low for at least 4 cycles of
its clock with the clock running. Each handshake output falls as soon as its
reset is asserted, and no port completes a transfer in reset (Interface,
section 8.1).

A reset on ``rst_n`` alone discards the frames inside the block and puts the
sequencer in REQUEST, where ``pwr_req`` is 0. Once ``pwr_ack`` is 0 the
sequencer enters OFF, and with POWER at 1 a power-up through WAKE, which
clears ENABLE and TABLES_VALID, and a new table clear follow (Interface,
section 8.2). The controller therefore runs a full power cycle of VDD_SW for
each such reset. A reset on
``apb_presetn`` alone returns CTRL to ENABLE 0, POWER 1 and TABLES_VALID 0, and
the core drains to ISOLATED_ON with its tables kept (Interface, section 8.3).

3.3  APB
--------

The APB slave is always on and runs on ``apb_pclk``. It takes a transfer in the
first cycle in which it sees ``apb_psel`` with no answer pending, and holds
``apb_pready`` high for one cycle per transfer. Registers of the APB domain
answer without wait states. STATUS and counter reads wait for a snapshot from
``clk``, within 8 ``apb_pclk`` cycles of its setup phase, that is at most 6
wait states, while ``rst_n`` is high, and a TBL_CMD write waits for its table
access (Interface, section 6.1). Every crossing between the clocks passes a
two-flop synchronizer or is data held behind a synchronized request, and the
constraints bound each crossing to 853.333 ps without clock latency and without
a hold check.

3.4  Power handshake
--------------------

``pwr_req`` and ``pwr_ack`` follow the rules of the Interface document,
section 7.1. The controller must not remove VDD_SW while ``pwr_req`` is 1, and
raises ``pwr_ack`` only once VDD_SW is on and stable. ``pwr_req`` is the
sequencer's ``clk`` flop ORed with ``scan_mode``, so it is free of glitches
and changes only at a ``clk`` edge or with ``scan_mode``, and the controller
synchronizes it. ``pwr_ack`` enters a two-flop synchronizer on ``clk``, and
the sequencer sees a change two to three cycles later. The controller may take
any time to answer. The sequence at the ports is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - State
     - ``pwr_req``
     - Timing in ``clk`` cycles
   * - ISOLATE, clamps close
     - 1
     - after DRAIN, which waits for the frame in progress, the core to empty
       and any table command
   * - RESET_DOWN, core in reset with its clock running
     - 1
     - 16
   * - CLOCK_OFF, core clock stopped
     - 1
     - 1
   * - REQUEST
     - 0
     - falls at the 18th ``clk`` edge after the edge at which the sequencer
       enters ISOLATE, which after DRAIN is the edge at which the clamps close
       and both selects turn to the bypass path. VDD_SW may be removed from
       here.
   * - OFF
     - 0
     - once ``pwr_ack`` is seen at 0, at least 16 cycles after ``pwr_req`` fell
   * - WAKE
     - 1
     - rises once POWER = 1 has passed its synchronizer into ``clk``
   * - RESET_UP, core in reset with its clock running
     - 1
     - 16, from ``pwr_ack`` seen at 1 and the WAKE clear acknowledged
   * - ISOLATED_ON, table clear
     - 1
     - 256, then software

The core clock starts a few cycles after ``pwr_ack`` rises, which is why
VDD_SW must be stable by then. The block's four-state power simulation takes
VDD_SW as off from the fall of ``pwr_req`` to the rise of ``pwr_ack``, the
longest time that the handshake allows.

3.5  Software around a power-down
---------------------------------

SRAM contents are lost with VDD_SW, and software reloads the tables after each
power-up. A power-down runs through these steps:

#. Software writes CTRL with POWER = 0.
#. The sequencer drains, isolates and resets the core and reaches OFF
   (STATE 0). Frames then pass the bypass path unmodified and are counted in
   ``CNT_BYPASS``, and ``s_axis_tready`` is held at 0 only while DRAIN
   completes.

A power-up runs through these steps:

#. Software writes CTRL with POWER = 1. WAKE clears ENABLE and TABLES_VALID,
   and a write of either made while STATE reads WAKE can be undone.
#. Software waits for STATUS.CLEAR_DONE = 1, with STATE at ISOLATED_ON (3).
#. Software loads the rules and templates through TBL_ADDR, TBL_WDATA0 to 7
   and TBL_CMD.
#. Software writes CTRL with ENABLE, POWER and TABLES_VALID set. TABLES_VALID
   takes effect only while CLEAR_DONE is 1.
#. STATE passes BYPASS_DRAIN to ON (5), and STATUS.CORE_SELECTED reads 1.

A table command outside ISOLATED_ON, BYPASS_DRAIN, ON and DRAIN completes with
``apb_pslverr`` = 1 and no effect. The counters and the APB registers keep
their values while VDD_SW is off (Interface, sections 7.3, 7.4 and 9.2).

===============
4  Power intent
===============

4.1  Domains and clamps
-----------------------

The two domains are given in the following table. VDD and VDD_SW have the same
voltage, so the block has no level shifters, and VSS is one net over both.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Domain
     - Supply
     - Contents
   * - ``PD_AON``
     - VDD
     - ingress, bypass path, egress, APB unit, sequencer, synchronizers,
       clamps, the clock gate of the switched clock and the register of the
       switched reset
   * - ``PD_SW``
     - VDD_SW
     - ``u_core`` and its 11 macros

The kit has no isolation cells, so each output of ``u_core`` passes an AND2
clamp in PD_AON that drives 0 while closed. The 769 clamps are in the netlist
and need nothing from the chip. Signals from PD_AON into PD_SW have no clamp.
The clamps and their enables are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Clamped outputs of ``u_core``
     - Bits
     - Open while
   * - stream: valid, data, keep, user, last
     - 706
     - the core path is selected (ON, DRAIN), or ``scan_mode`` is 1
   * - control: core ready, core empty, frame event and kind
     - 5
     - the core path is selected (ON, DRAIN), or ``scan_mode`` is 1
   * - table replies: done, read data, clear done
     - 34
     - ISOLATED_ON, BYPASS_DRAIN, ON and DRAIN, or ``scan_mode`` is 1
   * - scan outputs of chains 0 to 23
     - 24
     - ``scan_mode`` is 1

4.2  UPF at the chip level
--------------------------

``grw.upf`` uses the subset that OpenROAD reads. It creates PD_AON over the
whole block and PD_SW over ``u_core``, gives one isolation strategy on the
outputs of PD_SW with clamp value 0, the enable ``u_pwr_seq/iso_data`` active
high and location parent, and sets both domain areas. It declares no supply
port, supply net, supply set, power state or power switch, because the switch
is off-die. The chip's UPF loads it once for each instance, with the instance
as its scope, as in this example:

::

    load_upf grw.upf -scope <instance>

The chip's UPF then gives each scope its supplies, VDD and VSS as the primary
supply of PD_AON and the instance's VDD_SW and VSS as that of PD_SW, and gives
VDD_SW its off state under the chip's power controller. The strategy names no
isolation supply, and the clamps are PD_AON cells on VDD.

The strategy describes the clamps for the flow and has one enable, while the
RTL opens the table reply clamps in ISOLATED_ON and BYPASS_DRAIN as well and
the scan clamps with ``scan_mode`` alone. A power-aware simulation that adds
the strategy's clamps to the netlist's holds the table replies at 0 in
ISOLATED_ON, so the table clear never reports done and the core never reaches
ON. It also holds the PD_SW scan outputs at 0 whenever ``iso_data`` is 1. The
block's power-down and power-up were verified by its own four-state
simulation of the netlist, which forces every switched cell unknown while
VDD_SW is off, and not with the UPF.

==========================
5  Power and static drop
==========================

5.1  Power
----------

The power figures are run r16t's at TT (0.70 V, 25 C), and the final run's
figures will replace them. They are estimates, because the macros count the
specification's 1.5 mW per 256x64 and 3.0 mW per 64x256 macro and their views
are typical only. Activity comes from the testbench without cell delays, so
glitch power is left out. The figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Figure
     - Value
     - Run and source
   * - peak load, 781 cycles of one beat a cycle, both rails
     - 169.5 mW
     - r16t, ``make check-ir``
   * - peak load taken 1.25 times, VDD and VDD_SW
     - 32.3 mW and 180 mW
     - r16t, ``make check-ir``
   * - whole workload run (2,317 ns), ``func``
     - 103.2 mW
     - r16t, sign-off power check
   * - leakage in the workload run, both rails
     - 1.91 mW
     - r16t, sign-off power check
   * - ``bypass``, VDD_SW off, one beat a cycle for 2,255 cycles, VDD
     - 38.5 mW
     - r16t, ``make check-ir``

Leakage was taken at TT only and is not split by rail.

5.2  Static drop
----------------

The specification allows a static drop of 3% per rail at 1.25 times peak
power. ``make check-ir`` takes the peak-load window 1.25 times against 3%, and
sign-off holds the drop at the power of the whole workload run to 2.4%
(Specification, section 5.6). The drop is taken from ideal sources at the bump
feed points of section 1.4 on the 0.70 V of the typical corner, so it covers
the block's grid from the M9 straps under its bumps to the cells. The bumps,
the package and the off-die switch are not in it, and the Specification
(section 5.6) gives the whole 3% to the block's grid. Run r16t's figures,
which are estimates, are given in the following table, with what remains of
the 3% for the chip.

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - Rail
     - Workload run, sign-off
     - 1.25 times peak, ``make check-ir``
     - Left for the chip
   * - VDD
     - 1.88%
     - 2.64% (18.5 mV), 2.67% (18.7 mV) in ``bypass``
     - 0.33 points
   * - VDD_SW
     - 2.13%
     - 3.17% (22.2 mV)
     - none, 0.17 points over
   * - VSS
     - 3.74% (26.2 mV)
     - 4.20% (29.4 mV)
     - none, 1.20 points over

The worst VDD_SW drop lies at ``u_action`` beside the west macros of the upper
row, and the worst VSS drop in the top rows of the band's west end (section
8).

=======
6  Scan
=======

Every flop except the synchronizers and reset synchronizers is an ``SDFH``
scan flop on one of 32 chains, with the scan ports declared in the RTL and the
chains stitched after synthesis. Each chain stays within one domain and one
clock. The ``SDFH`` output is inverted, so each stage of a chain inverts. The
chains of run r16t are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Domain and clock
     - Flops, r16t
   * - 0 to 23
     - PD_SW, ``clk``
     - 669 to 690
   * - 24 to 30
     - PD_AON, ``clk``
     - 610 to 615
   * - 31
     - PD_AON, ``apb_pclk``
     - 349

Both clocks shift at 100 MHz on their own ports, so the longest chain loads in
6.9 us. ``scan_en`` and ``scan_mode`` are held at 0 in ``func`` and
``bypass``. ``scan_mode`` = 1 has these effects:

* The clock gate of PD_SW and the clock gate of the bypass path pass the
  clock. The clock gates inside the core pass it while ``scan_en`` is 1.
* The switched reset is held off. No other reset is overridden, and
  ``rst_n`` and ``apb_presetn`` are held high through scan, since the reset
  synchronizers are on no chain.
* Every clamp opens, and the PD_SW chains reach ``scan_out[23:0]``.
* ``pwr_req`` reads 1, so VDD_SW stays on while the sequencer's own flops
  shift. Shifting starts once ``pwr_ack`` is 1 (Interface, section 7.6).

Scan is allowed only with VDD_SW on. Raised while VDD_SW is off, ``scan_mode``
opens the clamps onto the unpowered domain, and ``scan_out[23:0]`` and
STATUS.CLEAR_DONE read unknown (Specification, section 4.4). Of scan, only
the shift is timed, in the mode ``shift``. Capture with ``scan_mode`` at 1 and
``scan_en`` at 0 is not a signed-off mode, and no test patterns are handed
off. The project's
check shifts a flush and a pattern through each chain, and on r16t's netlist
32 of 32 chains passed with ``pwr_req`` never changing.

=================
7  Hand-off views
=================

``make handoff`` builds the hand-off views of one run into one folder under
``build/``. They are given in the following table, with what each leaves out.
The SRAM macros have typical views only, so any slack through a macro is an
estimate at every corner.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - View
     - Corners
     - Contents and what is left out
   * - GDS
     -
     - the routed block with fill. The kit has no layout of the SRAM macros,
       so their cells are empty, and LVS traces them as black boxes.
   * - LEF
     -
     - abstract with the outline, the signal pins, routing blockage over M1
       to M7 and the VDD, VDD_SW and VSS pins on M8 and M9. The chip routes
       no signal over the block, whose M8 and M9 carry its power grid.
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing models of ``func`` (``scan_en`` and ``scan_mode`` at 0) from the
       extracted block, without driving cells. Each port names VDD and VSS as
       its related power and ground pins. ``bypass``, ``shift``, the inner
       paths and power are left out.
   * - Netlist
     -
     - Verilog of the routed block, with and without power pins. The macros
       are instances of the kit's fakeram cells. The kit ships no simulation
       model of the wide macro, and the project's behavioural models of both
       are in ``tb/macros/``.
   * - SPEF
     - each extraction corner
     - parasitics of the routed nets, without the macros' insides. The
       extraction uses one set of the kit's RC values, so the corners carry
       the same parasitics (334.8 pF of wire at SS, TT and FF in r16t's
       sign-off).
   * - SDC
     - ``func``, ``bypass``, ``shift``
     - the constraints as signed off. They source the ``signoff`` command's
       port budget script (``/opt/signoff/sdc.tcl``), which sets each port
       delay against the layout's mean clock arrival.
   * - UPF
     -
     - ``grw.upf``, as section 4.2 describes it
   * - Manifest
     -
     - each file with its size and SHA-256, the commit and the run

The four-state power-down simulation is not in the folder. It runs from the
repository on the final netlist (``make check-sims``). For run r16t, ``make gds
views`` wrote the GDS, the abstract LEF, the netlist without power pins, SS and
FF Liberty without power pins, the SPEF and the ``func`` SDC less its driving
cells.

=============
8  Open items
=============

The block does not sign off yet. Run r16t's full sign-off run ended in SIGNOFF
FAIL with rtl, ir, slack, clocks and electrical open. The open items as they
stand today are given in the following table, each with its figure and cause.
Slack, power and drop figures rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Figure
     - Cause
   * - setup
     - -0.150 ns at SS in ``func`` and ``bypass``, 2,496 endpoints and TNS
       -75.5 ns in ``func`` (r16t)
     - paths from ``u_beat_buffer`` on the register tree (about 508 ps)
       through a delay cell and 17 gates to ``u_edit`` on its gated clock
       (about 441 ps). No repair ran on the routed block.
   * - port timing
     - ``m_axis_tuser[97]`` 0.4 ps late. Hold -0.004 ns at FF at 9 endpoints,
       ``s_axis_tkeep[47]`` to ``u_ingress`` (r16t)
     - as above
   * - port skew
     - 48.9 ps at SS against 42.7 ps, 313 of 2,755 port registers (46.1 ps at
       TT, 44.2 ps at FF, r16t)
     - the ingress and egress skid registers are clocked late. r16t keeps
       r15's tree, and the tree stage that leads the band (r17) is not yet
       routed.
   * - slew
     - 1,018 pins over 320 ps at SS, 68 at TT, 83 at FF, worst 500 ps in
       ``u_apb`` (r16t)
     - no repair after detailed routing. The global route stage now repairs
       slew to 15% under the limit, and run r17, which has it, is not yet
       routed.
   * - static drop
     - VSS 3.74% at the workload against 2.4%. At 1.25 times peak VSS 4.20%
       and VDD_SW 3.17% against 3% (r16t)
     - the band's topmost VSS strap on M8 was left out. The grid now draws
       it, which gives VSS 3.88% at 1.25 times peak on r15's routed block. The
       rest lies in the west column, where the (20, 60) bump's pad covers one
       VSS strap. No routed run has the new strap yet.
   * - ``rtl`` check
     - 188 of 21,489 registers and 9 of 1,775 macro inputs differ (r16t)
     - synthesis merged registers that load the same value and replaced a
       constant register. No real difference was found.
   * - repair on the routed block
     - not run to the end (r16e)
     - its detailed route stopped with a connectivity error on ``apb_pwrite``
       and a crash at 48.9 GB
   * - cell count
     - 130,448 synthesized, 149,050 routed, against about 50,000 (r16t)
     - each held register bit of the kit costs a select and an output
       inverter
   * - power grid
     - thin M5 straps between the rails and M8
     - a via stack from a rail cannot pass under an M8 strap of the other net
       (Specification, section 5.5)
   * - outline
     - every run so far placed in the trial core of 345.6 x 172.8 um
     - the freeze outline was set from r15's placement, on which r16t is
       built. It is smaller, and its side columns must hold the port
       registers with their hold delay.
   * - hand-off views
     - r16t's views lack the TT Liberty, the power pins, the ``bypass`` and
       ``shift`` SDC and the manifest
     - ``make handoff``, which builds the full set, has not yet run
