# Backing-MAU

Backing-MAU (`mau`) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It runs
Montgomery multiply and square and modular add and subtract for 256- to
2,048-bit moduli on a chain of two 16 x 64-bit digit stages, with eight thread
contexts, sixteen operand banks, a load and store engine, four working banks
and an APB register file. It is implemented flat in ASAP7 at 800 MHz, with
45,185 synthesized cells and 20 SRAM macros. `mau_eco` is the same block
after the late change, in which a read of an operand bank returns zeros
unless the requesting context owns the bank and is enabled (Backing-MAU
interface specification, section 8). It is made as an ECO on the final layout
of `mau`.

![Routed layout of mau_eco, release 1.2](runs/mau_eco_routed_1_2.png)

The picture is the final layout of `mau_eco` in release 1.2, metal-4 of the
release run release-5 at commit b2c5e15: the late change of release 1.1
(late-9) with the metal change of release 1.2.

**Status: release 1.2 is commit b2c5e15. It is a metal-only change on
the final layouts of release 1.1: every macro enable is held low while
`test_mode` is 1, so the banks keep their contents through test mode, and
the rails of the drop hotspot are fed from both ends. Its release run
release-5, `make signoff` in a clean clone, gives SIGNOFF PASS for both configurations (signoff-38 and signoff-39, 32 checks each), every project check passes but one, and `signoff run --release` passes on both layouts (signoff-41 and signoff-43). The macro window check, run on `mau_eco` for the first time in this release, fails 3 of its 11 runs, because it simulates the frozen bench of `mau`, whose runs `shared`, `sizes` and `hazards` read foreign slots that the late change returns as zeros, so `make signoff` exits with code 2. The run was made in two parts, because its first part stopped on a fault of the Makefile in the late change's copy of the RTL, and the second part completed it in the same clone at b2c5e15 (Release 1.2 metal change, section 6).**

Release 1.2 keeps every cell of release 1.1 in place with its master, spares
and fill included, and changes wires, vias and power shapes only. The
enable gates are 24 AND2 and 9 inverter spares, and the rail feeds 68 short
M5 straps with their via stacks beside 43 clock buffers. The router lays
every signal wire again along the kept guides, so masks M1 to M7 and V1 to
V6 change, and V7, M8, V8 and M9 stay whole, which the sign-off
configuration's [frozen] table holds against release 1.1's final database
of each configuration (Release 1.2 metal change, sections 2 to 4). Its RTL is
release 1.1's rtl/ with metal_eco/rtl.patch, and the bench of release 1.0
passes on it unchanged in both configurations.

Release 1.1 is commit d122093 and release 1.0 commit 49c749d. Both stay
buildable from their commits (section Use).

## Targets

The targets of the specification are listed below with the measured result
of each configuration in releases 1.1 and 1.2. The columns of release 1.1
come from release-4 at commit d122093, from signoff-31 (`mau`, route-14),
signoff-32 (`mau_eco`, late-8) and the project checks of the same run,
except the power at SS and FF, taken on a copy of route-12's final database
(pw-12-ss, pw-12-ff). The columns of release 1.2 come from release-5 at
commit b2c5e15, from signoff-38 (`mau`, metal-3), signoff-39 (`mau_eco`,
metal-4) and the project checks of the same run. The figures of release
1.0 are kept in the run table (Run table, section 3).

| Target | Limit | `mau` 1.1 | `mau_eco` 1.1 | `mau` 1.2 | `mau_eco` 1.2 |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ps | +46.4 / +385.1 / +506.2 ps | +42.3 / +381.5 / +505.3 ps | +43.9 / +380.7 / +557.2 ps | +45.3 / +383.7 / +554.2 ps |
| Hold, func, SS / TT / FF | 0 ps | +34.1 / +17.9 / +10.0 ps | +34.0 / +17.7 / +9.9 ps | +33.9 / +17.6 / +9.8 ps | +34.0 / +17.6 / +9.7 ps |
| Setup and hold, shift | 0 ps | setup +6.12 ns, hold +10.0 ps FF | setup +6.11 ns, hold +9.9 ps FF | setup +6.12 ns, hold +9.8 ps FF | setup +6.12 ns, hold +9.7 ps FF |
| Macro enables in test mode | 0 while `test_mode` is 1 | (follow the shifted flops) | (follow the shifted flops) | 24 of 24 constant 0 in shift, timed through their gates in func | the same |
| Banks through test mode | kept (release 1.2) | not kept | not kept | kept: test-mode bench passes in RTL and gates | kept: the same |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 | 2,213 | 2,213 | 2,213 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 | 605 | 605 | 605 |
| Interrupt after last result word | 4 cycles | 1 | 1 | 1 | 1 |
| Cycle spread over operands | 0 | 0 | 0, and 0 between a gated command and its twin | 0 | 0, and 0 between a gated command and its twin |
| Foreign or inactive reads | zeros | (reads the bank) | 228 of 228 read as zeros | (reads the bank) | 228 of 228 read as zeros |
| Workload power, TT | 65 mW (goal) | 52.96 mW (50.30 SS, 59.58 FF) | 52.96 mW | 52.96 mW | 52.97 mW |
| Cells | about 48,000 | 45,305 logic cells (47,867 with buffers), 52,493 placed | 45,455 logic cells (48,008 with buffers), 52,513 placed | the same cells as 1.1 (none added, moved, resized or removed), 33 spares wired | the same cells as 1.1, 33 spares wired |
| Die area | at most 28,300 um2 | 28,283 um2; outline, pins, pin order and macro places equal 1.0's | the same | the same, equal to 1.0's and 1.1's (`make check-release`) | the same |
| clk insertion | 300 ps | 295.7 ps SS, 216.9 ps FF | (tree of `mau`) | 293.1 ps SS, 212.5 ps FF | 296.3 ps SS, 216.7 ps FF |
| clk skew at port registers | 30 ps | 15.1 ps SS, 16.5 ps FF | 18.5 ps SS, 20.3 ps FF | 17.6 ps SS, 18.4 ps FF | 16.0 ps SS, 17.0 ps FF |
| SRAM lead over its registers | 30 ps (plan) | 49.7 ps least, 80.2 ps mean | (tree of `mau`) | 48.9 ps least, 79.1 ps mean | 48.7 ps least, 79.5 ps mean |
| SLVT share | at most 32% | 1.36% (of 52,493 cells) | 1.36% (of 52,513 cells) | 1.36% (the same cells) | 1.36% (the same cells) |
| Starting utilization, aspect ratio | 52%, 1:1 to 1.4:1 | 51.8%, 1.24 | (outline of `mau`) | the same | the same |
| Static IR drop | 3% per rail, 2.0% block goal | VDD 1.40%, VSS 1.53% | VDD 1.40%, VSS 1.53% | VDD 1.39%, VSS 1.35% | VDD 1.40%, VSS 1.35% |
| Drop from M7 down | 0.7% (plan) | VDD 0.76%, VSS 1.02% (listed miss) | VDD 0.76%, VSS 1.02% (listed miss) | VDD 0.45%, VSS 0.51% (working bank T) | VDD 0.45%, VSS 0.51% (working bank T) |
| DRC, LVS | no error | pass (kit deck, LVS 7 of 7) | pass | pass (kit deck, LVS 7 of 7) | pass (kit deck, LVS 7 of 7) |

## Closed and open

Closed:
- The Backing-MAU interface specification, the plan (Backing-MAU
  implementation) and the Plan review findings, with a covering test or run
  for each review row, and the reviews of the late change, the macro clock
  gates and the test-mode enables (Plan review findings, sections 1.1 to
  1.3).
- The RTL of each unit at full size, the reference model and the bench of
  eleven runs (100% line coverage, 99.6% branch coverage, mutants in CI).
  The RTL of release 1.1 is frozen at 96eeeac, and release 1.2's is it with
  metal_eco/rtl.patch. The bench of release 1.0 passes on the RTL of both
  releases unchanged.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, routing, the ECO stage, fill, GDS and extraction, and the
  late change (eco/), all rebuilt by `make signoff` from a clean checkout.
- Release 1.2's macro enables: a spare AND2 on each of the 24 enable pins
  and one spare inverter of `test_mode` in each of 9 clusters, from spare
  cells only, with no cell added, moved, resized or removed. `make
  enable-paths` shows each enable timed through its gate in func and a
  constant 0 in shift, and fails on release 1.1's layout. The spares left
  for the next change are listed by cluster (Release 1.2 metal change,
  section 2).
- The test-mode bench (Backing-MAU testbench plan, section 10): every
  reachable bank word kept through test mode, with shifts through all nine
  chains and captures between, and no bank word but the held ones on
  `rsp_data`. It passes on the release 1.2 RTL of both configurations and in
  gate simulation of both final netlists of release 1.2 (metal-3 and metal-4), and fails on the release 1.1 RTL
  of both configurations, on both release 1.1 final netlists, and on a copy
  of the 1.2 RTL without the gate on operand bank 5 (a [[fault]] of each
  sign-off configuration, and `make testmode-fault` in CI). Review rows G2
  and G3 are closed by it.
- The drop hotspot of release 1.1, fed from both ends by 68 short M5 straps
  with their via stacks beside 43 clock buffers, in metal only (Release 1.2
  metal change, section 3). The drop-by-layer check passes on both layouts of release 1.2 with 0.45% on VDD and 0.51% on VSS from M7 down, against 0.76% and 1.02% in release 1.1, and the worst point from M7 down is now working bank T.
- The [frozen] table of each sign-off configuration, which holds base
  layers, ports, pins, pin order, outline, clock tree and the untouched
  layers V7, M8, V8 and M9 against release 1.1's final database of that
  configuration.
- Hand-off views of both configurations (`make handoff`), with the LEF,
  models and pin order committed under views/, and `make check-release`,
  which compares the LEF, pin order and macro places with releases 1.0 and
  1.1 and fails on a view older than its database.
- The Backing-MAU integration notes for the core: test-mode rules, power,
  drop, share left to the core, clock latency and SRAM clocking.
- Releases 1.0 (49c749d) and 1.1 (d122093) and their release runs.

Open:
- The macro window check (`make macro-window`) fails on `mau_eco`'s RTL
  in 3 of 11 runs (`shared`, `sizes`, `hazards`): the script always builds
  the frozen bench of `mau` and its design file, whose foreign reads return
  zeros in the late change. It should take the late change's patched bench
  and design file; until then the check of `mau_eco` stands as a listed
  miss. It passes on `mau`'s RTL.
- release-5 ran in two parts: its first part, a clean `make signoff` of
  9971ead, stopped in the copy of the late change's RTL on a race of two
  patch steps, and `make signoff` at b2c5e15 in the same clone completed
  it, reusing every stage whose inputs were unchanged. No single `make
  signoff` of b2c5e15 from an empty build folder has run.
- Review row T1: the gates hold the banks only while `test_mode` is 1. If
  `test_mode` falls without the reset of the exit steps, or `scan_en` rises
  while `test_mode` is 0, scanned enables reach the macros and any bank word
  can be read or written, so the core must keep `test_mode` and `scan_en`
  out of untrusted reach. The RTL fix needs new flops, which a metal-only
  change cannot place.
- Review row T2: the chains still read every register that holds bank data
  after functional use (the operand banks' write data registers,
  `rsp_data`, the load, store and array data registers). Sections 7.4 and
  8.1 of the specification list them and give the software sequence that
  leaves only public words there. No run maps `scan_out` to registers.
- The test-mode bench cannot read back word 33 of each slot, rows 119 to 127
  of each bank or the working banks through commands, so those are not
  checked. Shift-time writes are caught only in gate simulation, because the
  RTL has no chains. The locked bench's `resets` run raises `test_mode` with
  `rst_n` high, which the 1.2 entry rule does not allow; it still passes.
- Every signal net is routed again along the kept guides in each metal
  change, as in the ECO stage and the late change, because this detailed
  router reads the kept wires of other nets as shorts after a partial
  rip-up, so masks M1 to M7 and V1 to V6 change. Holding other wires as
  special nets in a session from the DEF was not tried.
- The ECO stage's port clock step buffers tree leaf buffers as well as clock
  gates, and times the new clock nets without wires. On route-13 it broke
  hold.
- The clk insertion of route-12 is 295.7 ps at SS, 4.3 ps under its target.
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the func-mode exceptions on `scan_in` match no path before the chains are
  stitched. On the placed database the early run passes, which CI checks.
- The lock check reads N/A in a clean clone with no locked copy beside it,
  so in CI. It passes in the release runs and in the working tree.
- Comments fall short of house style in places: fewer than three quarters
  are bare labels, and the generated case files in tests/cases open with a
  one-line generator note rather than a ruled banner.

## Use

The tools that the project needs are installed on the build machine:
`signoff` (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout and Python 3. The commands are
listed below.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: model self-test, bench data, release checks on a moved pin and a stale view, function sign-off of release 1.2 with coverage and mutants, late change function, test-mode bench on both configurations and on a planted fault, bank clock gates, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database of release 1.1 in build/flow/mau |
| `make final` | Clock trees, routing, the ECO stage, fill, GDS, SPEF and timing reports of release 1.1 |
| `make signoff` | Release 1.1's layouts of `mau` and `mau_eco`, then for each the release 1.2 change, hand-off views, release comparison, the whole sign-off run and all project checks |
| `make signoff-metal METAL_DESIGN=mau` (or `mau_eco`) | One configuration's part of `make signoff`, on release 1.1's final layout of it |
| `make metal-rtl`, `make metal-synth` | The release 1.2 RTL (release 1.1's with metal_eco/rtl.patch) and its design file under build/metal/mau, and its synthesis (`METAL_DESIGN=mau_eco` for the late change) |
| `make metal-layout`, `make metal-final` | The metal-only change on release 1.1's final layout, then fill, GDS, extraction and timing reports, under build/metal/*/layout |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, pin order and macro placement of a final layout, with the LEF, models and pin order copied to views/ |
| `make handoff-outline` | The LEF, netlists, pin order and macro placement of `make handoff` alone |
| `make check-release` | Compares the built LEF, pin order and macro placement with releases 1.0 and 1.1 (views/release_1.0, views/release_1.1), and fails on a view older than its database (`RELEASE_DESIGN`, `RELEASE_BUILT`, `RELEASE_DB`) |
| `make check-release-fails`, `make check-release-stale-fails` | The same comparison on views with one pin moved, and on a macro file older than its database, each of which must fail |
| `make eco-rtl`, `make eco-synth` | The late change's patched copies of rtl/ and tb/ under build/eco, and their synthesis |
| `make eco-layout`, `make eco-final` | The late change of release 1.1 on the final database of `mau` (`ECO_START`), then fill, GDS, extraction and timing reports |
| `make testmode-rtl`, `make testmode-gates` | The test-mode bench on an RTL folder (`TESTMODE_RTL`) or in gate simulation of a final database (`TESTMODE_DB`) |
| `make testmode-fault` | The test-mode bench on a copy of the 1.2 RTL without the gate on operand bank 5, which must fail on that bank alone |
| `make bench` | `signoff run signoff/mau.toml --only lock,design,bench` (after `make metal-rtl`) |
| `make scan-sim reset-xprop bank-gate macro-window slvt-share utilization check-clocks ir-layers` | The project checks |
| `make bank-gate-fails`, `make macro-window-fails` | The bank-gate check on the first gated bank, and the bench runs with macro read data valid for half a cycle, each of which must fail |
| `make cases` | Regenerates the bench data in tests/cases from the reference model |

Releases 1.0 and 1.1 stay buildable from their commits: `git checkout
49c749d` (release 1.0) or `git checkout d122093` (release 1.1) in a clean
checkout, then `make signoff`, rebuilds and signs off both configurations of
that release.

The build folder `build/` may be a link to a cache folder. Every stage is
redone when the content of its inputs changes. `FLOW_BUILD` moves the flow's
folder, and `make signoff` passes it, the late change's folder and the
release 1.2 folder to the sign-off runs as the variables `flow`, `eco` and
`metal`.

## Documents

- [Backing-MAU interface specification](doc/interface.rst): ports, command
  set, registers, cycle counts and resets.
- [Backing-MAU implementation](doc/plan.rst): units, datapath, floorplan,
  power grid and clocking, with the sizes derived, and the RTL freeze.
- [Plan review findings](doc/design_review.rst): the faults found in the
  plan and their coverage.
- [Backing-MAU testbench plan](doc/testbench.rst): the bench runs, what each
  covers, and coverage.
- [Backing-MAU integration notes](doc/integration.rst): clocks, budgets,
  pins, supply, power and hand-off views.
- [Run table](runs/runs.rst): the runs, their records and the layout
  pictures.
- [Release 1.2 metal change](runs/release_1_2.rst): the spare gates, the
  rail feeds, the masks that changed and the release run of release 1.2.
