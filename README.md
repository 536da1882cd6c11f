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

The picture is run r16t, the frozen RTL, after detailed routing and fill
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
the GDS with the same flow files (runs/r15_frozen_rtl.rst). Run r16t took
r15's clock tree through the tree repair and global route of 6cf124d, whose
hold recovery takes delay cells off paths that miss setup, and was routed
with no violation; its finish stage and GDS used the flow files of febb7b9,
and its full sign-off run, the gate-level simulations and the project's checks
ran on its final database from a checkout of 3af2dff
(runs/r16_hold_recovery.rst). Run r08 took the RTL of 43ecfba to GDS
(runs/r08_first_route.rst). The figures are those of the flow and sign-off
runs named, not of a release.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench runs | every run passes | bench 16 of 16 items, design 14 of 14 | `signoff run`, r16t, 3af2dff |
| `throughput_pct` (peak load) | at least 100 | 100 | `signoff run`, r16t, 3af2dff |
| `header_latency_cycles` | at most 15 | 15 | `signoff run`, r16t, 3af2dff |
| Bypass at full rate, VDD_SW off | one beat a cycle | 1.000 beats a cycle for 2,255 cycles, output as the model | bench bypass_peak, `signoff run`, r16t, 3af2dff |
| Coverage, lines and branches | at least 90% each | 99.95% of lines and 99.87% of branches, 7 of 7 items; four unreachable case defaults excluded with reasons | `signoff run`, r16t, 3af2dff |
| Mutants | 85% caught, 70% in control | 28 of 30 (93.3%), 18 of 20 in control (90%); survivors 9, 11, 100 and 110, each shown unobservable at the ports or answered (runs/m01, m03, m04, m06) | `signoff run`, r16t, 3af2dff |
| Cells at the chosen `LANES` = 6 | about 50,000 | 130,448 synthesized; 149,050 routed, with the clock, repair and delay cells (LVT 36,401, RVT 79,130, SLVT 33,519), and 11 macros | `signoff run`, r16t, 3af2dff; `make checks`, r16t routed, 3af2dff |
| Placed worst setup slack, `func`, SS, ideal clocks | at least -0.043 ns | -0.034 ns (TNS -7.3 ns) | r15, ba0784a |
| Setup after the tree, `func`, SS | 0 | -0.049 ns (TNS -25.3 ns) after `cts_setup`; after hold repair with hold recovery -0.128 ns (TNS -63.4 ns), placement parasitics; fails | r15, ba0784a; r16t, 6cf124d |
| Hold after the tree's repair, SS and FF | 0 | +0.004 ns, with HB4xp67 delay cells (the kit's delay cell) | r16t, 6cf124d |
| Global routing overflow | none | none | r16t, 6cf124d |
| Setup and hold at global route, `func` | 0 | after the stage's repairs, legalization and the touched nets' route: setup -0.150 ns (TNS -58.8 ns), hold -0.002 ns; fails | r16t, 6cf124d |
| Detailed routing violations | none | none after 12 passes (108 minutes at ten threads, 47.3 GB peak) | r16t, 6cf124d |
| Setup and hold with extracted parasitics, `func` | 0 | setup -0.150 ns at SS (2,496 of 44,135 endpoints, TNS -75.5 ns), from `u_beat_buffer` rd_count through one delay cell and 17 gates to `u_edit` stage2_word; `m_axis_tuser[97]` 0.4 ps late at the port; hold -0.004 ns at FF (9 endpoints, `s_axis_tkeep[47]` to `u_ingress`); hold at SS +0.006 ns; setup at TT +0.053 ns and at FF +0.103 ns; fails | `signoff run`, r16t, 3af2dff |
| Setup and hold in `bypass` and `shift` | 0 | `bypass`: setup -0.150 ns at SS, hold -0.002 ns at FF; `shift`: setup +0.067 ns at SS, hold -0.004 ns at FF; each mode's TT and FF setup and SS hold met; fails | `signoff run`, r16t, 3af2dff |
| Slew, capacitance | within the kit's limits | slew over 320 ps at 1,018 pins at SS, 68 at TT, 83 at FF (worst 500 ps, `u_apb`); capacitance within its limits; fails | `signoff run`, r16t, 3af2dff |
| DRC | no class of error beyond a stock block's | passes (3 of 3 items): 258 rules on 126 of 630 windows; 58,279 markers in 17 rules that stock blocks break too, not judged; no GDS wire or cell missing | `signoff run`, r16t, 3af2dff |
| Routing check | passes | passes (6 of 6 items) | `signoff run`, r16t, 3af2dff |
| Antennas | none | none (`check_antennas` after detailed routing; the kit has no antenna rules, sign-off's check not applicable) | r16t, 6cf124d |
| LVS | passes | passes: 0 shorts, 0 of 149,509 nets open, 0 of 1,570 port labels missing; metal and vias traced to the cells' pins, macros as black boxes | `signoff run`, r16t, 3af2dff |
| Utilization | about 50% at the trial outline | 53% after repair (31,580 um2), 56% routed (33,211 um2) | r15, ba0784a; r16t, 6cf124d |
| Utilization by domain | reported | PD_AON 54.8%, PD_SW 58.5% | `make checks`, r16t routed, 3af2dff |
| Core outline, trial | 2:1 | 345.6 x 172.8 um (59,720 um2) | r15, ba0784a |
| Outline at RTL freeze | 2:1 from 56% | core 335.88 x 167.94 um, die 340.20 x 172.26 um, from 31,580 um2 after scan and repair (cells and taps 19,586 um2, macros 11,994 um2) | r15, ba0784a |
| SLVT share of instances | at most 35% | 22.5% | `make checks`, r16t routed, 3af2dff |
| Scan chains | one domain and clock, at most 1,000 flops | 32 chains of 349 to 690 flops, ordered by clock leaf | r15, ba0784a |
| Scan shift through every chain | every chain shifts, `pwr_req` constant | 32 of 32 chains, `pwr_req` never changed | `make check-sims`, r16t routed netlist, 3af2dff |
| No output unknown after reset | every output known | passes (885 checks) | `make check-sims`, r16t routed netlist, 3af2dff |
| Four-state power-down and power-up | no unknown at an always-on flop or port, traffic as the model | passes: 13,003 checks, none unknown, 2 power-downs and 3 power-ups; the bench's scan step in OFF is left out (V7) | `make check-sims`, r16t routed netlist, 3af2dff |
| Clock tree, `clk` | reported | 569.2 ps insertion, 92.3 ps skew at SS, extracted | `make checks`, r16t routed, 3af2dff |
| Port skew, `clk` | within 5% of the period (42.7 ps) of the mean | 48.9 ps at SS (`u_ingress/skid_q[346]` at 525.5 against 476.6 ps), 313 of 2,755 port registers over; 46.1 ps at TT, 44.2 ps at FF; fails | `signoff run`, r16t, 3af2dff |
| Clock slew | at most 60 ps | passes | `signoff run`, r16t, 3af2dff |
| Clock tree, `apb_pclk` | reported | 206.0 ps insertion, 24.7 ps skew at SS, extracted | `make checks`, r16t routed, 3af2dff |
| Power at the workload, TT | reported | 103.20 mW, macros by the specification's figures (estimate) | `signoff run`, r16t, 3af2dff |
| Static drop at the workload (sign-off) | at most 2.4% per net | VDD and VDD_SW pass; VSS 3.74% (26.2 mV in the top rows of the band's west end); fails | `signoff run`, r16t, 3af2dff |
| Static IR at 1.25 times peak, VDD | at most 3% | 2.64% (18.5 mV; the peak window's 169.5 mW taken 1.25 times) | `make check-ir`, r16t routed, 3af2dff |
| Static IR at 1.25 times peak, VDD_SW | at most 3% | 3.17% (22.2 mV at `u_action`, beside the west macros of the upper row); fails | `make check-ir`, r16t routed, 3af2dff |
| Static IR at 1.25 times peak, VSS | at most 3% | 4.20% (29.4 mV in the top rows of the band's west end); fails; the grid of 3af2dff put into r15's routed block gives 3.88% | `make check-ir`, r16t routed, 3af2dff |
| Static IR in `bypass`, VDD | at most 3% | 2.67% (38.5 mW taken 1.25 times) | `make check-ir`, r16t routed, 3af2dff |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for r16t: GDS, abstract LEF, netlist, SS and FF Liberty (one corner a session), SPEF and the `func` SDC | `make gds views`, r16t, 3af2dff |
| CI run | about 20 minutes | 33.3 minutes, passes | CI on febb7b9 |

## Status

The RTL is frozen at ba0784a: `rtl/` and `design.json` change from there on
only by an ECO. At freeze the placed database after scan and repair (r15)
holds 19,586 um2 of cells and taps and 11,994 um2 of macros, 31,580 um2 in
all, which at 56% gives a core of 335.88 x 167.94 um and a die of 340.20 x
172.26 um (2:1, long edges north and south). Every run so far, r15 and r16t
included, was placed in the trial core of 345.6 x 172.8 um, where that area
is at 53%.

Closed: the specification, interface and review documents; the reference
model and its generated cases; the RTL of every unit at `LANES` = 6 (the
accepted value nearest the planned cell count); the testbench with its twelve
runs, passing, with coverage and mutants run in CI; the constraints of the
three modes; the UPF; the flow from synthesis to GDS and the hand-off views;
and the first full pass of the frozen RTL. Run r16t was routed with no
violation and streamed out, and the full sign-off run on its final database
passes lock, size, structure, design, bench, equiv, coverage, LVS,
placement, gatesim, crossings, mutants, DRC, grid, power, parasitics,
corners, macros, constrained, exceptions, sdc, routing and goals; antenna,
levels and faults are not applicable. Its verdict is SIGNOFF FAIL: record
failed only because its pending row, which waited for a full run with
`--record`, had nothing left under it, and the row is removed; rtl, ir,
slack, clocks and electrical are open. The scan, reset and four-state power
simulations pass on r16t's routed netlist, and the SLVT share and the drop at
1.25 times peak on VDD and in `bypass` are within their limits there.

Open, each with its cause (signoff/pending):

- Setup fails on the routed block: -0.150 ns at SS in `func` and `bypass`
  (2,496 endpoints in `func`, TNS -75.5 ns), against -0.188 ns on r15. The
  worst paths run from `u_beat_buffer`'s registers on the register tree
  (clocked at about 508 ps) through a delay cell and 17 gates to `u_edit`'s
  stage2_word registers on their gated clock (about 441 ps). Hold misses by
  4 ps at FF at nine endpoints. No repair ran on the routed block.
- 1,018 pins at SS (68 at TT, 83 at FF) exceed the 320 ps slew limit on the
  routed block, worst 500 ps at two `u_apb` pins; with global-route
  parasitics 96 were over. The global route stage now repairs slew to 15%
  under the limit (46943b6).
- Port skew is 48.9 ps at SS against 42.7 ps (313 of 2,755 port registers,
  the ingress and egress skid registers clocked late). r16t keeps r15's tree.
- Sign-off's static drop on VSS is 3.74% at the workload against 2.4%, in
  the top rows of the always-on band's west end, and check-ir reads 4.20% on
  VSS and 3.17% on VDD_SW at 1.25 times peak against 3%. The band's
  topmost VSS strap on M8 crossed the PD_SW fence and was left out by the
  grid generator; flow/pdn.tcl (3af2dff) now draws one under the fence,
  which takes check-ir's VSS figure on r15's routed block from 4.19% to
  3.88% (runs/r16_hold_recovery.rst). No routed run has it yet. What
  remains lies in the west column: the (20, 60) bump's pad covers one VSS
  strap, and the column has no M5 strap east of 8 um above the band. A probe
  with one more PD_SW VSS strap on M9 reads 3.57%.
- Sign-off's `rtl` check fails on 188 of 21,489 registers and 9 of 1,775
  macro inputs: synthesis merged registers that load the same value and
  replaced a constant register without reset by a constant. No real
  difference was found. Keeping every register (`keep`) in the next
  synthesis leaves the 16 constant bits of `u_walker.chain_q`.
- The block has about 130,000 cells against the planned 50,000. Each held
  register bit of the kit costs a select and an output inverter; clock gates
  on the widest registers took the count from 154,650 to about 130,000.
- The power grid has thin M5 straps between the rails and the M8 and M9 mesh,
  because a via stack from a rail cannot pass under an M8 strap of the other
  net. The specification (section 5.5) names this departure.
- The `eco` stage's repair on the routed block has not yet run to the end.
  It keeps the wires of cells swapped only for another Vt and locks the
  cells that the repair left alone while it legalizes, which took the nets
  routed again on r15 from 9,741 to 3,101. On r16t's routed block (r16e) its
  detailed route stopped with a connectivity error on `apb_pwrite` and a
  segmentation fault at 48.9 GB (runs/r15_frozen_rtl.rst).
- The tree stage balances the always-on band 20 ps ahead of the mean
  arrival, and the global route stage repairs slew once more after its
  legalization (962a574). Run r17 takes them, the slew margin and the new
  ground strap from placement towards global routing; it has not been
  routed. After the tree's repair its setup reads -0.143 ns (TNS -100.8 ns)
  against r16t's -0.128 ns (TNS -63.4 ns): with the band ahead, the register
  tree's late leaves stand about 80 ps after the gated registers
  (runs/r17_band_lead.rst).
- Every run so far was placed in the trial outline, not the outline at
  freeze.
- CI takes about 33 minutes against its aim of 20: the mutant run and the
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
