.. ==========================================================================
.. release_1_5.rst
.. Release 1.5 port change
.. ==========================================================================

=======================
Release 1.5 port change
=======================

1. Change
=========

Release 1.5 mends four faults at the ports of release 1.4 on release 1.4's
final layouts of both configurations (Backing-MAU interface specification,
sections 3.3, 4.3, 7.1 and 7.5):

1. A head command that waits for a source context claims that context, and
   a claimed context is not handed over until the waiting command has been
   (``mau_scheduler_claim``, 56 flops). In release 1.4 the source context
   qualified in the same cycle as the waiting command each time it
   completed, and won the round-robin whenever it came first after the last
   context handed over, so a thread could wait for ever under legal load.
2. ``req_ready`` is gated with the core reset, so it is 0 at every clk edge
   at which the core reset acts. In release 1.4 it came from a register that
   the reset cleared one edge late, and the port took a word at the third
   edge after ``rst_n`` fell and at the first edge after ``test_mode`` fell,
   and dropped it.
3. The bridge holds ``pready`` and ``pslverr``, and takes no access, answer
   or refusal, until it has seen both the core's shift flag and the core
   reset fall (``mau_core_wait``, one flop). In release 1.4 the two crossed
   through separate synchronizers, and at the pclk edge at which both fell
   the response register took a refusal while the hold lifted, so an access
   held over the end of the exit reset after a shift could end with PSLVERR.
   An access that the master holds under the hold is now served once.
4. The clock gate of ``rsp_data`` and ``rsp_thread`` is enabled only while
   the core reset does not act. In release 1.4 a reset that cut a READ
   loaded the READ's next word at the edge at which ``rsp_valid`` fell. No
   other register behind an output port loads through a clock gate.

The claim register of each context lies in a generate block of its own
(``g_waiting[i].waiting_on``), so that the synthesized registers carry the
RTL's names; as one unpacked array they were named by 32-bit words of the
flattened array, which sign-off's comparison with the RTL pairs by name.

The RTL is release 1.4's with port_eco/rtl.patch, applied by ``make
port-rtl`` to a copy under build/port. The locked bench passes on the 1.5
RTL of ``mau`` (15 of 15 runs, with coverage and mutants) and the late
change's bench on that of ``mau_eco`` (16 of 16). The port bench
(Backing-MAU testbench plan, section 11) fails on release 1.4's RTL in every
fault case and passes on release 1.5's, in both configurations at S = 2 and
S = 1. The test-mode bench passes on the 1.5 RTL of ``mau``.

2. Layout
=========

The layout stage (port_eco/port_layout.tcl) is the exit change's stage with a
new netlist edit. It reads release 1.4's final database and adds these cells
(Backing-MAU implementation, section 12):

1. The source claims, ``u_scheduler/u_claim``, from the new synthesis of
   their module (611 cells, 56 of them flops), started at the centre of the
   scheduler's cells. Their inputs take the scheduler's nets in the layout,
   looked up through the synthesis of the first layout, whose names the
   layout's cells carry, and an AND2 at the D pin of each of the 8
   eligibility flops takes their output.
2. The bridge's wait flop, ``u_apb_bridge/u_core_wait`` (4 cells), beside
   the bridge's reset synchronizer, an OR2 that adds it to the bridge's
   hold, and an AND2 with the open hold on each of ``psel``, the
   synchronized acknowledge and the synchronized core reset where they
   enter the bridge's transfer control.
3. An inverter of the nearest branch of the core reset and an AND2 ahead of
   the port buffer of ``req_ready``, and the same ahead of the enable of the
   read return's clock gate and its 6 clones.

Each new flop joins the nearest leaf of the register tree that has room
(at most four new flops a leaf) and moves beside its buffer before the new
cells are legalized. The synthesized logic of the scheduler and the
bridge stays as it is: the gates at the eligibility flops and at the
bridge's inputs give the new RTL's next-state functions, which sign-off's
equivalence check is to prove.

The new cells start at their module's centre and move eight times to the
centre of the cells on their signal nets before they are legalized, so the
claims spread over x = 125.7 to 184.0 um and the whole height of the core.
After the repair of the changed nets, the incremental global route is
closed, every signal and clock wire is taken up, and the detailed router
routes the whole design again along the global routes on M2 to M7, those
of the unchanged nets kept from release 1.4. V7 and the masks above it are
not touched.

2.1 Held route (port-1, port-2)
-------------------------------

port-1 (``mau``, on exit-5) and port-2 (``mau_eco``, on exit-6) were
started at commit bb67b0e, after three starts of port-1 that stopped on
faults of the stage itself (a return clock gate cloned by the clock tree,
scheduler inputs that no old cell holds in the layout, and the resizer's
refusal to buffer ahead of a held load). They routed only the changed nets
and the nets that lost their wires, with every other wire held, and all new
cells started at one point. On port-1 the repair added 245 buffers on 88
nets, 3,574 fill cells were left out under new cells, and 1,499 changed
nets and 637 nets that lost their wires were routed among the held wires.
The detailed router's markers after its passes are listed below, against
20 and 11 left by the first routes of the exit change.

========== ======== ======== ======== ======== ========
Layout     Pass 0   Pass 1   Pass 2   Pass 3   Later
========== ======== ======== ======== ======== ========
port-1     6,662    4,747    4,667    4,449    stopped
port-2     7,001    4,860    4,864    stopped  --
========== ======== ======== ======== ======== ========

Most markers were shorts and end-of-line keep-outs on M2 and M3 (926 and
828 shorts, 1,098 and 691 keep-outs after pass 0 of port-1), around the
scheduler, where the new cells filled the gaps under held wires of every
layer. The markers fell by a few percent a pass, so both runs were stopped,
and the stage was changed to the spread and the whole route above.

2.2 Whole route (port-3, port-4)
--------------------------------

port-3 (``mau``, on exit-7) and port-4 (``mau_eco``, on exit-8) are the
changed stage at commit 7edf803, 8 threads, on a build machine of 15 cores
and 47 GB. exit-7 and exit-8 were rebuilt from an empty build folder in the
same session and equal exit-3 and exit-4 of release 1.4 byte for byte.

================================ ============== ==============
Figure                           port-3         port-4
================================ ============== ==============
Cells added                      633            --
of them repair buffers           15             --
Cells removed, moved, resized    0, 0, 0        0, 0, 0
Fill cells left out, added       2,468, 368     2,621, 401
Nets with changed pins           772            793
Signal nets routed again         54,319         --
Nets with new wires (sign-off)   24,166         --
Router markers by pass           6,716, 1,012,  10,529, 992,
                                 485, 12, 0     6, 0
Timing repair rounds             1 of 3         --
Layout stage, peak memory        3,398 s, 25 GB --
Setup SS, hold FF, func          +18.2, +9.8 ps --
================================ ============== ==============

port-4 had routed to 0 markers and was in its extraction when this
record was written; its other figures were not read. The timing line is
the stage's own report after extraction; release 1.4
started at +45.8 ps setup at SS and +10.0 ps hold at FF. The setup slack
at SS falls by 27.6 ps, since every wire is new and the new gates sit on
paths of the scheduler and the bridge. No round of timing repair was
needed.

2.3 Deleted stage results of port-3
-----------------------------------

``make port-checks`` runs the exit change's checks with the exit build
folder set to the port folder. There the exit change's layout rules also
applied to the port folder, and a new digest file of the exit rules made
make start the port layout stage of ``mau`` again. It was stopped 13
minutes later, before its detailed route, but the stage had deleted port-3's intermediate
database (5_eco.odb), its change report, its list of nets with new wires
and its log. The final database, GDS, parasitics and final timing reports
of port-3 were not touched (sha256 of the final database 085f990cdf057da7...).
The figures of port-3 above were read from its log before it was
overwritten. Commit 3e3d0e0 limits the exit change's layout rules to the
exit folder. port-3's checks were then run on a linked copy of its final
files (build/port3), with the same commands as ``make port-checks``, and
the check of the nets with new wires, which reads the deleted list, could
not run on it.

2.4 Sign-off of port-3 (signoff-60)
-----------------------------------

signoff-60, ``signoff run signoff/mau.toml`` on the linked copy of port-3
with release 1.5's views built from it, did not pass. lock, rebuilt, size,
structure, design, bench, coverage, placement, grid, frozen (633 cells
added, 24,166 nets rerouted, nothing moved, removed or resized), crossings,
parasitics, corners, lvs, macros, constrained, exceptions and sdc passed.
These failed:

- equiv: the next state of 56 flops of the source claims
  (``u_scheduler/u_claim/waiting_on``) differs from the new synthesis, and
  two registers of the load and store engine were left undecided.
- gatesim: 10 of 22 runs of the final netlist fail, each with READs or
  commands that wait for ever (``READ job 24 not returned in 30000
  cycles`` in addsub), and power and ir stop because their workload run
  fails in the same way.
- clocks and electrical: the clock pins of the 56 new flops have a slew of
  410 ps at TT and 431 ps at FF (limit 60 ps for a clock, 320 ps for data),
  and 138 data pins of the claims exceed 320 ps at SS.
- slack: hold misses at TT (15 endpoints, -11.7 ps) and FF (56 endpoints,
  -49.2 ps), all from flops of the contexts' queue entries to the claim
  flops.

The layout of port-3 is therefore not release 1.5. Section 2.5 gives the
causes.

2.5 Causes of port-3's failures
-------------------------------

- Binding. port_eco/port_patch.py found the layout net of each scheduler
  net through the pins of the scheduler's cells in release 1.4's
  synthesis. The layout's cells carry the names of the synthesis of the
  first layout, which the metal and exit changes kept, while release 1.4's
  own synthesis gave the scheduler's generated nets and cells other names:
  only 131 of its 1,361 scheduler cells (scan flops taken as their plain
  flops, synthesis buffers and ties left out) lie in the layout under their
  name with their function, against 1,456 of 1,456 for the first layout's
  synthesis. The claims' inputs were therefore bound to unrelated nets,
  which is the equivalence failure and the stalls in gate simulation. The
  stage now looks the nets up through the first layout's synthesis, and
  port_patch stops where under 90% of a parent's cells match by name and
  function; ``make port-names-fails`` shows it refusing release 1.4's
  synthesis. The bridge's cells match in both syntheses (284 of 287 and 286
  of 286), so its lookups were right.
- Names. With the claim registers as one unpacked array, synthesis named
  them by 32-bit words of the flattened array (``waiting_on[1][4]`` for
  context 4, bit 4), so sign-off's comparison with the RTL would have paired
  them with the wrong bits even with a right binding. The generate block of
  section 1 gives them the RTL's names.
- Clock. The new flops joined the leaf of the nearest scheduler flop of the
  start, which was one leaf for all 56, hence the 410 ps slew and the late
  capture clock behind the hold misses.

``make port-placed`` runs the stage up to legalization without routing.
On it, with the binding and the names mended, sign-off's equiv and rtl
checks passed on both configurations in about five minutes, before any
layout was routed.

2.6 port-5 and signoff-61
-------------------------

port-5 (``mau``, on exit-7, commit 5944054) put the 57 new flops on 16
leaves, at most four a leaf, each joined by its place after the spread.
It added 631 cells (615 of the two modules, 16 gates, no repair buffer),
moved, removed and resized none, left out 2,676 fill cells and added 423,
and routed every signal net again with 0 markers after five passes
(10,630, 883, 427, 26, 0). The stage took 3,328 s and 25.2 GB. Its own
report after extraction read setup +19.5 ps at SS and hold +8.8 ps at FF,
and its final report in func +41.5 ps and +8.8 ps.

signoff-61 is ``make port-checks`` on port-5, with port-5's views under
views/mau in the working tree. Every project check passed: the port
bench's fault cases fail on release 1.4's RTL, the name check refuses
release 1.4's synthesis, the release comparison, scan map and shift, exit
timing, clock report (insertion 293.7 ps at SS, skew at the port registers
18.3 ps), utilization, SLVT share, enable paths, macro window, test-mode
benches in RTL and in gate simulation, mask and net comparisons (24,462
signal nets changed), slack comparison and drop by layer. The sign-off run
passed every check but two:

- clocks: 19 clock pins of new claim flops have 89.1 ps of slew at TT
  (limit 60 ps). The flops lay 42 to 84 um from their leaf buffers: the
  logic that they read was spread where no leaf of the register tree runs,
  and the flops kept those places.
- record: the wire length, 404,127 um, is 6% over release 1.4's figure in
  runs/signoff.csv (380,150 um), since every net was routed again. The
  figures are renewed with ``signoff run --record`` once a layout of
  release 1.5 passes.

equiv, rtl, gatesim (22 of 22), slack (setup +41.5 ps at SS, hold +9.8 ps
at FF), electrical, frozen (631 cells added, 24,454 nets with new wires),
power (53.2 mW at TT), ir (1.40%), drc, lvs and the goals passed.

The stage now moves each new flop beside the buffer of the leaf that it
joins, and spreads the other new cells around the flops before
legalization: on ``make port-placed`` every new sink then lies within
2.2 um of its leaf's buffer.

2.7 port-6, not finished
------------------------

port-6 (``mau_eco``, on exit-8) ran beside port-5 and was stopped during
its first detailed routing pass, when the two routes together left under
1.5 GB of memory free. Started again after port-5 (commit 4560320, same
stage), it routed with 0 markers in 4,003 s (peak 25.5 GB) and read setup
+26.0 ps at SS and hold +6.4 ps at FF after extraction, but the stage then
stopped on a Tcl error (``invalid command name "}"``) at a line that an
edit of its script, made on disk while it ran, had moved. No database of
port-6 was written.

2.8 port-7 and signoff-62
-------------------------

port-7 (``mau``, on exit-7, commit fec8b1e) is the stage with the new flops
moved to their leaves. It put the 57 new flops on 15 leaves, each within
2.2 um of its leaf's buffer, added 631 cells (none a repair buffer), moved,
removed and resized none, left out 2,664 fill cells and added 411, and
routed every signal net again with 0 markers. The stage took 3,550 s and
25.6 GB, beside a CI run on the same machine. Its own report after
extraction read setup +25.0 ps at SS and hold +6.3 ps at FF, and its final
report in func +47.4 ps and +6.3 ps. The stage's timing could not place
the parasitics of the new cells' pins in its own extraction (1,000 and more
STA-1648 warnings, ``instance u_scheduler/u_claim/... not found``), so its
slack is not that of the routed claims; sign-off extracts and times the
layout itself. The final database's sha256 begins e0321cf6b25f69c6.

signoff-62 is ``make port-checks SIGNOFF_FLAGS=--record`` on port-7, with
port-7's views under views/mau and the goals of the port change in
signoff/mau.toml set from port-7's figures. The sign-off run gave SIGNOFF PASS for
``mau``: 31 checks passed, antenna and levels have nothing to judge, and
record renewed runs/signoff.csv with port-7's figures. Its main figures:

================================ ===================================
Figure                           signoff-62 (port-7)
================================ ===================================
Setup, func, SS / TT / FF        +47.4 / +292.2 / +369.4 ps
Hold, func, SS / TT / FF         +34.2 / +17.8 / +9.9 ps
Setup SS and hold FF, shift      +3.51 ns, +9.9 ps
Added, removed, moved, resized   631, 0, 0, 0
Nets with new wires              23,803
Cells, synthesized and placed    48,800 and 53,218
Standard-cell area               7,347 um2
Wire length                      396,079 um
Workload power, TT               53.06 mW
Static drop                      1.39%
================================ ===================================

Every project check of ``make port-checks`` passed: the port bench's fault
cases fail on release 1.4's RTL, the name check refuses release 1.4's
synthesis, the release comparison (outline, pins, pin order, macros), scan
map and shift, exit timing at SS, TT and FF, clock report (insertion 292.0
ps at SS and 210.8 ps at FF, skew at the port registers 20.2 and 21.8 ps,
SRAM lead 48.1 ps at least), utilization, SLVT share (1.35%), enable
paths, macro window, reset X-propagation, bank gate, test-mode benches in
RTL and in gate simulation, masks (14 changed), nets (23,808 changed as
listed by the stage), endpoint slacks and drop by layer. The layout of
``mau`` in release 1.5 is port-7.

2.9 port-8 and signoff-63
-------------------------

port-8 (``mau_eco``, on exit-8) is the stage of commit fec8b1e, run at
commit 77edcab, which changes no stage file. It put the 57 new flops on 15
leaves, each within 2.2 um of its leaf's buffer, added 631 cells (615 of
the two modules, 16 gates, no repair buffer), moved, removed and resized
none, left out 2,656 fill cells and added 391, and routed every signal net
again with 0 markers after seven passes (10,600, 1,015, 410, 13, 1, 1, 0).
The stage took 3,703 s and 25.7 GB, alone on the machine. Its own report
after extraction read setup +33.9 ps at SS and hold +4.5 ps at FF, and its
final report in func +43.0 ps and +4.5 ps, with the same 1,000 and more
STA-1648 warnings as port-7, so the stage's hold figure is not that of the
routed claims. The final database's sha256 begins a5ee9ab8c9318c1b.

signoff-63 is ``make port-checks PORT_DESIGN=mau_eco
SIGNOFF_FLAGS=--record`` on port-8, with port-8's views under views/mau_eco
and the goals of the port change in signoff/mau_eco.toml set from
port-8's figures (a run of sign-off's frozen check alone read them first).
The sign-off run gave SIGNOFF PASS for ``mau_eco``: 31 checks passed,
antenna and levels have nothing to judge, and record renewed
runs/signoff.csv with port-8's figures. Its main figures:

================================ ===================================
Figure                           signoff-63 (port-8)
================================ ===================================
Setup, func, SS / TT / FF        +43.0 / +293.8 / +368.7 ps
Hold, func, SS / TT / FF         +34.0 / +17.7 / +9.8 ps
Setup SS and hold FF, shift      +3.52 ns, +9.8 ps
Added, removed, moved, resized   631, 0, 0, 0
Nets with new wires              23,574
Cells, synthesized and placed    48,883 and 53,238
Standard-cell area               7,352 um2
Wire length                      398,909 um
Workload power, TT               53.08 mW
Static drop                      1.39%
================================ ===================================

Every project check of ``make port-checks`` passed: the port bench's fault
cases fail on release 1.4's RTL (22 of 28 runs, each on its own check;
the six other runs, which include the no-deadlock cases, pass there), the name check refuses release
1.4's synthesis, the release comparison (outline, 260 pins, pin order, 20
macros), scan map (4,329 of 6,246 positions with bank data) and shift,
exit timing at SS, TT and FF, clock report (insertion 293.9 ps at SS and
213.8 ps at FF, skew at the port registers 21.1 and 22.6 ps, SRAM lead 49.3
ps at least and 78.9 ps on average at SS), utilization, SLVT share
(1.35%), enable paths, macro window, reset X-propagation, bank gate,
test-mode benches in RTL and in gate simulation, masks (14 changed), nets
(23,577 changed as listed by the stage), endpoint slacks and drop by layer
(VDD 0.45% and VSS 0.51% from M7 down). The clock insertion of
``mau_eco`` at SS, 300.6 ps in release 1.4, is 293.9 ps after every
signal and clock net was routed again; which nets gave the fall was not
read.
The layout of ``mau_eco`` in release 1.5 is port-8.

3. Not run
==========

- No release run of release 1.5, so no ``make signoff`` from an empty
  build folder has rebuilt it.
- No gate simulation of the port bench. The port bench runs in zero-delay
  simulation, and the two orders of the bridge's exit synchronizers are
  exercised by forcing one of them a pclk edge late (Backing-MAU testbench
  plan, section 11), not by a timed simulation of the synchronizers.
- The project checks that could not run on port-3 (section 2.3) were not
  repeated on it, since port-7 supersedes it.
