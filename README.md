# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros.

![Routed layout](runs/mau_routed.png)

The picture is the final layout of run route-2 after its ECO stage (eco-1),
built by `make final` at commit c3d2165.

**Status: not signed off.** The whole sign-off run signoff-3 of that layout
gives 27 passed and one failed: the kit's DRC deck finds two M4.W.3 markers on the clk trunk, whose double-width rule gives M4 a 48 nm width that M4's width table lacks (signoff/pending). Of the project's own checks, only the clock report
fails, on clk insertion at the slow corner (460 ps against the plan's
300 ps), and that miss stands in signoff/pending. The RTL is frozen at
commit f7b6499 (doc/plan.rst, section 9).

## Targets

The targets of the specification are listed below with the measured result,
the run that gave it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS with OCV, func | 0 ps | +35.3 ps (FF +517 ps) | signoff-3 | c3d2165 |
| Hold, SS and FF, func | 0 ps | +25.2 ps SS, +18.3 ps TT, +7.9 ps FF | signoff-3 | c3d2165 |
| Setup and hold, shift | 0 ps | setup +6.02 ns, hold +25.2 ps SS, +7.9 ps FF | signoff-3 | c3d2165 |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | signoff-3, bench | c3d2165 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | signoff-3, bench | c3d2165 |
| Interrupt after last result word | 4 cycles | 1 | signoff-3, bench | c3d2165 |
| Cycle spread over operands | 0 | 0 | signoff-3, bench | c3d2165 |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside) | runs/cell_counts.rst | e40f993 |
| SLVT share | at most 32% | 0.66% (of 54,162 cells) | own check on eco-1 | c3d2165 |
| Starting utilization | 52% | 51.7% | own check on eco-1 | c3d2165 |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um, 26,840 um2) | own check on eco-1 | c3d2165 |
| Static IR drop | 3% per rail | VDD 2.61% (18.3 mV), VSS 2.20% (15.4 mV) at 97.1 mW | signoff-3 | c3d2165 |
| DRC, LVS | no error | LVS pass; DRC 2 markers of M4.W.3 on the clk trunk (61 of 304 windows) | signoff-3 | c3d2165 |

The die is 187.06 x 151.20 um (28,283 um2), and the core 182.74 x 146.88 um
(26,840 um2), from a starting utilization of 51.7%.

## Closed and open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst), every review row with its covering test or run.
- RTL of every unit at full size, frozen at f7b6499; reference model and a
  self-checking bench of eleven runs; coverage of 100% of lines and 99.6%
  of branches, and mutants, in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, routing, the ECO stage, fill, GDS and extraction, all by
  `make final`.
- Whole sign-off runs of the level in both modes (signoff-1 on route-1,
  signoff-2 on route-2, signoff-3 after the ECO), with the figures recorded
  in runs/signoff.csv.
- Own checks, run by `make signoff`: scan shift through every chain,
  four-state reset simulation, SLVT share, starting utilization, clock
  report and the static drop by layer group (runs/ir_layers.rst).

Open:
- Two M4.W.3 markers of the kit's DRC deck on an M4 jog of the clk trunk,
  whose double-width rule gives M4 a width that its width table lacks. The
  ECO stage now routes the trunk at the default width with double spacing
  (runs/eco_1.rst).
- clk insertion of 460 ps at the slow corner against the plan's 300 ps
  (signoff/pending). The trunk takes about 80 ps, and each digit stage gates
  its 750 flops with one clock gate, below which the tree has three levels.
- The static drop splits as 1.44% in M8 and M9 and 1.23% below on VDD,
  against the plan's 2.0% and 0.7%. The rails north of the keep-out, fed
  from via stacks 15 to 17 um away, take most of the lower share. The sum
  meets the limit.
- The ECO stage routes the whole design again along the kept guides (40
  minutes), because this detailed router reads the wires of unchanged nets
  as shorts after a partial rip-up (runs/eco_1.rst).
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the two func-mode exceptions on `scan_in` match no path until the chains
  are stitched after global placement. On the placed database they match and
  the early run passes, which CI checks.
- The late change (`mau_eco`) and the hand-off views.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, function sign-off with coverage and mutants, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database in build/flow/mau |
| `make final` | Clock trees, routing, the ECO stage, fill, GDS, SPEF and timing reports |
| `make signoff` | The whole sign-off run and every own check on the final layout |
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
- runs/: the run table, the run records and the layout picture.
