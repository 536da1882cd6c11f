<!-- ------------------------------------------------------------------------ -->
<!-- README.md    Mandaue-GRW block repository                                -->
<!-- ------------------------------------------------------------------------ -->

# Mandaue-GRW

Mandaue-GRW (`grw`) is the Geneve option rewrite engine of a 400 GbE DPU. It
takes packets on a 512-bit AXI4-Stream port with a 128-bit sideband, finds up to
32 Geneve options per packet, looks each one up in a rule table, deletes or
overwrites options and appends a template, rewrites the lengths and checksums,
and sends the packet on at one beat per cycle. It is one flat ASAP7 block at
1.171875 GHz with 11 SRAM macros at the built lane count (`LANES` = 6; the
plan's eight lanes would have 13). The datapath sits on a switched supply
(VDD_SW); a small always-on part on VDD keeps the APB registers, the power
sequencer, the egress register and a bypass path, so that traffic still flows
unmodified while VDD_SW is off.

![Layout of the routed block](doc/layout_routed.png)

The picture is run r15, the frozen RTL, after detailed routing and fill
(always-on cells orange, switched cells blue, macros grey, fences red), drawn
by `flow/picture.tcl` and `flow/picture.py` (`make picture`). The drop map of
the same database at the peak load, both rails, is doc/drop_map.png (`make
drop-map`; blue for no drop, through green and yellow, to red at the 3% limit).

## Targets and results

The following table holds the specification's targets against the measured
results. Each figure names the run and the commit that made it (runs/runs.rst).
Slack, power and drop rest on the typical-only SRAM views, so they are
estimates. Run r15 took the frozen RTL of ba0784a through global routing with
the flow of be54220, and on through detailed routing, the finish stage and
the GDS with the same flow files (runs/r15_frozen_rtl.rst); its full sign-off
run and the project's checks ran on that final database from a checkout of
889b95d. Run r08 took the RTL of 43ecfba to GDS (runs/r08_first_route.rst).
The figures are those of the flow and sign-off runs named, not of a release.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench runs | every run passes | bench 16 of 16 items, design 14 of 14 | `signoff run`, r15, 889b95d |
| `throughput_pct` (peak load) | at least 100 | 100 | bench workload, be54220 |
| `header_latency_cycles` | at most 15 | 15 | bench latency, be54220 |
| Bypass at full rate, VDD_SW off | one beat a cycle | 1.000 beats a cycle for 2,255 cycles, output as the model | bench bypass_peak, be54220 |
| Coverage, lines and branches | at least 90% each | 99.95% of lines and 99.87% of branches, 7 of 7 items; four unreachable case defaults excluded with reasons | `signoff --only coverage`, be54220 |
| Mutants | 85% caught, 70% in control | 28 of 30 (93.3%), 18 of 20 in control (90%); survivors 9, 11, 100 and 110, each shown unobservable at the ports or answered (runs/m01, m03, m04, m06) | `signoff --only mutants`, ba0784a |
| Cells at the chosen `LANES` = 6 | about 50,000 | 130,459 synthesized; 149,541 routed, with the clock, repair and delay cells (LVT 36,941, RVT 79,638, SLVT 32,962), and 11 macros | r15, ba0784a; `make checks`, r15 routed, 889b95d |
| Placed worst setup slack, `func`, SS, ideal clocks | at least -0.043 ns | -0.034 ns (TNS -7.3 ns) | r15, ba0784a |
| Setup after the tree, `func`, SS | 0 | -0.049 ns (TNS -25.3 ns) after `cts_setup`, -0.148 ns (TNS -151.7 ns) after hold repair, placement parasitics; fails | r15, ba0784a |
| Hold after the tree's repair, SS and FF | 0 | +0.004 ns, 5,131 hold buffers (HB4xp67, the kit's delay cell) | r15, ba0784a |
| Global routing overflow | none | none, after 10 extra passes | r15, be54220 |
| Setup and hold at global route, `func` | 0 | setup -0.187 ns (TNS -217.5 ns), hold -0.039 ns, before the stage's own repair; after its setup repair -0.060 ns (TNS -24.5 ns); after its hold repair (1,042 delay cells), legalization and the touched nets' route -0.183 ns (TNS -118.7 ns) and hold -0.0003 ns; fails | r15, be54220 |
| Detailed routing violations | none | none after 9 passes (136 minutes at ten threads, 47.3 GB peak) | r15, be54220 |
| Setup and hold with extracted parasitics, `func` | 0 | setup -0.188 ns at SS (3,298 of 44,135 endpoints, TNS -105.3 ns), from `u_beat_buffer` pair_low through two delay cells to `u_edit` stage2_word; `m_axis_tuser[100]` 15 ps late at the port; hold -0.003 ns at FF (3 endpoints); setup at TT met; fails | `signoff run`, r15, 889b95d |
| Setup and hold in `bypass` and `shift` | 0 | `bypass`: setup -0.188 ns at SS, hold -0.003 ns at FF; `shift`: setup +0.045 ns at SS, hold -0.003 ns at FF; each mode's TT and FF setup met (runs/r15_frozen_rtl.rst) | `signoff run`, r15, 889b95d |
| Slew, capacitance | within the kit's limits | slew over 320 ps at 956 pins at SS, 72 at TT, 70 at FF (worst 518 ps, `u_apb`); fails | `signoff run`, r15, 889b95d |
| DRC | no class of error beyond a stock block's | passes (3 of 3 items) | `signoff run`, r15, 889b95d |
| Routing check | passes | 6 of 7 items pass; the seventh asked that a stale open row be removed, which is done | `signoff run`, r15, 889b95d |
| Antennas | none | none (`check_antennas`; the kit has no antenna rules, sign-off's check not applicable) | r15, be54220 |
| LVS | passes | passes: metal and vias traced to the cells' pins, macros as black boxes | `signoff run`, r15, 889b95d |
| Utilization | about 50% at the trial outline | 53% after repair (31,580 um2), 55% after hold repair (33,068 um2), 56% routed (33,264 um2) | r15, ba0784a |
| Utilization by domain | reported | PD_AON 54.8%, PD_SW 58.6% | `make checks`, r15 routed, 889b95d |
| Core outline, trial | 2:1 | 345.6 x 172.8 um (59,720 um2) | r15, ba0784a |
| Outline at RTL freeze | 2:1 from 56% | core 335.88 x 167.94 um, die 340.20 x 172.26 um, from 31,580 um2 after scan and repair (cells and taps 19,586 um2, macros 11,994 um2) | r15, ba0784a |
| SLVT share of instances | at most 35% | 22.0% | `make checks`, r15 routed, 889b95d |
| Scan chains | one domain and clock, at most 1,000 flops | 32 chains of at most 690 flops, ordered by clock leaf | r08, 4375864 |
| Scan shift through every chain | every chain shifts, `pwr_req` constant | 32 of 32 chains, `pwr_req` never changed | `make check-sims`, r15 routed netlist, 889b95d |
| No output unknown after reset | every output known | passes (885 checks) | `make check-sims`, r15 routed netlist, 889b95d |
| Four-state power-down and power-up | no unknown at an always-on flop or port, traffic as the model | passes: 13,003 checks, none unknown, 2 power-downs and 3 power-ups; the bench's scan step in OFF is left out (V7) | `make check-sims`, r15 routed netlist, 889b95d |
| Clock tree, `clk` | reported | 572.7 ps insertion, 101.0 ps skew at SS, extracted | `make checks`, r15 routed, 889b95d |
| Port skew, `clk` | within 5% of the period (42.7 ps) of the mean | 51.6 ps at SS (`u_egress/skid_q[641]` at 529.7 against 478.1 ps), 242 of 2,755 port registers over; 50.7 ps at TT, 49.2 ps at FF; fails | `signoff run`, r15, 889b95d |
| Clock slew | at most 60 ps | 64.2 ps at TT at one register clock pin (`g_lane[4]` key_q); fails | `signoff run`, r15, 889b95d |
| Clock tree, `apb_pclk` | reported | 209.6 ps insertion, 23.9 ps skew at SS, extracted | `make checks`, r15 routed, 889b95d |
| Power at the workload, TT | reported | 103.19 mW, macros by the specification's figures (estimate) | `signoff run`, r15, 889b95d |
| Static drop at the workload (sign-off) | at most 2.4% per net | VDD and VDD_SW pass; VSS 3.74% (26.2 mV at the band's south-west corner); fails | `signoff run`, r15, 889b95d |
| Static IR at 1.25 times peak, VDD | at most 3% | 2.64% (18.5 mV, 211.8 mW in the peak window) | `make check-ir`, r15 routed, 889b95d |
| Static IR at 1.25 times peak, VDD_SW | at most 3% | 3.20% (22.4 mV at `u_action`, under the west macros of the upper row); fails | `make check-ir`, r15 routed, 889b95d |
| Static IR at 1.25 times peak, VSS | at most 3% | 4.19% (29.3 mV at the band's west end); fails | `make check-ir`, r15 routed, ee324ee |
| Static IR in `bypass`, VDD | at most 3% | 2.68% (48.1 mW at 1.25 times) | `make check-ir`, r15 routed, 889b95d |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for r15: GDS, abstract LEF, netlist, SS and FF Liberty (one corner a session), SPEF | `make gds views`, r15, 889b95d |
| CI run | about 20 minutes | 45.3 minutes, passes (mutants 19 minutes beside the flow, placement 24) | `make ci` on a clean clone of be54220 |

## Status

The RTL is frozen at ba0784a: `rtl/` and `design.json` change from there on
only by an ECO. At freeze the placed database after scan and repair (r15)
holds 19,586 um2 of cells and taps and 11,994 um2 of macros, 31,580 um2 in
all, which at 56% gives a core of 335.88 x 167.94 um and a die of 340.20 x
172.26 um (2:1, long edges north and south). Every run so far, r15 included,
was placed in the trial core of 345.6 x 172.8 um, where that area is at 53%.

Closed: the specification, interface and review documents; the reference
model and its generated cases; the RTL of every unit at `LANES` = 6 (the
accepted value nearest the planned cell count); the testbench with its twelve
runs, passing, with coverage and mutants run in CI; the constraints of the
three modes; the UPF; and the flow from synthesis to GDS and the hand-off
views. Run r15, the frozen RTL, was routed with no violation and streamed
out, and the full sign-off run on its final database passes lock, size,
design, bench, structure, coverage, equiv, gatesim, LVS, grid, DRC,
crossings, mutants, placement, parasitics, corners, power, constrained,
exceptions, sdc, macros, goals and, with its stale open row since removed,
routing; antenna, levels and faults are not applicable. Its verdict was
SIGNOFF FAIL: record (no runs/signoff.csv then) and routing (that stale
row) failed, and rtl, ir, slack, clocks and electrical are open. The scan, reset and
four-state power simulations pass on r15's routed netlist, and the SLVT
share and the drop at 1.25 times peak on VDD and in `bypass` are within
their limits there.

Open, each with its cause (signoff/pending):

- Setup fails on the routed block: -0.188 ns at SS in `func` (3,298
  endpoints, TNS -105.3 ns). The worst paths run from `u_beat_buffer`'s
  pair_low registers, clocked at about 509 ps, through two delay cells in
  series (about 230 ps) to `u_edit`'s stage2_word registers, clocked at about
  441 ps. Hold repair put those cells at the registers' outputs, ahead of
  every fanout. Hold misses by 3 ps at FF at three endpoints.
  flow/hold_recovery.tcl (6cf124d) now takes delay cells off failing setup
  paths where hold allows; on r15's tree it gave -0.128 ns (TNS -63.4 ns)
  after the tree's hold repair against -0.148 ns (TNS -151.7 ns), and -0.150
  ns (TNS -58.8 ns) after the global route stage against -0.183 ns (TNS
  -118.7 ns) (trial r16t, not routed).
- 956 pins at SS (72 at TT, 70 at FF) exceed the 320 ps slew limit on the
  routed block, worst 518 ps at two `u_apb` pins.
- Port skew is 51.6 ps at SS against 42.7 ps (242 of 2,755 port registers,
  the egress skid registers clocked late), and one register clock pin has
  64.2 ps of slew at TT against 60 ps.
- Sign-off's static drop on VSS is 3.74% at the workload against 2.4%, in
  the south-west corner of the always-on band.
- runs/signoff.csv, which the record check compares with, was written by
  `signoff run --record --only bench,size,placement` (12 figures); power,
  slack and wire length wait for a full run with `--record`.
- The drop on VDD_SW at 1.25 times peak is 3.20% against 3%, under the west
  macros of the upper row (doc/drop_map.png).
- The block has about 130,000 cells against the planned 50,000. Each held
  register bit of the kit costs a select and an output inverter; clock gates
  on the widest registers took the count from 154,650 to about 130,000.
- The power grid has thin M5 straps between the rails and the M8 and M9 mesh,
  because a via stack from a rail cannot pass under an M8 strap of the other
  net. The specification (section 5.5) names this departure.
- Sign-off's `rtl` check fails on r15's routed netlist on 188 of 21,489
  registers and 9 of 1,775 macro inputs: synthesis merged registers that
  load the same value and replaced a constant register without reset by a
  constant. No real difference was found. Keeping every register (`keep`)
  in the next synthesis leaves the 16 constant bits of `u_walker.chain_q`.
- The `eco` stage's repair on the routed block has not yet run to the end.
  It now keeps the wires of cells swapped only for another Vt and locks the
  cells that the repair left alone while it legalizes, which took the nets
  routed again on r15 from 9,741 to 3,101 and their global route to 9 s. Its
  detailed route was stopped for want of memory beside another route
  (r15f), and on r16t's routed block (r16e) it stopped with a connectivity
  error on `apb_pwrite` and a segmentation fault at 48.9 GB
  (runs/r15_frozen_rtl.rst).
- Run r16t (r15's tree, with the hold recovery of 6cf124d) is routed with no
  violation after 12 passes (108 minutes, 1,749,325 um of wire), but has not
  been finished or signed off.
- The tree stage now balances the always-on band 20 ps ahead of the mean
  arrival, and the global route stage repairs slew once more after its
  legalization (962a574). Neither has been through a routed run; on r15's
  placement the tree stage delayed 68 band leaf nets, against 235 before.
- The drop on VSS at 1.25 times peak is 4.19% against 3%, at the band's
  west end, where the VSS straps on M9 are 0.48 um wide against 1.6 um for
  VDD.
- CI takes about 45 minutes against its aim of 20: the mutant run and the
  flow through global placement run side by side.

## Using the repository

The tools the project needs are installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. Detailed
routing uses Debian's `libjemalloc2` where it is installed; at eight threads
its first pass peaked at 47 GB on r08, so a 48 GB machine needs some swap.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test and case check, `signoff run --only lock,design,bench` and `--only coverage`, then `signoff run --only mutants` beside the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan, global placement |
| `make repair` | the above and timing repair, `build/grw/placed.odb` |
| `make cts`, `make cts_setup`, `make cts_repair` | the clock trees, setup repair at SS after them, then hold repair at SS and FF |
| `make global_route`, `make detail_route`, `make eco`, `make finish`, `make gds` | routing, setup and hold repair on the routed block (`ECO_ITERATIONS`, 0 passes it through), fill, extraction and the GDS |
| `make views` | the hand-off views of the routed block: abstract LEF, netlist and a Liberty model for SS and for FF, one corner a session |
| `make picture` | the layout picture (`PICTURE_ODB`, `PICTURE_PNG`) |
| `make check-sims` | the gate-level reset, power and scan shift simulations in Icarus (`SIMS_ODB`) |
| `make checks` | the SLVT, domain utilization, clock and static drop checks (`CHECKS_ODB`) |
| `make signoff` | the simulations, the checks and every sign-off group on the final database (outside CI) |

`build/` holds every result and is not committed; it may be a link to a cache
folder. `make` rebuilds everything from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `grw`, one module per file |
| `tb/` | testbench `grw_tb` and the behavioural macro models |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the modes `func`, `bypass` and `shift` |
| `upf/` | power intent |
| `flow/` | synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
