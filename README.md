# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros.

![Routed layout](runs/mau_routed.png)

The picture is the final layout of route-3, rebuilt by `make signoff` from a
clean checkout of commit a25e719.

**Status: `mau` is signed off at commit a25e719.** One `make signoff` from a
clean checkout rebuilt the layout to GDS and gave `SIGNOFF PASS mau: 28
passed` (signoff-6) in both modes, and every own check passed
(runs/signoff_6.rst). signoff/pending has no row. The RTL is frozen at commit
f7b6499 (doc/plan.rst, section 9). The late change (`mau_eco`), the hand-off
views of both configurations and the release are not finished (see Open).

## Targets

The targets of the specification are listed below with the measured result,
the run that gave it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS with OCV, func | 0 ps | +35.9 ps (FF +526 ps) | signoff-6 | a25e719 |
| Hold, SS and FF, func | 0 ps | +31.5 ps SS, +19.8 ps TT, +7.3 ps FF | signoff-6 | a25e719 |
| Setup and hold, shift | 0 ps | setup +6.21 ns, hold +31.5 ps SS, +7.3 ps FF | signoff-6 | a25e719 |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | signoff-6, bench | a25e719 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | signoff-6, bench | a25e719 |
| Interrupt after last result word | 4 cycles | 1 | signoff-6, bench | a25e719 |
| Cycle spread over operands | 0 | 0 | signoff-6, bench | a25e719 |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside), 53,258 placed | signoff-6 | a25e719 |
| Die area | at most 28,300 um2 | 28,283 um2 (187.06 x 151.20 um) | signoff-6 | a25e719 |
| clk insertion | 300 ps | 257.9 ps SS, 189.7 ps FF | own check on route-3 | a25e719 |
| clk skew at port registers | 30 ps | 18.3 ps SS, 19.4 ps FF | own check on route-3 | a25e719 |
| SLVT share | at most 32% | 1.40% (of 53,258 cells) | own check on route-3 | a25e719 |
| Starting utilization | 52% | 51.7% | own check on route-3 | a25e719 |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um, 26,840 um2) | own check on route-3 | a25e719 |
| Static IR drop | 3% per rail | VDD 2.30% (16.1 mV), VSS 2.65% (18.5 mV) at 97.7 mW | signoff-6 | a25e719 |
| DRC, LVS | no error | pass (kit deck, 0 violations; LVS 7 of 7) | signoff-6 | a25e719 |

The die is 187.06 x 151.20 um (28,283 um2), and the core 182.74 x 146.88 um
(26,840 um2), from a starting utilization of 51.7%.

## Closed and open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst), every review row but R1's late-change run with
  its covering test or run.
- RTL of every unit at full size, frozen at f7b6499; reference model and a
  self-checking bench of eleven runs; coverage of 100% of lines and 99.6%
  of branches, and mutants, in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees with cloned clock gates, routing, the ECO stage, fill, GDS and
  extraction, all rebuilt by `make signoff` from a clean checkout.
- Whole sign-off run signoff-6 on route-3, which passes, with its figures
  recorded in runs/signoff.csv, and every own check on the same layout:
  scan shift through every chain, four-state reset simulation, SLVT share,
  starting utilization, clock report and the static drop by layer group.
- clk insertion of 257.9 ps at the slow corner against the plan's 300 ps
  (runs/clock_tree.rst), after each clock gate was cloned once for every 16
  flops and the tree made SLVT.

Open:
- The late change (`mau_eco`): its specification (doc/interface.rst,
  section 8), RTL patch, patched synthesis (`make eco-synth`), reference
  model option and bench patch are in, and its function sign-off passes in
  CI (bench run `test=grant`, `grant_zero_reads` 209, `grant_cycle_delta`
  0; coverage and mutants as the frozen design's, doc/testbench.rst
  section 9). The physical ECO on route-3 (`make eco-layout eco-final`)
  copies the changed cones into the routed database, but its detailed
  routing still ends with 28 violations, so `mau_eco` has no layout, sign-off
  run or views yet, and `make signoff` does not run it.
- Hand-off views: `make handoff` builds GDS, LEF, a Liberty model per
  corner (one corner per session), netlists, SPEF and SDC by mode and the
  pin order from a final database, and `make signoff` now builds them
  before the sign-off run. The LEF, models and pin order of route-3 are
  committed under views/mau and pass [[rebuilt]] against a build from
  route-3, but no clean `make signoff` has run with them yet. The views of
  `mau_eco` and release 1.0 are not made. The integration notes
  (doc/integration.rst) give the figures of route-3; their late-change
  section waits for the ECO's own sign-off run.
- The static drop splits as 1.57% in M8 and M9 and 0.79% below on VDD,
  and 1.15% and 1.51% on VSS, where the rails under the SLVT clock buffers
  west of the array take 1.07% (runs/ir_layers.rst). The plan gives 2.0%
  and 0.7%. Both sums meet 3%.
- Four SRAMs of the north bank rows (banks 8, 9, 13 and 15) are clocked
  after the mean of their registers (up to 22 ps at placement estimate),
  because no tap within 60 um arrives early enough. The plan's lead is
  30 ps, and the mean lead is 20.8 ps. Every SRAM input carries at most
  three hold buffers.
- The ECO stage routes the whole design again along the kept guides (31
  minutes on route-3) whenever extraction finds a slow pin, because this
  detailed router reads the wires of unchanged nets as shorts after a
  partial rip-up. On route-3 it resized one driver.
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the two func-mode exceptions on `scan_in` match no path until the chains
  are stitched after global placement. On the placed database they match and
  the early run passes, which CI checks.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, function sign-off with coverage and mutants, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database in build/flow/mau |
| `make final` | Clock trees, routing, the ECO stage, fill, GDS, SPEF and timing reports |
| `make signoff` | The hand-off views, the whole sign-off run and every own check on the final layout |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode and pin order of a final layout; the LEF, models and pin order copied to views/ |
| `make eco-rtl`, `make eco-synth` | The late change's patched copies of rtl/ and tb/ under build/eco, and their synthesis |
| `make bench` | `signoff run signoff/mau.toml --only lock,design,bench` |
| `make scan-sim reset-xprop slvt-share utilization check-clocks ir-layers` | The project's own checks |
| `make cases` | Regenerates the bench data in tests/cases from the reference model |

The build folder `build/` may be a link to a cache folder. Every stage is
redone when the content of its inputs changes. `FLOW_BUILD` moves the flow's
folder, and `make signoff` passes it to the sign-off run as the variable
`flow`.

## Documents

- doc/interface.rst: ports, command set, registers, cycle counts and resets.
- doc/plan.rst: units, datapath, floorplan, power grid and clocking, with the
  sizes derived, and the RTL freeze.
- doc/design_review.rst: the faults found in the plan and their coverage.
- doc/testbench.rst: the bench runs, what each covers, and coverage.
- doc/integration.rst: clocks, budgets, pins, supply, power and hand-off views.
- runs/: the run table, the run records and the layout picture.
