# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros.

![Placed layout](runs/mau_placed.png)

The picture is the placed database of the run recorded in
runs/first_placement.rst, at commit e40f993.

**Status: not signed off.** The design is placed on its floorplan and the
function, coverage and early constraint checks pass. Clock trees, routing,
GDS and a whole sign-off run are open.

## Targets

The targets of the specification are listed below with the measured result,
the run that gave it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 800 MHz, SS, OCV | Placed setup WNS +49.6 ps (ideal clocks) | first placement | e40f993 |
| Hold, SS and FF | met | open (no clock tree yet) | | |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | `signoff --only bench` | eef8e4a |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | `signoff --only bench` | eef8e4a |
| Interrupt after last result word | 4 cycles | 1 | `signoff --only bench` | eef8e4a |
| Cycle spread over operands | 0 | 0 | `signoff --only bench` | eef8e4a |
| Cells | about 48,000 | 45,185 at S = 2 (buffers aside) | runs/cell_counts.rst | e40f993 |
| SLVT share | at most 32% | 0.05% placed | first placement | e40f993 |
| Starting utilization | 52% | 51.7% | first placement | e40f993 |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um) | first placement | e40f993 |
| Static IR drop | 3% per rail | open | | |
| DRC, LVS | no error | open | | |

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
  reset simulation, SLVT share, starting utilization.

Open (see signoff/pending):
- Mutants of the bench.
- Clock trees, hold repair, routing, extraction, GDS and the whole sign-off
  run in the func and shift modes.
- Static IR drop with sign-off fed at both ends of every M9 strap.
- The late change (`mau_eco`) and the hand-off views.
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
