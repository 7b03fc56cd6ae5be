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

![Routed layout of mau_eco](runs/mau_eco_routed_1_1.png)

The picture is the final layout of `mau_eco` in release 1.1, late-8 of the
release run release-4 at commit d122093, made by `make eco-layout eco-final`
on the final layout of `mau` (route-14).

**Status: release 1.0 is commit 49c749d, and both configurations are signed
off. Release 1.1 is commit d122093, and later commits change only its
records. Its release run, one `make signoff` from
a clean checkout (release-4), gives SIGNOFF PASS for both configurations,
and `signoff run --release` passes on both. One project check fails in
both: the drop from M7 down takes 1.02% on VSS and 0.76% on VDD against the
plan's 0.7%, at two clock tree buffers, and stays listed in signoff/pending
after three attempts. The design counts as signed off only when the
sign-off command and every project check pass, so release 1.1 is released
from its best layout with this miss listed, and is not signed off in
full.**

Release 1.1 gates the clock of every SRAM clock pin, which the SRAM views
charge on every edge, and takes the workload power at TT from 97.7 mW to
52.96 mW (Power recovery at the SRAM clocks). Its RTL is frozen at commit
96eeeac, and the bench of release 1.0 passes on it unchanged. Its layout is
route-12, built by the flow of commit 9a43167, whose flow files d122093
keeps unchanged. release-4 rebuilt it as route-14 and its late change as
late-8, whose final databases equal route-12's and late-7's byte for byte.
Its sign-off runs give `SIGNOFF PASS mau: 30 passed` (signoff-31) and
`SIGNOFF PASS mau_eco: 31 passed` (signoff-32), with the lock compared. The
release run took 2 h 29 min at 8 threads and exited with code 2 on the drop
by layer alone (Hand-off checks of release 1.1, section 9).

Release 1.0 stays buildable from its commit. `git checkout 49c749d`
followed by `make signoff` in a clean checkout rebuilds and signs off both
configurations of release 1.0 (3 h 20 min to 4 h 48 min at 8 threads on the
machines used so far), and release-3 is the record of that run (Clean
rebuilds of mau and mau_eco, section 5).

## Targets

The targets of the specification are listed below with the measured result
of each configuration. The columns of release 1.0 come from release-3 at
commit 49c749d, from signoff-18 (`mau`, route-7), signoff-19 (`mau_eco`,
late-5) and the project checks of the same run, except the count of foreign
or inactive reads, which is from signoff-22. The columns of release 1.1
come from release-4 at commit d122093, from signoff-31 (`mau`, route-14),
signoff-32 (`mau_eco`, late-8) and the project checks of the same run,
except the power at SS and FF, taken on a copy of route-12's final
database (pw-12-ss, pw-12-ff). route-14 and late-8 equal route-12 and
late-7, whose sign-off runs signoff-27 and signoff-28 wrote
runs/signoff.csv.

| Target | Limit | `mau` 1.0 | `mau_eco` 1.0 | `mau` 1.1 | `mau_eco` 1.1 |
|---|---|---|---|---|---|
| Setup, func, SS / TT / FF | 0 ps | +35.9 / +369.1 / +526.3 ps | +35.0 / +368.0 / +527.3 ps | +46.4 / +385.1 / +506.2 ps | +42.3 / +381.5 / +505.3 ps |
| Hold, func, SS / TT / FF | 0 ps | +31.5 / +19.8 / +7.3 ps | +31.2 / +19.6 / +7.1 ps | +34.1 / +17.9 / +10.0 ps | +34.0 / +17.7 / +9.9 ps |
| Setup and hold, shift | 0 ps | setup +6.21 ns, hold +7.3 ps FF | setup +6.21 ns, hold +7.1 ps FF | setup +6.12 ns, hold +10.0 ps FF | setup +6.11 ns, hold +9.9 ps FF |
| 2,048-bit MUL at S = 2 | 2,350 cycles | 2,213 (dependent stream) | 2,213 | 2,213 | 2,213 |
| 1,024-bit MUL at S = 2 | 650 cycles | 605 (dependent stream) | 605 | 605 | 605 |
| Interrupt after last result word | 4 cycles | 1 | 1 | 1 | 1 |
| Cycle spread over operands | 0 | 0 | 0, and 0 between a gated command and its twin | 0 | 0, and 0 between a gated command and its twin |
| Foreign or inactive reads | zeros | (frozen behaviour, reads the bank) | 225 of 225 read as zeros (209 of 209 in signoff-19) | (frozen behaviour) | 228 of 228 read as zeros, MUL, SQR and SUB included |
| Workload power, TT | 65 mW (release 1.1 goal) | 97.69 mW | 97.70 mW | 52.96 mW (50.30 SS, 59.58 FF) | 52.96 mW |
| Cells | about 48,000 | 45,185 logic cells at S = 2 (47,747 with buffers), 53,258 placed | 45,335 logic cells (47,888 with buffers), 53,282 placed (40 added, 16 removed) | 45,305 logic cells (47,867 with buffers), 52,493 placed | 45,455 logic cells (48,008 with buffers), 52,513 placed (36 added, 16 removed) |
| Die area | at most 28,300 um2 | 28,283 um2 (187.06 x 151.20 um) | same outline, pins and macro places | 28,283 um2; outline, pins, pin order and macro places equal 1.0's (`make check-release`) | the same, equal to `mau_eco` 1.0's |
| clk insertion | 300 ps | 257.9 ps SS, 189.7 ps FF | 257.9 ps SS, 189.7 ps FF | 295.7 ps SS, 216.9 ps FF | (tree of `mau`) |
| clk skew at port registers | 30 ps | 18.3 ps SS, 19.4 ps FF | 18.6 ps SS, 19.4 ps FF | 15.1 ps SS, 16.5 ps FF | 18.5 ps SS, 20.3 ps FF |
| SRAM lead over its registers | 30 ps (plan) | -11.3 ps least, 27.5 ps mean | (tree of `mau`) | 49.7 ps least, 80.2 ps mean; no hold buffer at an SRAM input (1.0: 1,514) | (tree of `mau`) |
| SLVT share | at most 32% | 1.40% (of 53,258 cells) | 1.40% (of 53,282 cells) | 1.36% (of 52,493 cells) | 1.36% (of 52,513 cells) |
| Starting utilization | 52% | 51.7% | (outline of `mau`) | 51.8% | (outline of `mau`) |
| Aspect ratio | 1:1 to 1.4:1 | 1.24 (core 182.74 x 146.88 um) | (outline of `mau`) | 1.24 (same core) | (outline of `mau`) |
| Static IR drop | 3% per rail, 2.0% block goal | VDD 2.30%, VSS 2.65% at 97.7 mW | VDD 2.30%, VSS 2.63% at 97.7 mW | VDD 1.40%, VSS 1.53% at 53.0 mW | VDD 1.40%, VSS 1.53% at 53.0 mW |
| Drop from M7 down | 0.7% (plan) | VDD 0.79%, VSS 1.51% | VDD 0.79%, VSS 1.49% | VDD 0.76%, VSS 1.02% (two tree buffers; listed miss) | VDD 0.76%, VSS 1.02% (the same points; listed miss) |
| DRC, LVS | no error | pass (kit deck, LVS 7 of 7) | pass (kit deck, LVS 7 of 7) | pass (kit deck, LVS 7 of 7) | pass (kit deck, LVS 7 of 7) |

## Closed and open

Closed:
- The Backing-MAU interface specification, the plan (Backing-MAU
  implementation) and the Plan review findings, with a covering test or
  run for each review row and the review of the late change (Plan review
  findings, section 1.1).
- The RTL of each unit at full size, frozen at f7b6499. The reference model
  and a self-checking bench of eleven runs, with 100% line coverage, 99.6%
  branch coverage and mutants in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan, placement,
  clock trees with cloned clock gates, routing, the ECO stage, fill, GDS and
  extraction, all rebuilt by `make signoff` from a clean checkout.
- The late change, made from the RTL and bench patches in eco/, the patched
  synthesis and an ECO on the frozen final database (`make eco-layout
  eco-final`). The ECO copies the cones of the 16 changed read registers
  (28 cells, 12 of them on spares), removes the 16 dead load gates and
  repairs slew on the grant nets (24 buffers, 9 cells resized, one of them
  moved). It routes all signal wires again along the kept guides with no
  marker, and keeps ports, pins, pin order, outline, clock tree and the
  place of each other cell (Late change layout and sign-off). Its bench run
  `test=grant` passes on the RTL, and passed in gate simulation of the
  final netlist before its MUL, SQR and SUB cleared in the load were added.
  Its part `grant_rewrite` fails on copies of the RTL whose grant takes
  the CTX_ENABLE write decode (as late-1's wrong net did), samples the bit
  a cycle late or early, or is 1 for one bank while a MUL loads A or B.
- Hand-off views of both configurations (`make handoff`): GDS, LEF, Liberty
  models at SS, TT and FF, each written in a session of its own, netlists,
  SPEF per corner, SDC by mode and the pin order. The LEF, models and pin
  order are committed under views/ and pass the sign-off check of rebuilt
  views.
- The Backing-MAU integration notes for the core, with the power per
  corner, drop, share left to the core, clock latency per corner and SRAM
  clocking of release 1.1 from route-12.
- Release 1.0 (Clean rebuilds of mau and mau_eco, section 5).
- Release 1.1 at commit d122093, with its one listed miss (the drop from
  M7 down). release-4, one `make signoff` from a clean clone beside the
  locked copy, rebuilt route-12 and late-7 byte for byte and gave SIGNOFF
  PASS for both configurations, and every project check passed but the
  drop by layer. `signoff run --release` passes on both layouts, from the
  working tree (signoff-29, signoff-30) and in the release run's clone
  (signoff-33, signoff-34) (Hand-off checks of release 1.1, section 9).
- The RTL of release 1.1, frozen at 96eeeac: a clock gate at each SRAM
  clock pin and at the row and read registers of each operand bank
  (interface specification, section 9), with the review of the change
  (Plan review findings, section 1.2). The bench of release 1.0 passes on
  it unchanged, with 628 of 628 lines, 263 of 264 branches and 30 of 30
  mutants. `make bank-gate` compares the gated bank with an ungated
  reference and fails on the first gated bank, and `make macro-window`
  runs the bench with macro read data valid for one cycle after each read
  and fails with half a cycle.
- The measured port use of each SRAM pin and the predicted saving (Power
  recovery at the SRAM clocks, section 1), and the power goal of 65 mW:
  52.96 mW at TT on route-12 (signoff-27), 50.30 mW at SS and 59.58 mW at
  FF.
- The static drop of the block at most 2.0% per rail on route-12 (VDD
  1.40%, VSS 1.53% in signoff-27), with the grid's halo changed so that the
  VSS rails beside the operand banks get their via stacks every 5.4 um, and
  M5 straps every 1.8 um over each macro (Static drop by layer group,
  sections 7 and 8).
- The layout of release 1.1 (route-12, flow of commit 9a43167): every SRAM
  clock pin leads its registers by 49.7 ps at least and 80.2 ps on average
  at SS, and no SRAM input needs a hold buffer (1.0: 1,514). Port register
  skew is 15.1 ps at SS after the ECO stage's port clock buffers. Setup is
  +46.4 ps at SS and hold +10.0 ps at FF, both better than release 1.0's.
  Its outline, pins, pin order, scan ports and macro places equal release
  1.0's in both configurations (`make check-release`). signoff-27 gives
  SIGNOFF PASS for `mau`, and signoff-28 SIGNOFF PASS for `mau_eco` on
  late-7, both with `--record`; views/ and runs/signoff.csv hold their
  results.
- The grant run compares MUL, SQR and SUB results after a CTX_ENABLE clear
  in the load as it does for ADD, and fails on a copy of the patched RTL
  with the grant removed from a multiply operand's read (Backing-MAU
  testbench plan, section 9).
- `make check-release`, which compares the LEF, pin order and macro places
  of a build with release 1.0's (views/release_1.0) and fails on one pin
  moved by one track. It found route-8's wider core and route-10's moved
  scan ports.

Open:
- Release 1.1 is not signed off in full, and `make signoff` exits with a
  failure, because the drop from M7 down fails the project's drop-by-layer
  check. It is 1.02% on VSS and 0.76% on VDD on route-12,
  against the plan's 0.7%, at two BUFx16f tree buffers that share a VSS rail
  fed from one side by a stack 3.4 um away (signoff/pending). Three attempts
  were made: the grid's halo, the macros' own M5 straps, and the core's M5
  straps every 2.7 um, whose layout (route-13) missed hold by 6.6 ps at FF
  and port skew by 3.5 ps and was not taken (Hand-off checks of release
  1.1, section 8).
- The ECO stage's port clock step buffers tree leaf buffers as well as
  clock gates, and times the new clock nets without wires. On route-13 a
  single late register made it buffer 17 groups, and hold failed after
  routing. On route-12 it buffered five gate clones and hold held.
- `make check-release` compares whatever files the hand-off folder holds.
  After `make handoff-views` alone its macro file is an older one; `make
  signoff` builds the whole hand-off first. The comparisons of section 8 of
  the release record were run after `make handoff-outline`.
- The grant run has no result of a command whose CTX_ENABLE bit is set
  again in its load, meets a CTX_ENABLE write decode in one sampling cycle
  of a load, and has not been run on the netlist of late-1, whose wrong
  enable net equivalence caught. Its MUL, SQR and SUB cases pass in gate
  simulation of late-7, the late change of release 1.1 (signoff-28).
- The clk insertion of route-12 is 295.7 ps at SS, 4.3 ps under its
  target.
- A capture in test mode leaves a gated read register at its scanned value,
  and a shift can write the banks, so a core reset and a reload of the
  banks must follow a test (Plan review findings, rows G2 and G3).
- The ECO stage of `mau` and the late change both route the whole design
  again along the kept guides (26 to 34 minutes), because this detailed
  router reads the wires of unchanged nets as shorts after a partial
  rip-up. A route of the changed nets alone took 47 minutes and left a
  marker.
- `signoff run --early` on the synthesized netlist fails exceptions, because
  the two func-mode exceptions on `scan_in` match no path until the chains
  are stitched after global placement. On the placed database they match and
  the early run passes, which CI checks.
- The lock check reads N/A in a clean clone that has no locked copy beside
  it, so it reads N/A in CI. It passed in release-4, whose clone lay beside
  the locked copy, and in the working tree (signoff-23, signoff-24,
  signoff-29 and signoff-30).
- Comments fall short of house style in places. Fewer than three quarters
  of the comments are bare labels (most explanations are in the testbenches,
  the reference model and the ECO scripts), a few label comments run past
  five words, and the generated case files in tests/cases open with a
  one-line generator note rather than a ruled banner. The RTL keeps its
  frozen comments.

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
