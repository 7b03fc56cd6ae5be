# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight
thread contexts, sixteen operand banks, a load and store engine, four
working banks and an APB register file. It is implemented flat in ASAP7 at
800 MHz, with 48,800 synthesized cells in release 1.5 and 20 SRAM macros.
`mau_eco` is the same block after the late change, in which a read of an
operand bank returns zeros unless the requesting context owns the bank and
is enabled (Backing-MAU interface specification, section 8).

![Routed layout of mau_eco, release 1.5](runs/mau_eco_routed_1_5.png)

The picture is the final layout of `mau_eco` in release 1.5, port-8 at
commit 77edcab.

Release 1.4 is built from commit ba18468. It adds an exit reset to release
1.3's final layouts of both configurations: when `test_mode` falls, the block resets
itself for 48 clk and 4 pclk edges and holds every macro enable until then,
`scan_en` acts only in test mode, and the handshake outputs stay at 0 after
a shift until a reset has cleared the flops behind them (Backing-MAU
interface specification, section 7.5). 102 cells are added and 8 gates of
the old reset synchronizers removed, and no other cell moves or changes
master.

Release 1.5 mends four faults at the ports of release 1.4, in both
configurations: a thread whose command waits on a streaming source context
could wait for ever, `req_ready` took a word at an edge at which the core
reset acts, an APB access held over the end of the exit reset after a shift
could end with PSLVERR, and a reset that cut a READ loaded its next word into
`rsp_data` (Backing-MAU interface specification, sections 3.3, 4.3, 7.1 and
7.5). Its RTL is release 1.4's with port_eco/rtl.patch. The locked bench and
the late change's bench pass on it, and the port bench fails on release
1.4's RTL in every fault case and passes on release 1.5's (Backing-MAU
testbench plan, section 11). Its layout stage (`port_eco/`) adds the new
cells to release 1.4's final layouts with every other cell in place.

**Status: release 1.5 is signed off for both configurations, in the
development build folder; no release run has rebuilt it.** The port change
on release 1.4's final layouts gave SIGNOFF PASS for `mau` in signoff-62
(port-7, commit fec8b1e) and for `mau_eco` in signoff-63 (port-8, the same
stage run at commit 77edcab), each from `make port-checks` with every
project check passed. Each adds 631 cells and removes, moves or resizes
none, and routes with 0 router markers (Release 1.5 port change, sections
2.8 and 2.9). views/mau and views/mau_eco hold their views, and
runs/signoff.csv their figures. The figures below are those of release 1.5.

**Status of release 1.4: not released.** Its release run, release-8, one
`make signoff` of ba18468 from an empty build folder with the locked copy
beside it, rebuilt releases 1.1 and 1.3 byte for byte, made the change on
both configurations, gave SIGNOFF PASS for both with the release bars and
passed every project check but one: the clock insertion of `mau_eco` at SS
is 300.6 ps against the plan's 300 ps, so it exited 2 (Release 1.4 exit
change, section 6). Release 1.3 (383949b) stays the released version until
a release run of release 1.5 passes.

## Targets

The targets of the specification are listed below with the figures of
release 1.5. They come from the sign-off runs signoff-62 (`mau`, layout
port-7, commit fec8b1e) and signoff-63 (`mau_eco`, layout port-8, commit
77edcab) and the project checks of `make port-checks` on each. The figures
of release 1.4 are in its record (Release 1.4 exit change), and those of
releases 1.0 to 1.3 in the run table (Run table, sections 3 to 5).

| Target | Limit | `mau` | `mau_eco` |
|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ps | +47.4 / +292.2 / +369.4 ps | +43.0 / +293.8 / +368.7 ps |
| Hold, func, SS / TT / FF | 0 ps | +34.2 / +17.8 / +9.9 ps | +34.0 / +17.7 / +9.8 ps |
| Setup and hold, shift | 0 ps | setup at SS +6.08 ns between registers and +3.51 ns from `rst_n` to `req_ready`, hold +9.9 ps FF | setup +6.09 ns and +3.52 ns, hold +9.8 ps FF |
| Setup SS and hold FF against release 1.4 | (reported) | +1.6 ps and -0.1 ps | +1.6 ps and -0.07 ps |
| Exit reset | no shifted flop decides a bank access or a port | test-mode bench passes on the RTL and the final netlist, exit flops timed at SS, TT and FF | the same |
| Port faults of release 1.4 | none (interface specification, sections 3.3, 4.3, 7.1 and 7.5) | port bench passes on the 1.5 RTL at S = 2 and 1; its 22 fault runs fail on release 1.4's | the same |
| Macro enables in test mode | 0 while `test_mode` is 1 | 24 of 24 constant 0 in shift, timed through their gates in func | the same |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 | 2,213 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 | 605 |
| Interrupt after last result word | 4 cycles | 1 | 1 |
| Cycle spread over operands | 0 | 0 | 0, and 0 between a gated command and its twin |
| Foreign or inactive reads | zeros | (reads the bank) | 228 of 228 read as zeros |
| Workload power, TT | 65 mW (goal) | 53.06 mW | 53.08 mW |
| Cells | about 48,000 | 48,800 synthesized, 53,218 placed | 48,883 synthesized, 53,238 placed |
| Cells added, removed, moved, resized | (as few as the change needs) | 631, 0, 0, 0 | 631, 0, 0, 0 |
| Nets with new wires | (as few as the change needs) | 23,803 (every net routed again) | 23,574 (the same) |
| Masks changed from release 1.4 | (as few as the change needs) | base layers, V0, M1 to M7, V1 to V6 | the same |
| Die area | at most 28,300 um2 | 28,283 um2, outline, pins, pin order and macro places equal to releases 1.0 to 1.4 | the same |
| clk insertion | 300 ps (plan) | 292.0 ps SS, 210.8 ps FF | 293.9 ps SS, 213.8 ps FF |
| clk skew at port registers | 30 ps (plan) | 20.2 ps SS, 21.8 ps FF | 21.1 ps SS, 22.6 ps FF |
| SRAM lead over its registers | 30 ps (plan) | 48.1 ps least, 78.3 ps mean | 49.3 ps least, 78.9 ps mean |
| SLVT share | at most 32% | 1.35% (of 53,218 cells) | 1.35% (of 53,238 cells) |
| Starting utilization, aspect ratio | 52%, 1:1 to 1.4:1 | 51.8%, 1.24 | (outline of `mau`) |
| Static IR drop | 3% per rail, 2.0% block goal | VDD 1.39%, VSS 1.35% | VDD 1.39%, VSS 1.35% |
| Drop from M7 down | 0.7% (plan) | VDD 0.45%, VSS 0.51% (working bank T) | VDD 0.45%, VSS 0.51% |
| DRC, LVS | no error | pass, 0 router markers | pass, 0 router markers |
| Scan positions with bank data | listed for the core | 4,329 of 6,246 | the same positions |

## Closed and open

Closed:
- The specification, the plan, the review of the plan and of each change,
  each review row with a covering test or run (Plan review findings).
- The RTL of each unit at full size, the reference model, the locked bench
  of eleven runs, with coverage and mutants, and the late change (`eco/`).
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, routing, fill, GDS and extraction, rebuilt by `make signoff`.
- The metal-only changes of releases 1.2 and 1.3 and the exit change of
  release 1.4 (`metal_eco/`, `exit_eco/`), each made on the previous
  release's final layout with every other wire held, and checked mask by
  mask and net by net against it.
- Review row T1: leaving test mode can no longer open the banks, in either
  configuration.
- The four port faults of release 1.4 in the RTL of both configurations,
  each with a port bench case that fails on release 1.4 and passes on
  release 1.5, in CI. Two of the cases force one of the bridge's two exit
  synchronizers to resolve a pclk edge late, in each order (Backing-MAU
  testbench plan, section 11).
- Release 1.5's layouts of both configurations, port-7 (`mau`) and port-8
  (`mau_eco`): the port change on release 1.4's final layouts, signed off
  by signoff-62 and signoff-63 with every project check passed.
- Hand-off views of each release under views/, compared with every earlier
  release by `make check-release`, and the integration notes for the core.

Open:
- The release run of release 1.5: no `make signoff` from an empty build
  folder has rebuilt it, so release 1.3 stays the released version.
- The port layout stage's own timing does not place the parasitics of the
  new cells' pins from its extraction (STA-1648), so its slack after
  routing is not that of the routed claims; sign-off extracts and times the
  layout itself.
- Sign-off's mutation run, limited to the locked bench, leaves the bridge's
  wait flop cleared by the bridge reset only after a shift alive. The port
  bench kills it (`make ports-wait-fault`).
- Release 1.4's release run exited 2: the clock insertion of `mau_eco` at SS
  is 300.6 ps, 0.6 ps over the plan's aim, because a rerouted net now runs
  beside the top clock trunk, which the layout stage holds at the
  technology's spacing rather than its own (review row H9; Release 1.4
  exit change, section 6). Every other project check and both sign-off runs passed.
  Release 1.5's layout of `mau_eco` reads 293.9 ps.
- Review row T2: the chains read every register that holds bank data after
  functional use. The scan map gives their positions for the core's test
  controller to mask (Backing-MAU integration notes, section 13).
- The gated outputs' clock-to-output grew (up to 280 ps at SS on `irq`),
  because the timing models take in the path from the exit flag, and setup
  at TT and FF is lower than release 1.3's on that output path
  (Backing-MAU integration notes, section 11).
- Three mutants of the bridge survive sign-off's mutation run, which runs
  the locked bench only. The test-mode bench kills two of them (`make
  testmode-shift-fault`, `make apb-start-fault`). The third, the bridge's
  `shifted` flag cleared with `exit_hold` inverted, differs only at an edge
  where the bridge reset still holds every register behind `pready`, so no
  port sequence tells it apart.
- The timing models differ from release 1.3's on every arc through the
  extraction's context of the new wires, by under 17 ps outside the gated
  outputs.
- Carried over from release 1.3: review row H9 (the double-spaced clock
  trunk is checked at the technology's spacing), the VSS feed at bank 12's
  trunk buffer left out, sign-off's DRC on sampled windows, the test-mode
  bench's unreadable words (word 33 of each slot, rows 119 to 127, the
  working banks), `signoff run --early` failing exceptions on the
  synthesized netlist, the lock check reading N/A in CI, and comments short
  of house style in places.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The main commands
are listed below. The plan and the record of each release give the rest.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, release checks, function sign-off of the 1.5 RTL with coverage and mutants, late change, test-mode bench with its planted faults, port bench with release 1.4's faults and a planted fault, bank clock gates, flow to placement, early sign-off, floorplan check |
| `make signoff` | Everything from an empty build folder: release 1.1's layouts, the metal change of release 1.3, the exit change of release 1.4 and the port change of release 1.5 on both configurations, hand-off views, release comparison, sign-off runs with the release bars and every project check |
| `make final` | Release 1.1's layout of `mau`, from synthesis to GDS and timing reports |
| `make exit-rtl`, `make exit-synth`, `make exit-final` (`EXIT_DESIGN=mau` or `mau_eco`) | The 1.4 RTL under build/exit, its synthesis, and the exit change on release 1.3's final layout |
| `make port-rtl`, `make port-synth`, `make port-final`, `make port-checks` (`PORT_DESIGN=mau` or `mau_eco`) | The 1.5 RTL under build/port, its synthesis, the port change on release 1.4's final layout, and its sign-off run and project checks |
| `make port-placed`, `make port-names-fails` (`PORT_DESIGN`) | The port layout stage up to legalization without routing, for sign-off's equiv and rtl checks in minutes (`signoff run signoff/mau.toml --only equiv,rtl -D port=build/port/mau/placed --out DIR`), and the stage's name check, which must refuse release 1.4's synthesis |
| `make ports-rtl`, `make ports-fails`, `make ports-wait-fault` | The port bench on an RTL folder, on release 1.4's RTL where every fault case must fail, and on a planted fault of the bridge's wait flop |
| `make exit-check-masks`, `make exit-check-nets`, `make exit-check-slack`, `make exit-timing`, `make exit-scan-map` (`EXIT_DESIGN`) | Masks, nets and endpoint slacks against release 1.3, timing of the exit flops, and the scan map |
| `make handoff`, `make check-release` | Hand-off views of a final layout, and their comparison with releases 1.0 to 1.4 |
| `make testmode-rtl`, `make testmode-gates` | The test-mode bench on an RTL folder or in gate simulation of a final database |
| `make bench` | The locked bench through sign-off |

Earlier releases stay buildable from their commits: `git checkout 49c749d`
(release 1.0), `d122093` (release 1.1), `b2c5e15` (release 1.2) or
`383949b` (release 1.3) in a clean checkout, then `make signoff`, rebuilds
and signs off both configurations of that release. At b2c5e15 two checks of
`mau_eco` fail, as its record lists, so its `make signoff` exits 2.

The build folder `build/` may be a link to a cache folder. Every stage is
redone when the content of its inputs changes.

## Documents

- [Backing-MAU interface specification](doc/interface.rst): ports, command
  set, registers, cycle counts, resets and test mode.
- [Backing-MAU implementation](doc/plan.rst): units, floorplan, power grid,
  clocking and the method of each change.
- [Plan review findings](doc/design_review.rst): the faults found and their
  coverage.
- [Backing-MAU testbench plan](doc/testbench.rst): the bench runs and what
  each covers.
- [Backing-MAU integration notes](doc/integration.rst): clocks, budgets,
  pins, supply, power, test mode, scan map and hand-off views.
- [Run table](runs/runs.rst): every run, the release history and the
  figures of releases 1.0 to 1.3.
- Release records: [1.2](runs/release_1_2.rst), [1.3](runs/release_1_3.rst)
  [1.4](runs/release_1_4.rst) and [1.5](runs/release_1_5.rst).
