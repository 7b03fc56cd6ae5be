# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros.

![Routed layout](runs/mau_routed.png)

The picture is the final layout of run route-2 after its second ECO stage
(eco-2), built by `make final` at commit 212d9cb.

**Status: not signed off.** The whole sign-off run signoff-5 of that layout
gives `SIGNOFF PASS mau: 28 passed` in both modes. Of the project's own
checks, which sign-off also needs, the clock report fails on clk insertion
at the slow corner (460 ps against the plan's 300 ps), and that miss stands
in signoff/pending. The RTL is frozen at commit f7b6499 (doc/plan.rst,
section 9).

## Targets

The targets of the specification are listed below with the measured result,
the run that gave it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS with OCV, func | 0 ps | +35.3 ps (FF +517 ps) | signoff-5 | 212d9cb |
| Hold, SS and FF, func | 0 ps | +25.2 ps SS, +18.3 ps TT, +7.9 ps FF | signoff-5 | 212d9cb |
| Setup and hold, shift | 0 ps | setup +6.02 ns, hold +25.2 ps SS, +7.9 ps FF | signoff-5 | 212d9cb |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | signoff-5, bench | 212d9cb |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | signoff-5, bench | 212d9cb |
| Interrupt after last result word | 4 cycles | 1 | signoff-5, bench | 212d9cb |
| Cycle spread over operands | 0 | 0 | signoff-5, bench | 212d9cb |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside) | runs/cell_counts.rst | e40f993 |
| SLVT share | at most 32% | 0.66% (of 54,162 cells) | own check on eco-2 | 212d9cb |
| Starting utilization | 52% | 51.7% | own check on eco-2 | 212d9cb |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um, 26,840 um2) | own check on eco-2 | 212d9cb |
| Static IR drop | 3% per rail | VDD 2.61% (18.3 mV), VSS 2.20% (15.4 mV) at 97.1 mW | signoff-5 | 212d9cb |
| DRC, LVS | no error | pass (kit deck on 61 of 304 windows, again on 61 drawn with seed 2; LVS 7 of 7) | signoff-5 | 212d9cb |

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
- Whole sign-off runs of the level in both modes, from signoff-1 on route-1
  to signoff-5 after the ECO stage, which passes, with its figures recorded
  in runs/signoff.csv.
- Own checks, run by `make signoff`: scan shift through every chain,
  four-state reset simulation, SLVT share, starting utilization, clock
  report and the static drop by layer group (runs/ir_layers.rst).

Open:
- clk insertion of 460 ps at the slow corner against the plan's 300 ps
  (signoff/pending). The trunk takes about 80 ps, and each digit stage gates
  its 750 flops with one clock gate, below which the tree has three levels.
- The static drop splits as 1.44% in M8 and M9 and 1.23% below on VDD,
  against the plan's 2.0% and 0.7%. The rails north of the keep-out, fed
  from via stacks 15 to 17 um away, take most of the lower share. The sum
  meets the limit.
- The ECO stage routes the whole design again along the kept guides (30 to
  40 minutes), because this detailed router reads the wires of unchanged
  nets as shorts after a partial rip-up. It also gives the clk trunk a
  spacing-only rule, since the double width that flow/cts.tcl assigns is
  missing from M4's width table (runs/eco_1.rst).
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
