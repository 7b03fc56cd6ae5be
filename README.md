# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros. `mau_eco` is the same block
after the late change, in which a read of an operand bank returns zeros
unless the requesting context owns the bank and is enabled (doc/interface.rst,
section 8). It is made as an ECO on the final layout of `mau`.

![Routed layout of mau_eco](runs/mau_eco_routed.png)

The picture is the final layout of `mau_eco` (late-2), made by `make
eco-layout eco-final` on the final layout of `mau`.

**Status: both configurations are signed off, and release 1.0 is not yet
declared.** `mau` gave `SIGNOFF PASS mau: 29 passed` on route-4 (signoff-9),
rebuilt by `make signoff` from a clean checkout, and again on route-5
(signoff-13), rebuilt from a clean checkout of commit 074bfac. `mau_eco`
gave `SIGNOFF PASS mau_eco: 30 passed` on late-2 (signoff-8). `signoff run
--release` passed on both (signoff-12 and signoff-11, at commit 074bfac), and
every own check passed on both final layouts. signoff/pending has no row.
Release 1.0 waits for one `make signoff` that passes both configurations
from a clean checkout without change. The first such run (clean-2) took
three fixes while it ran, and the second (release-1, commit 074bfac) had
finished `mau` but not `mau_eco` when this state was committed
(runs/release_1.rst). The RTL is frozen at commit f7b6499 (doc/plan.rst,
section 9), and the late change is the patch eco/rtl.patch.

## Targets

The targets of the specification are listed below with the measured result
of each configuration. The `mau` figures come from signoff-13 (route-5,
commit 074bfac) and the own checks of the same run, the `mau_eco` figures
from signoff-8 (late-2, commit 091f87c) and signoff-11 (`--release`, commit
074bfac), and from the own checks of clean-2 on late-3. Route-3, route-4
and route-5 are equal bit for bit, as are late-2 and late-3.

| Target | Limit | `mau` | `mau_eco` |
|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ps | +35.9 / +369.1 / +526.3 ps | +35.0 / +368.0 / +527.3 ps |
| Hold, func, SS / TT / FF | 0 ps | +31.5 / +19.8 / +7.3 ps | +31.2 / +19.6 / +7.1 ps |
| Setup and hold, shift | 0 ps | setup +6.21 ns, hold +7.3 ps FF | setup +6.21 ns, hold +7.1 ps FF |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | 2,213 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | 605 |
| Interrupt after last result word | 4 cycles | 1 | 1 |
| Cycle spread over operands | 0 | 0 | 0, and 0 between a gated command and its twin |
| Foreign or inactive reads | zeros | (frozen behaviour, reads the bank) | 209 of 209 read as zeros |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside), 53,258 placed | 47,888 synthesized, 53,282 placed (40 added, 16 removed) |
| Die area | at most 28,300 um2 | 28,283 um2 (187.06 x 151.20 um) | same outline, pins and macro places |
| clk insertion | 300 ps | 257.9 ps SS, 189.7 ps FF | 257.9 ps SS, 189.7 ps FF |
| clk skew at port registers | 30 ps | 18.3 ps SS, 19.4 ps FF | 18.6 ps SS, 19.4 ps FF |
| SLVT share | at most 32% | 1.40% (of 53,258 cells) | 1.40% (of 53,282 cells) |
| Starting utilization | 52% | 51.7% | (outline of `mau`) |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um) | (outline of `mau`) |
| Static IR drop | 3% per rail | VDD 2.30%, VSS 2.65% at 97.7 mW | VDD 2.30%, VSS 2.63% at 97.7 mW |
| DRC, LVS | no error | pass (kit deck, LVS 7 of 7) | pass (kit deck, LVS 7 of 7) |

The die is 187.06 x 151.20 um (28,283 um2), and the core 182.74 x 146.88 um
(26,840 um2), from a starting utilization of 51.7%.

## Closed and open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst), every review row with its covering test or run,
  and the late change's review (section 1.1 of the review table).
- RTL of every unit at full size, frozen at f7b6499; reference model and a
  self-checking bench of eleven runs; coverage of 100% of lines and 99.6%
  of branches, and mutants, in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees with cloned clock gates, routing, the ECO stage, fill, GDS and
  extraction, all rebuilt by `make signoff` from a clean checkout.
- The late change: RTL and bench patches in eco/, the patched synthesis,
  and the ECO on the frozen final database (`make eco-layout eco-final`),
  which copies the 16 changed read registers' cones (28 cells, 12 of them on
  spares), removes the 16 dead load gates, repairs slew on the grant nets
  (24 buffers, 9 cells resized, one of them moved), routes every signal
  wire again along the kept guides with no marker, and keeps ports, pins,
  pin order, outline, clock tree and every other cell's place
  (runs/late_change.rst). Its bench run `test=grant` passes on the RTL and
  in gate simulation of the final netlist.
- Hand-off views of both configurations (`make handoff`): GDS, LEF, Liberty
  models at SS, TT and FF, each written in a session of its own, netlists,
  SPEF per corner, SDC by mode and the pin order. The LEF, models and pin
  order are committed under views/ and pass [[rebuilt]].
- Integration notes for the core (doc/integration.rst).

Open:
- Release 1.0: one `make signoff` from a clean checkout that passes both
  configurations without change has not completed. release-1, from a clean
  checkout of commit 074bfac, rebuilt route-5 (equal to route-3), gave
  SIGNOFF PASS on `mau` and was running the late change at the stop
  (runs/release_1.rst).
- The grant run does not read a disabled context's bank in the cycle of a
  CTX_ENABLE write, so a first ECO layout with a wrong enable net for five
  contexts passed it in gate simulation. Equivalence caught that layout
  (runs/late_change.rst), and the bench case is not yet written
  (doc/testbench.rst, section 9).
- The static drop splits as 1.57% in M8 and M9 and 0.79% below on VDD,
  and 1.15% and 1.51% on VSS, where the rails under the SLVT clock buffers
  west of the array take 1.07% (runs/ir_layers.rst). The plan gives 2.0%
  and 0.7%. Both sums meet 3%.
- Four SRAMs of the north bank rows (banks 8, 9, 13 and 15) are clocked
  after the mean of their registers (up to 22 ps at placement estimate),
  because no tap within 60 um arrives early enough. The plan's lead is
  30 ps, and the mean lead is 20.8 ps. Every SRAM input carries at most
  three hold buffers.
- The ECO stage of `mau` and the late change both route the whole design
  again along the kept guides (26 to 34 minutes), because this detailed
  router reads the wires of unchanged nets as shorts after a partial
  rip-up, and a route of the changed nets alone took 47 minutes and left a
  marker.
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the two func-mode exceptions on `scan_in` match no path until the chains
  are stitched after global placement. On the placed database they match and
  the early run passes, which CI checks.
- The lock check reads N/A in a clean clone, which has no locked copy beside
  it. It passes in the working tree.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, function sign-off with coverage and mutants, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database in build/flow/mau |
| `make final` | Clock trees, routing, the ECO stage, fill, GDS, SPEF and timing reports |
| `make signoff` | For `mau` and then `mau_eco`: the final layout, the hand-off views, the whole sign-off run and every own check |
| `make signoff-eco` | The `mau_eco` part of `make signoff`, on the final layout of `mau` |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode and pin order of a final layout; the LEF, models and pin order copied to views/ |
| `make eco-rtl`, `make eco-synth` | The late change's patched copies of rtl/ and tb/ under build/eco, and their synthesis |
| `make eco-layout`, `make eco-final` | The late change on the final database of `mau` (`ECO_START`), then fill, GDS, extraction and timing reports |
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
