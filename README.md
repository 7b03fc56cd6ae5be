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

![Routed layout of mau_eco, release 1.3](runs/mau_eco_routed_1_3.png)

The picture is the final layout of `mau_eco` in release 1.3, metal-8 at
commit 34a5cb2: the late change of release 1.1 (late-7) with the metal
change of release 1.3. The release run release-7 at commit 383949b rebuilt
it byte for byte as metal-12.

**Status: release 1.3 is commit 383949b; the commits after it change
records and add the split of the port capacitance changes (88062d3), and
no layout. It makes release 1.2's metal-only
change again on the final layouts of release 1.1 with every wire that the
change does not touch kept shape for shape: 199 nets of `mau` and 202 of
`mau_eco` get new wires, against 21,145 and 21,064 in release 1.2, and 11
masks change instead of 13. V6, M7 and every mask above them keep release
1.1's shapes, which the sign-off configuration's [frozen] table holds.
Its release run release-7, one `make signoff` of 383949b in a clean clone
with the locked copy beside it and an empty build folder, rebuilt release
1.1's layouts byte for byte, made the change on both configurations, gave
SIGNOFF PASS for both with the release bars (signoff-50 and signoff-51),
passed every project check and exited 0.**

The release run before it, release-6 of commit 34a5cb2, exited 2 on one
step alone: the bank clock gate check of `mau_eco`, whose bench had no port
for the late change's read grant and did not compile. Release 1.2's
release run had failed the same step, which its record did not list.
Commit 383949b mends that bench and its script and adds a check and two CI
steps; nothing else changed, and release-7 rebuilt release-6's layouts
byte for byte.

Every macro enable is held low while `test_mode` is 1, so the banks keep
their contents through test mode, and the rails of release 1.1's drop
hotspot are fed from both ends (Backing-MAU interface specification,
section 7.4). Every cell of release 1.1, spares and fill included, keeps its
place, master and orientation. Release 1.3 wires 30 spares (25 AND2 and 5
inverters, against 33 in release 1.2): the port buffer's `test_mode` net is
the only one that stays below M7, so one spare AND2 repeats it for the
southern clusters (Release 1.3 metal change, section 2). The changed nets
are routed on M2 to M6 in a scratch session in which every other net is
held as special wires, and their wires are built again in release 1.1's
database (Backing-MAU implementation, section 10). The RTL is release 1.1's
rtl/ with metal_eco/rtl.patch, as in release 1.2.

Release 1.2 is commit b2c5e15, release 1.1 commit d122093 and release 1.0
commit 49c749d. Each stays buildable from its commit (section Use).

## Targets

The targets of the specification are listed below with the measured result
of each configuration in releases 1.2 and 1.3. The columns of release 1.2
come from release-5 at commit b2c5e15, from signoff-38 (`mau`, metal-3),
signoff-39 (`mau_eco`, metal-4) and the project checks of the same run. The
columns of release 1.3 come from release-7 at commit 383949b, from
signoff-50 (`mau`, metal-11), signoff-51 (`mau_eco`, metal-12) and the project
checks of the same run. The figures of releases 1.0 and 1.1 are kept in the
run table (Run table, sections 3 and 4).

| Target | Limit | `mau` 1.2 | `mau_eco` 1.2 | `mau` 1.3 | `mau_eco` 1.3 |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ps | +43.9 / +380.7 / +557.2 ps | +45.3 / +383.7 / +554.2 ps | +45.8 / +384.7 / +505.2 ps | +41.4 / +380.8 / +506.3 ps |
| Hold, func, SS / TT / FF | 0 ps | +33.9 / +17.6 / +9.8 ps | +34.0 / +17.6 / +9.7 ps | +34.3 / +17.9 / +10.0 ps | +34.1 / +17.7 / +9.9 ps |
| Setup and hold, shift | 0 ps | setup +6.12 ns, hold +9.8 ps FF | setup +6.12 ns, hold +9.7 ps FF | setup +6.11 ns, hold +10.0 ps FF | setup +6.11 ns, hold +9.9 ps FF |
| Setup SS and hold FF against release 1.1 | at least 1.1's | -2.5 / -0.2 ps | +3.0 / -0.2 ps | -0.6 / 0.0 ps | -0.9 / 0.0 ps |
| Macro enables in test mode | 0 while `test_mode` is 1 | 24 of 24 constant 0 in shift, timed through their gates in func | the same | the same | the same |
| Banks through test mode | kept | kept: test-mode bench passes in RTL and gates | kept: the same | kept: the same | kept: the same |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 | 2,213 | 2,213 | 2,213 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 | 605 | 605 | 605 |
| Interrupt after last result word | 4 cycles | 1 | 1 | 1 | 1 |
| Cycle spread over operands | 0 | 0 | 0, and 0 between a gated command and its twin | 0 | 0, and 0 between a gated command and its twin |
| Foreign or inactive reads | zeros | (reads the bank) | 228 of 228 read as zeros | (reads the bank) | 228 of 228 read as zeros |
| Workload power, TT | 65 mW (goal) | 52.96 mW | 52.97 mW | 52.97 mW | 52.97 mW |
| Cells | about 48,000 | release 1.1's 52,493 placed (45,305 logic), none added, moved, resized or removed, 33 spares wired | release 1.1's 52,513, 33 spares wired | the same, 30 spares wired | the same, 30 spares wired |
| Nets with new wires | (as few as the change needs) | 21,145 (21,141 in [frozen]) | 21,064 (21,061) | 199 (201) | 202 (204) |
| Masks changed from release 1.1 | (as few as the change needs) | 13: M1 to M7, V1 to V6 | 13, the same | 11: M1 to M6, V1 to V5 | 11, the same |
| Die area | at most 28,300 um2 | 28,283 um2; outline, pins, pin order and macro places equal 1.0's | the same | the same, equal to 1.0's, 1.1's and 1.2's (`make check-release`) | the same |
| clk insertion | 300 ps | 293.1 ps SS, 212.5 ps FF | 296.3 ps SS, 216.7 ps FF | 295.9 ps SS, 217.1 ps FF | 296.2 ps SS, 219.3 ps FF |
| clk skew at port registers | 30 ps | 17.6 ps SS, 18.4 ps FF | 16.0 ps SS, 17.0 ps FF | 15.3 ps SS, 16.6 ps FF | 18.5 ps SS, 20.3 ps FF |
| SRAM lead over its registers | 30 ps (plan) | 48.9 ps least, 79.1 ps mean | 48.7 ps least, 79.5 ps mean | 49.9 ps least, 80.2 ps mean | 48.1 ps least, 80.4 ps mean |
| SLVT share | at most 32% | 1.36% (of 52,493 cells) | 1.36% (of 52,513 cells) | 1.36% (the same cells) | 1.36% (the same cells) |
| Starting utilization, aspect ratio | 52%, 1:1 to 1.4:1 | 51.8%, 1.24 | (outline of `mau`) | the same | the same |
| Static IR drop | 3% per rail, 2.0% block goal | VDD 1.39%, VSS 1.35% | VDD 1.40%, VSS 1.35% | VDD 1.40%, VSS 1.35% | VDD 1.40%, VSS 1.35% |
| Drop from M7 down | 0.7% (plan) | VDD 0.45%, VSS 0.51% (working bank T) | VDD 0.45%, VSS 0.51% | VDD 0.45%, VSS 0.51% (working bank T) | VDD 0.45%, VSS 0.51% |
| DRC, LVS | no error | pass (kit deck, LVS 7 of 7) | pass | pass, 0 router markers | pass, 0 router markers |

## Closed and open

Closed:
- The Backing-MAU interface specification, the plan (Backing-MAU
  implementation) and the Plan review findings, with a covering test or run
  for each review row, and the reviews of the late change, the macro clock
  gates, the test-mode enables and the held-wire metal change (Plan review
  findings, sections 1.1 to 1.4).
- The RTL of each unit at full size, the reference model and the bench of
  eleven runs (100% line coverage, 99.6% branch coverage, mutants in CI).
  The RTL of release 1.1 is frozen at 96eeeac, and that of releases 1.2 and
  1.3 is it with metal_eco/rtl.patch. The bench of release 1.0 passes on
  the RTL of every release unchanged.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees, routing, the ECO stage, fill, GDS and extraction, and the
  late change (eco/), all rebuilt by `make signoff` from a clean checkout.
- The metal change routed with every other wire held (metal_eco/): only
  the nets that the change touches get new wires, `make metal-check-nets`
  finds exactly those nets changed against release 1.1's database, and
  `make metal-check-masks` finds the 11 masks of the plan changed in the
  GDS. The stage fails on any router marker and on any changed wire above
  M6.
- The macro enables: a spare AND2 on each of the 24 enable pins, fed from
  five spare inverters and one spare AND2 repeater of `test_mode`, with no
  cell added, moved, resized or removed. `make enable-paths` shows each
  enable timed through its gate in func and a constant 0 in shift, and fails
  on release 1.1's layout.
- The test-mode bench (Backing-MAU testbench plan, section 10): every
  reachable bank word kept through test mode, with shifts through all nine
  chains and captures between, and no bank word but the held ones on
  `rsp_data`. It passes on the metal change's RTL of both configurations and
  in gate simulation of both final netlists of releases 1.2 and 1.3, and
  fails on the release 1.1 RTL and netlists and on a copy of the RTL without
  the gate on operand bank 5 (a [[fault]] of each sign-off configuration,
  and `make testmode-fault` in CI).
- The drop hotspot of release 1.1, fed from both ends by 67 short M5 straps
  with their via stacks beside the large clock buffers. The drop-by-layer
  check passes on both layouts with 0.45% on VDD and 0.51% on VSS from M7
  down, against 0.76% and 1.02% in release 1.1.
- The [frozen] table of each sign-off configuration, which holds base
  layers, ports, pins, pin order, outline, clock tree and the masks V6, M7,
  V7, M8, V8 and M9 against release 1.1's final database of that
  configuration, and caps nets_rerouted at 250.
- The macro window check of each configuration, which builds that
  configuration's bench and design file, passes 11 of 11 runs on `mau` and
  12 of 12 on `mau_eco`, and fails on both with read data valid for half a
  cycle.
- Endpoint slack against release 1.1 (`make metal-check-slack`): every
  endpoint check whose slack moved passes a changed net or a net whose
  coupling to a changed net changed.
- Hand-off views of both configurations (`make handoff`), with the LEF,
  models and pin order committed under views/ and the views of every
  release under views/release_*, and `make check-release`, which compares
  the LEF, pin order and macro places with releases 1.0, 1.1 and 1.2 and
  fails on a view older than its database.
- The Backing-MAU integration notes for the core: test-mode rules, power,
  drop, share left to the core, clock latency, SRAM clocking and the masks
  of each release.
- The bank clock gate check of both configurations: on `mau_eco` the
  bench drives the late change's read grant and gates its reference with
  it, and `make bank-gate-grant-fails` shows it failing on that bank
  without its grant term.
- Releases 1.0 (49c749d), 1.1 (d122093), 1.2 (b2c5e15) and 1.3 (383949b) and
  their release runs, release 1.3's in one `make signoff` that exits 0.

Open:
- Timing of untouched paths equals release 1.1's only where their nets keep
  their neighbours. Rerouted nets change the coupling of 4,994 held nets of
  `mau`, and 15,342 endpoint checks moved through such a net, by up to
  14.4 ps (Release 1.3 metal change, section 4). Setup at SS is 0.6 ps
  (`mau`) and 0.9 ps (`mau_eco`) below release 1.1's, taken by the
  digit-stage quotient path on `mau`, which passes no changed net.
- The timing models differ from release 1.1's on arcs whose paths pass a
  changed net or a coupled neighbour, except 36 port pin capacitances of
  `mau` and 35 of `mau_eco`, by up to 0.009 fF, whose nets have no such
  neighbour (`make metal-model-changes` fails on them). The cause is the
  extraction's context: a rerouted wire or a new feed shape near a held
  net moves its ground capacitance and its coupling to other held nets
  with no coupling entry to a changed net. `make metal-context-caps`
  splits each port's change into the feeds' part and the rerouted wires'
  part, which add up to it on every port (Release 1.3 metal change,
  section 4).
- One rail feed of release 1.2, the VSS feed at bank 12's trunk buffer, has
  no place that keeps clear of clock nets and is left out. The drop at the
  worst point is unchanged.
- Review row H9: the one clock trunk with a double-spacing rule is held, and
  new wires beside it are checked at the technology's spacing only.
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
  `rst_n` high, which the entry rule of release 1.2 does not allow; it still
  passes.
- Sign-off's DRC reads sampled windows, so splices and feeds are checked by
  the router against the held shapes and by those windows only.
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
| `bash .ci/run` | The test command: model self-test, bench data, release checks on a moved pin and a stale view, function sign-off of the metal change's RTL with coverage and mutants, late change function, test-mode bench on both configurations and on a planted fault, bank clock gates of both configurations and two planted faults, flow to placement, early sign-off, floorplan check |
| `make place` | Synthesis to the placed database of release 1.1 in build/flow/mau |
| `make final` | Clock trees, routing, the ECO stage, fill, GDS, SPEF and timing reports of release 1.1 |
| `make signoff` | Release 1.1's layouts of `mau` and `mau_eco`, then for each the metal change of release 1.3, hand-off views, release comparison, the whole sign-off run with the release bars and all project checks |
| `make signoff-metal METAL_DESIGN=mau` (or `mau_eco`) | One configuration's part of `make signoff`, on release 1.1's final layout of it |
| `make metal-rtl`, `make metal-synth` | The metal change's RTL (release 1.1's with metal_eco/rtl.patch) and its design file under build/metal/mau, and its synthesis (`METAL_DESIGN=mau_eco` for the late change) |
| `make metal-layout`, `make metal-final` | The metal-only change on release 1.1's final layout, with every other wire held, then fill, GDS, extraction and timing reports, under build/metal/*/layout |
| `make metal-check-masks`, `make metal-check-nets`, `make metal-check-slack` (`METAL_DESIGN`) | The masks, the nets with new wires and the endpoint slacks of the metal change against release 1.1 |
| `make metal-model-changes` (`METAL_DESIGN`) | The timing models against release 1.1's, arc by arc |
| `make metal-context-caps`, `make metal-context-caps-fails` (`METAL_DESIGN`) | After `metal-check-nets` and `metal-model-changes`: each differing port capacitance split by two more extractions into the part of the feeds and that of the rerouted wires; and the same split without the rerouted wires' extraction, which must fail |
| `make mask-changes-fails`, `make net-changes-fails` | The mask and net comparisons with an expected set of M9 only and of no net, each of which must fail |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC by mode, pin order and macro placement of a final layout, with the LEF, models and pin order copied to views/ |
| `make handoff-outline` | The LEF, netlists, pin order and macro placement of `make handoff` alone |
| `make check-release` | Compares the built LEF, pin order and macro placement with releases 1.0, 1.1 and 1.2 (views/release_1.0 to views/release_1.2), and fails on a view older than its database (`RELEASE_DESIGN`, `RELEASE_BUILT`, `RELEASE_DB`) |
| `make check-release-fails`, `make check-release-stale-fails` | The same comparison on views with one pin moved, and on a macro file older than its database, each of which must fail |
| `make eco-rtl`, `make eco-synth` | The late change's patched copies of rtl/ and tb/ under build/eco, and their synthesis |
| `make eco-layout`, `make eco-final` | The late change of release 1.1 on the final database of `mau` (`ECO_START`), then fill, GDS, extraction and timing reports |
| `make testmode-rtl`, `make testmode-gates` | The test-mode bench on an RTL folder (`TESTMODE_RTL`) or in gate simulation of a final database (`TESTMODE_DB`) |
| `make testmode-fault` | The test-mode bench on a copy of the metal change's RTL without the gate on operand bank 5, which must fail on that bank alone |
| `make bench` | `signoff run signoff/mau.toml --only lock,design,bench` (after `make metal-rtl`) |
| `make scan-sim reset-xprop bank-gate macro-window slvt-share utilization check-clocks ir-layers` | The project checks |
| `make bank-gate-fails`, `make bank-gate-grant-fails`, `make macro-window-fails` | The bank-gate check on the first gated bank and on the late change's bank without its grant term, and the bench runs with macro read data valid for half a cycle, each of which must fail |
| `make cases` | Regenerates the bench data in tests/cases from the reference model |

Earlier releases stay buildable from their commits: `git checkout 49c749d`
(release 1.0), `git checkout d122093` (release 1.1) or `git checkout
b2c5e15` (release 1.2) in a clean checkout, then `make signoff`, rebuilds
and signs off both configurations of that release. At b2c5e15 two checks
of `mau_eco` fail, the macro window check (a listed miss of release 1.2)
and the bank clock gate check (found later, Plan review findings, row
H18), so its `make signoff` exits 2, and no single `make signoff` of
b2c5e15 from an empty build folder has run. Release 1.3 is rebuilt the
same way from 383949b.

The build folder `build/` may be a link to a cache folder. Every stage is
redone when the content of its inputs changes. `FLOW_BUILD` moves the flow's
folder, and `make signoff` passes it, the late change's folder and the
metal change's folder to the sign-off runs as the variables `flow`, `eco` and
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
- [Release 1.3 metal change](runs/release_1_3.rst): the change routed with
  every other wire held, its spares, masks, nets, timing and release run.
