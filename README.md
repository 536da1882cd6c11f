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

The picture is run r08 after detailed routing and fill (always-on cells
orange, switched cells blue, macros grey, fences red), drawn by
`flow/picture.tcl` and `flow/picture.py` (`make picture`).

## Targets and results

The following table holds the specification's targets against the measured
results. Each figure names the run and the commit that made it (runs/runs.rst).
Slack, power and drop rest on the typical-only SRAM views, so they are
estimates. Run r08 took the RTL of 43ecfba through the flow of c986a1d to
794fa2e (runs/r08_first_route.rst) and was routed and streamed out in this
form at 8714cae. Run r09 took the RTL of c7acf58, with the clock gate enables
selected last, through global routing (runs/r09_late_select.rst). Run r15
took the frozen RTL of ba0784a through global routing with the flow of
be54220 (runs/r15_frozen_rtl.rst). The figures are those of the flow and sign-off
runs named, not of a release.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Testbench runs | every run passes | bench 16 of 16 items, design 14 of 14 | `signoff --only lock,design,bench`, be54220 |
| `throughput_pct` (peak load) | at least 100 | 100 | bench workload, be54220 |
| `header_latency_cycles` | at most 15 | 15 | bench latency, be54220 |
| Bypass at full rate, VDD_SW off | one beat a cycle | 1.000 beats a cycle for 2,255 cycles, output as the model | bench bypass_peak, be54220 |
| Coverage, lines and branches | at least 90% each | 99.95% of lines and 99.87% of branches, 7 of 7 items; four unreachable case defaults excluded with reasons | `signoff --only coverage`, be54220 |
| Mutants | 85% caught, 70% in control | 28 of 30 (93.3%), 18 of 20 in control (90%); survivors 9, 11, 100 and 110, each shown unobservable at the ports or answered (runs/m01, m03, m04, m06) | `signoff --only mutants`, ba0784a |
| Cells at the chosen `LANES` = 6 | about 50,000 | 130,459 | r15, ba0784a |
| Placed worst setup slack, `func`, SS, ideal clocks | at least -0.043 ns | -0.034 ns (TNS -7.3 ns) | r15, ba0784a |
| Setup after the tree, `func`, SS | 0 | -0.049 ns (TNS -25.3 ns) after `cts_setup`, -0.148 ns (TNS -151.7 ns) after hold repair, placement parasitics; fails | r15, ba0784a |
| Hold after the tree's repair, SS and FF | 0 | +0.004 ns, 5,131 hold buffers (HB4xp67, the kit's delay cell) | r15, ba0784a |
| Global routing overflow | none | none, after 10 extra passes | r15, be54220 |
| Setup and hold at global route, `func` | 0 | setup -0.187 ns (TNS -217.5 ns), hold -0.039 ns, before the stage's own repair; after it -0.060 ns (TNS -24.5 ns) and hold met by 1,042 delay cells, before legalization; fails | r15, be54220 |
| Detailed routing violations | none | none after 7 passes (197 minutes at ten threads, 47.5 GB peak) | r08, 8714cae |
| Setup and hold with extracted parasitics, `func` | 0 | setup -0.382 ns at SS (6,191 endpoints, TNS -524.1 ns), hold -0.096 ns at FF (1,184 endpoints, on scan inputs); fails; r08 had no setup repair after the tree | `signoff run`, r08, 8714cae |
| DRC | no class of error beyond a stock block's | passes on 126 of 630 windows; 59,446 markers in 17 rules that stock blocks break too | `signoff run`, r08, 8714cae |
| LVS | passes | passes: metal and vias traced to the cells' pins, macros as black boxes | `signoff run`, r08, 8714cae |
| Utilization | about 50% at the trial outline | 53% after repair (31,580 um2), 55% after hold repair (33,068 um2) | r15, ba0784a |
| Utilization by domain | reported | PD_AON 55.6%, PD_SW 59.1% | `make checks`, r08 routed, 8714cae |
| Core outline, trial | 2:1 | 345.6 x 172.8 um (59,720 um2) | r15, ba0784a |
| Outline at RTL freeze | 2:1 from 56% | core 335.88 x 167.94 um, die 340.20 x 172.26 um, from 31,580 um2 after scan and repair (cells and taps 19,586 um2, macros 11,994 um2) | r15, ba0784a |
| SLVT share of instances | at most 35% | 20.3% routed (r08); 23.9% placed (r15) | `make checks`, r08; check_floorplan, r15 |
| Scan chains | one domain and clock, at most 1,000 flops | 32 chains of at most 690 flops, ordered by clock leaf | r08, 4375864 |
| Scan shift through every chain | every chain shifts, `pwr_req` constant | 32 of 32 chains, `pwr_req` never changed; the same on r15's placed netlist | `make check-sims`, r08 routed netlist, 8714cae; r15 placed, ba0784a |
| No output unknown after reset | every output known | passes; also on r15's placed netlist | `make check-sims`, r08 routed netlist, 8714cae; r15 placed, ba0784a |
| Four-state power-down and power-up | no unknown at an always-on flop or port, traffic as the model | passes: 13,003 checks, none unknown, 2 power-downs and 3 power-ups; the same on r15's placed netlist; the bench's scan step in OFF is left out (V7) | `make check-sims`, r08 routed netlist, 8714cae; r15 placed, ba0784a |
| Clock tree, `clk` | reported | 673.1 ps insertion, 188.3 ps skew at SS, extracted | `make checks`, r08 routed, 8714cae |
| Clock tree, `apb_pclk` | reported | 235.4 ps insertion, 53.8 ps skew at SS, extracted | `make checks`, r08 routed, 8714cae |
| Static IR at 1.25 times peak, VDD | at most 3% | 4.98% on r08 routed with its old grid, fails; 2.09% with the grid of 78ddc92 on r08's placed database | `make check-ir`, r08 |
| Static IR at 1.25 times peak, VDD_SW | at most 3% | 4.46% on r08 routed with its old grid, fails; 2.75% with the grid of 78ddc92 on r08's placed database | `make check-ir`, r08 |
| Static IR in `bypass`, VDD | at most 3% | 4.96% on r08 routed, fails; 2.08% with the grid of 78ddc92 on r08's placed database | `make check-ir`, r08 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written for r08: GDS, abstract LEF, netlist, SS and FF Liberty (one corner a session), SPEF | `make gds views`, r08, 8714cae |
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
views. Run r08 was routed with no violation and streamed out, and on its
final database sign-off's design, bench, coverage, mutants, size, equiv,
placement, macros, grid, power, corners, parasitics, antenna, gatesim, DRC
and LVS checks pass, and structure and crossings pass with the entries of
a0603cc. The scan, reset and four-state power simulations pass on r08's
routed netlist and on r15's repaired netlist.

Open, each with its cause:

- No run of the frozen RTL is routed yet. r15 routed globally with no
  overflow (runs/r15_frozen_rtl.rst), and the legalization after that
  stage's repair had not ended at this commit, so no global-route database
  of it is saved. Detailed routing, the `eco` stage, the finish stage and
  the full sign-off run follow. Detailed routing took over three hours at
  ten threads and 47 GB on r08.
- The block has about 130,000 cells against the planned 50,000. Each held
  register bit of the kit costs a select and an output inverter; clock gates
  on the widest registers took the count from 154,650 to about 130,000.
- The power grid has thin M5 straps between the rails and the M8 and M9 mesh,
  because a via stack from a rail cannot pass under an M8 strap of the other
  net. The specification (section 5.5) names this departure.
- Setup fails after the clock tree. r15 has -0.049 ns after `cts_setup` and
  -0.148 ns (TNS -151.7 ns) after the tree's hold repair, because its delay
  cells (118 ps at SS) also sit ahead of long paths. With global-route
  parasitics it had -0.187 ns of setup and -0.039 ns of hold before that
  stage's own repair, and -0.060 ns (TNS -24.5 ns) after its setup repair,
  before its hold repair and legalization, which had not ended at this
  commit. The `eco` stage has not yet run with repairs on a routed block.
- The port registers' clock arrives about 100 ps after the mean arrival that
  the port budgets count from (r14: 570 against 467 ps at SS), beyond the
  clocks check's bound of 5% of the period or 30 ps. Each ingress port
  register then needs 50 to 100 ps of hold delay at FF. r14's 12,554 hold
  buffers packed the west column to 91-99% and its global route kept 536
  gcells of overflow; r15's hold repair may use the kit's delay cells.
- Sign-off's `rtl` check fails on r14's placed netlist on 188 registers and
  9 macro inputs, against 1,822 and 265 on r08: synthesis merged registers
  that load the same value and replaced a constant register without reset
  by a constant. No real difference was found. Keeping every register
  (`keep`) in the next synthesis leaves the 16 constant bits of
  `u_walker.chain_q`.
- The drop at 1.25 times peak is above 3% on r08's routed block with its
  grid. The grid of 78ddc92 gives 2.09% (VDD) and 2.75% (VDD_SW) on r08's
  placed database; it is not yet measured on a routed block.
- CI takes about 50 minutes against its aim of 20: the mutant run (22
  minutes) and the flow through global placement (synthesis 6, floorplan 7
  and placement 24 minutes) run side by side.
- The full sign-off run of r08 failed on its slack, electrical and rtl
  checks, and its drop, clocks and routing checks had not ended when that
  session stopped. Every item that fails or cannot run stands in
  `signoff/pending`.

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
