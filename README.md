# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros.

![Routed layout](runs/mau_routed.png)

The picture is the routed database of run route-1 (runs/first_route.rst),
made from the placement of commit e3e96d4 with the back-end stages of
commit 700b511.

**Status: not signed off.** The design is routed to GDS with no router
violation, and the kit's DRC deck, LVS and the supply grid pass. Hold misses at the fast
corner and in the shift mode, and a few slew, capacitance and port-buffer
items, stand open in signoff/pending. No whole sign-off run has been made
yet: the checks were run by group.

## Targets

The targets of the specification are listed below with the measured result,
the run that gave it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS with OCV, func | 0 ps | +17.8 ps | route-1, signoff timing | 700b511 |
| Hold, SS and FF, func | 0 ps | +5.1 ps SS, -9.6 ps FF (29 endpoints) | route-1, signoff timing | 700b511 |
| Hold, shift | 0 ps | -72 ps SS on rst_n | route-1, signoff timing | 700b511 |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | `signoff --only bench` | 1e9a496 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | `signoff --only bench` | 1e9a496 |
| Interrupt after last result word | 4 cycles | 1 | `signoff --only bench` | 1e9a496 |
| Cycle spread over operands | 0 | 0 | `signoff --only bench` | 1e9a496 |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside) | runs/cell_counts.rst | e40f993 |
| SLVT share | at most 32% | 0.8% routed (492 of 64,169) | route-1 | 700b511 |
| Starting utilization | 52% | 51.7% | place-3 | e3e96d4 |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um) | place-3 | e3e96d4 |
| Static IR drop | 3% per rail | VDD 3.38%, VSS within 3% (97.9 mW workload) | route-1, signoff ir | ffe87bb |
| DRC, LVS | no error | pass (kit deck, 61 of 304 windows; LVS 7 of 7) | route-1 | 700b511 |

## Closed and open

Closed:
- Specification (doc/interface.rst), plan (doc/plan.rst) and review table
  (doc/design_review.rst).
- RTL of every unit at full size, reference model, self-checking bench of
  eleven runs; `signoff run signoff/mau.toml --only lock,design,bench` passes.
- Coverage of lines and branches (signoff coverage check).
- Constraints by mode, synthesis, floorplan, power grid, scan swap and
  stitching, placement; `signoff run --early` passes on the placed database.
- Own checks: floorplan rules, scan shift through every chain, four-state
  reset simulation, SLVT share, starting utilization, clock report.
- Clock trees, routing (0 overflow, 0 router violations), fill, GDS and
  extraction; the kit's DRC deck and LVS pass. Gate-level simulation and
  equivalence pass on the placed netlist.

Open (see signoff/pending):
- Static drop on VDD of 3.38% against 3%, at the north edge of the keep-out,
  with the workload at 97.9 mW against the 47 mW of the grid's derivation.
- Hold at the fast corner (-9.6 ps) and in the shift mode (-72 ps on the
  reset inputs, whose hold the flow SDC drops), one clock pin at 92 ps of
  slew, three slew pins and one capacitance pin in the load engine, and
  eight ports without a buffer.
- Clock insertion (500 ps against the plan's 300 ps) and port-register skew
  at the slow corner (38.7 ps against 30 ps), from the project's clock
  report.
- 14,706 hold buffers, 9,913 of them at the SRAM inputs, against the plan's
  estimate of 7,400.
- A whole sign-off run in one go, RTL freeze, the late change (`mau_eco`)
  and the hand-off views.
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the two func-mode exceptions on `scan_in` match no path until the chains
  are stitched after global placement. On the placed database they match and
  the early run passes.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, function sign-off with mutants, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database in build/flow/mau |
| `make final` | Clock trees, routing, fill, GDS, SPEF and timing reports |
| `make signoff` | The whole sign-off run and every own check on the final layout |
| `make bench` | `signoff run signoff/mau.toml --only lock,design,bench` |
| `make scan-sim reset-xprop slvt-share utilization` | The project's own checks |
| `make cases` | Regenerates the bench data in tests/cases from the reference model |

The build folder `build/` may be a link to a cache folder. Every stage is
redone when the content of its inputs changes.

## Documents

- doc/interface.rst: ports, command set, registers, cycle counts and resets.
- doc/plan.rst: units, datapath, floorplan and clocking, with the sizes
  derived.
- doc/design_review.rst: the faults found in the plan and their coverage.
- doc/testbench.rst: the bench runs and what each covers.
- runs/: the run records and the layout picture.
