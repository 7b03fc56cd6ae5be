.. ==========================================================================
.. release_1_4.rst
.. Release 1.4 exit change
.. ==========================================================================

=======================
Release 1.4 exit change
=======================

1. Change
=========

Release 1.4 adds the exit reset of the Backing-MAU interface specification,
section 7.5, to release 1.3's final layouts of both configurations (metal-11
for ``mau``, metal-12 for ``mau_eco``). When ``test_mode`` falls, the core
reset acts for 48 clk edges and the bridge reset for 4 pclk edges, every
macro enable is held until the core reset ends, ``scan_en`` reaches the scan
enables only through a gate with ``test_mode``, and ``req_ready``,
``rsp_valid``, ``irq``, ``pready`` and ``pslverr`` stay at 0 after a shift
until a reset has cleared the flops behind them. The change closes review
row T1 (Plan review findings, sections 1.3 and 1.5). The method is given in
the plan (Backing-MAU implementation, section 11).

The RTL is release 1.3's with exit_eco/rtl.patch, applied by ``make
exit-rtl`` to a copy under build/exit, so rtl/ and the earlier patches stay
as they are. The locked bench passes on the 1.4 RTL of ``mau`` unchanged
(15 of 15 runs), and the late change's bench on that of ``mau_eco``.

2. Layout
=========

exit-1 (``mau``) and exit-2 (``mau_eco``) are the layout stage
(exit_eco/exit_layout.tcl) on the two final databases, and release-8
rebuilt them byte for byte as exit-3 and exit-4. The table below gives
the changes against release 1.3, from the stage's change report and from
sign-off's [frozen] check.

=================================== ========= =========
Item                                ``mau``   ``mau_eco``
=================================== ========= =========
Cells added                         102       102
Cells removed                       8         8
Cells with new connections          21        21
Cells resized or moved              0         0
Fill cells left out, added          461, 33   461, 33
Nets routed again by the stage      237       239
  with wires over new cells         111       113
  routed into the same wires        3         5
Nets removed with their wires       8         8
Nets with new wires (stage list)    242       242
[frozen] nets_rerouted              242       242
Router markers                      0         0
=================================== ========= =========

The cells added are the new synthesis of the two reset synchronizers (68
cells, 6 flops with an asynchronous set among them), the bridge's
synchronizer of the core's shift flag (2 flops, 4 gates and a tie cell),
the ``scan_en`` gate, 12 AND2 gates ahead of the handshake port buffers and
their two inverters, and the bridge's OR of the two flags. The removed cells
are the old synchronizers' gates and their two hold buffers. The cells with
new connections are the four kept synchronizer flops, the first buffer of
the ``scan_en`` tree, the 12 port buffers, the spare repeater and two spare
inverters that take the hold in place of ``test_mode``, and one gate of the
bridge's synchronizer of the core reset. No cell of release 1.3 is moved or
resized, and none had to be: every new cell found a gap in the first
legalization, so no neighbour had to move.

The stage keeps each net's release 1.3 wire before it takes it up, and
after the last route compares the new wire with it shape for shape, each
via by the boxes of its definition. A net that the router laid again into
the same shapes (3 on ``mau``, 5 on ``mau_eco``) is not a net with new
wires, and the 8 nets of the removed gates, which lose their wires, are.
``make exit-check-nets`` compares each final database with release 1.3's
net by net, and finds exactly the stage's 242 nets changed on both
configurations, as does sign-off's [frozen] check (nets_rerouted 242, goal
at most 300).

The new flops join the nearest leaves: the 11 flops of the core's
synchronizer ``clknet_leaf_72_clk_trunk_16424_regs``, the leaf of the
flops that they replace, and the 7 of the bridge ``clknet_3_2__leaf_pclk``.
Their clock arrival and the skew against the flops that they talk to are
given in section 5.

The fill under the new cells is left out, every other fill cell is put back
with its name, and the gaps around the new cells are filled again. The
[frozen] check holds ports, pins, pin order, outline, placement and clock
tree against release 1.3's database, with the 8 removed cells and the 18 new
clock sinks listed as exceptions, and the masks V7, M8, V8 and M9.

3. Routing and masks
====================

The first routes left 20 and 11 router markers in stubborn tiles, at pins of
new cells under held M2 wires. The stage now also routes again every held
net with wires on M1 or M2 over a new cell (111 nets on ``mau``, 113 on ``mau_eco``), after which the
router left none. The incremental global route can take up the wires of
nets on cells that it finds changed, so the stage looks for nets of the
start that lost their wires before each detailed route and routes them as
well. In exit-1 and exit-2 it found none. Nets that reached M7 in release
1.3 are routed again on M2 to M6 (the ``test_mode`` net of the reset
synchronizers, the net ahead of ``req_ready``'s port buffer and, on
``mau``, one crowded net), so V6 and M7 change, and [frozen] holds V7 and
above.

The masks that change, from ``make exit-check-masks`` (a layer comparison of
the final GDS with release 1.3's), are listed below.

============ ======================================================
Layer        Release 1.4 against release 1.3, both configurations
============ ======================================================
GCut (10)    changed, at the new and removed cells and the fill
Active (11)  changed
LIG (16)     changed
LISD (17)    changed
SDT (88)     changed
SLVT (97),   changed, the threshold layers of the new cells and fill
LVT (98)
V0           changed
M1 to M7     changed
V1 to V6     changed
V7, M8, V8,  unchanged, supply pins included ([frozen] holds them)
M9
Well, fin,   unchanged
gate, select
============ ======================================================

``make exit-check-masks`` reports 14 masks changed, V0, M1 to M7 and V1 to
V6, as the stage's expected set lists, and the label layers of the pins
and the base layers above. The GDS layer numbers are those of the kit's
layer map.

4. Timing
=========

The sign-off slacks of signoff-52 (``mau``) and signoff-53 (``mau_eco``) on
the final layouts of exit-1 and exit-2 are compared with release 1.3's
below (ps). The figures are the worst of all checks of the mode and corner,
output paths included.

================================ ============ ============ ============ ============
Figure                           ``mau`` 1.3  ``mau`` 1.4  ``eco`` 1.3  ``eco`` 1.4
================================ ============ ============ ============ ============
Setup, func, SS                  +45.8        +45.8        +41.4        +41.4
Setup, func, TT                  +384.7       +295.4       +380.8       +286.4
Setup, func, FF                  +505.2       +372.0       +506.3       +364.1
Hold, func, SS                   +34.3        +34.1        +34.1        +34.1
Hold, func, TT                   +17.9        +17.9        +17.7        +17.7
Hold, func, FF                   +10.0        +10.0        +9.9         +9.9
Setup, shift, SS                 +6,115       +6,094       +6,110       +6,096
Hold, shift, FF                  +10.0        +10.0        +9.9         +9.9
================================ ============ ============ ============ ============

Setup at SS and hold at FF are at least release 1.3's in both
configurations, within 0.04 ps (``mau`` setup +45.78 against +45.82 ps, the
same digit-stage quotient path, which passes no changed net; hold +9.958
against +9.957 ps). Setup at TT and FF is lower by 89 to 142 ps, taken by a
new path: the output path from the core's shift flag
``u_reset_sync/shifted`` through its net to the AND2 gate ahead of
``irq[7]``'s port buffer (+167.0, +295.4 and +372.0 ps at SS, TT and FF on
``mau``). That net runs from the synchronizer to the gates at the port buffers of ``irq``, ``req_ready`` and
``rsp_valid``, and it meets the output budget at every corner. At SS the
register path above stays the worst. Hold at SS is 0.2 ps below release
1.3's on ``mau``, on the scan path from
``u_array/g_stage[0].u_digit_stage/sum_a[4]`` into ``u_array/entry_t[6]``.
In shift, setup at SS is 20.4 ps (``mau``) and 14.6 ps (``mau_eco``) lower,
on the path from ``rst_n`` to ``g_bank[10]``'s ``we_in``, which now passes
the new reset logic.

``make exit-check-slack`` compares the worst slack of every endpoint in
func and shift with release 1.3. On ``mau`` 12,928 endpoint checks moved by
more than 0.05 ps, each through a changed net or a neighbour of one, and
none through neither.

The timing models differ from release 1.3's on every one of the 368 arcs,
because the new cells and wires move coupling. The clock-to-output arcs of
the gated outputs grow most, by up to 280 ps at SS (``irq[4]``, 424.5 to
704.3 ps at the table's largest load on ``mau``), since they now take in
the path from the shift flag. The setup arc of ``rst_n`` moves by up to
16.1 ps on ``mau_eco`` at SS, and every other arc by less (Backing-MAU
integration notes, section 11).

5. Exit logic timing and clocks
===============================

``make exit-timing`` (scripts/exit_timing.tcl) times every flop of the exit
logic, the 11 new flops on ``clk`` and the 7 on ``pclk`` with the two flops
of each reset synchronizer that they join, 22 in all, at SS, TT and FF in sessions of their own, under the flow
constraints, in which ``test_mode`` is timed against ``clk``, with an input
delay against ``pclk`` added for the bridge's flops. For each flop
it reports setup and hold into and out of it, and recovery and removal of
the asynchronous set from ``test_mode``, with the clock arrival at both
ends of each worst path. The worst of each kind on the final layouts are
listed below (ps).

=========================== ============ ============ ============ ============
Check                       ``mau`` SS   ``mau`` FF   ``eco`` SS   ``eco`` FF
=========================== ============ ============ ============ ============
Setup                       +431.2       +722.7       +425.8       +716.3
Hold                        +34.9        +13.2        +34.5        +13.0
Recovery from ``test_mode`` +971.6       +1,057.4     +974.4       +1,062.8
Removal from ``test_mode``  +32.1        +20.8        +29.4        +18.0
Clock arrival, clk flops    240.5-285.5  174.3-205.7  244.2-290.2  177.7-209.8
Clock arrival, pclk flops   78.2-93.1    52.0-61.5    77.3-92.3    51.4-60.9
=========================== ============ ============ ============ ============

The worst setup is from the core's ``exit_hold`` to the write enable of
``g_bank[10]``'s macro, and the worst hold between the bridge's exit count
and its ``exit_hold``. The clock arrival ranges give the early (capture)
and late (launch) arrival with the derates. The 11 new ``clk`` flops share
one leaf with the synchronizer flops that they talk to, so the skew between
them is the derate alone, 44 ps at SS between launch and capture; the port
registers' insertion is 298.6 ps at SS on ``mau``. On ``pclk`` the skew
against the bridge's registers is at most 17.9 ps at SS. Every path passes
at every corner.

The new paths are constrained in both modes with no blanket false path.
In func, ``test_mode`` and ``scan_en`` keep their case value 0 in the
sign-off constraints, since both are static levels there, and the flow
constraints time them against ``clk`` (and the exit timing against
``pclk`` as well), so that the set and reset paths of the new flops are
timed. In shift they keep their case
value 1. The crossing of the core's shift flag into ``pclk`` passes the
bridge's two-flop synchronizer ``u_apb_bridge.u_shifted_sync``, which
sign-off's crossing check accepts (signoff-52 and signoff-53,
``crossings`` 9 of 9).

6. Checks
=========

``make signoff`` runs every project check of the change on both
configurations, from the final layouts of exit-3 and exit-4 (section 7).
Their verdicts are listed below. The test-mode bench of commit ba18468 has
nine exit cases; the back-to-back APB case came later and was run on exit-1
and exit-2, which equal exit-3 and exit-4 byte for byte (Backing-MAU
testbench plan, section 10.5).

=================================== =============================== ===============================
Check                               ``mau``                         ``mau_eco``
=================================== =============================== ===============================
Release comparison (1.0 to 1.3)     Pass                            Pass
Scan shift simulation, 9 chains     Pass                            Pass
Four-state reset check              Pass                            Pass
Bank clock gate check               Pass                            Pass
Macro window                        Pass, 11 of 11 runs             Pass, 12 of 12 runs
Enable paths, func and shift        Pass, 24 of 24 each             Pass, 24 of 24 each
Test-mode bench, 1.4 RTL            Pass, 3 of 3 seeds              Pass, 3 of 3 seeds
Test-mode bench, final netlist      Pass                            Pass
Exit cases on release 1.3           Fail as required, RTL and gates Fail as required, RTL and gates
Exit timing, SS, TT and FF          Pass, 22 flops                  Pass, 22 flops
Scan map                            Pass, 4,329 of 6,246 positions  Pass, the same positions
Masks against release 1.3           Pass, 14 masks as expected      Pass, 14 masks as expected
Nets against release 1.3            Pass, 242 as listed             Pass, 242 as listed
Endpoint slacks against release 1.3 Pass, 12,928 moved checks       Pass, 13,664 moved checks
SLVT share                          Pass, 1.37% of 52,587 cells     Pass, 1.37% of 52,607 cells
Utilization and aspect              Pass, 51.83%, 1.237             Pass, the same
Clock insertion at SS               Pass, 298.6 ps                  **Fail, 300.6 ps** (target 300)
Clock insertion at FF               Pass, 219.5 ps                  Pass, 223.2 ps
Skew at port registers, SS and FF   Pass, 15.0 and 16.3 ps          Pass, 18.6 and 20.3 ps
SRAM lead, least and mean           Pass, 49.8 and 80.1 ps          Pass, 48.1 and 80.3 ps
Drop from M7 down, VDD and VSS      Pass, 0.45% and 0.51%           Pass, 0.45% and 0.51%
Whole drop, VDD and VSS             Pass, 1.43% and 1.36%           Pass, 1.43% and 1.36%
=================================== =============================== ===============================

The clock insertion of ``mau_eco`` misses the plan's target of 300 ps at SS
by 0.6 ps. The latest sinks are the quotient registers of the array,
``u_array/g_stage[0].quotient[1]`` at 300.6 ps, which were the latest in
release 1.3 as well, at 296.2 ps. The clock path of that register gained
4.4 ps in one place: the second trunk buffer ``clk_trunk_16426``, 42.1 ps
in release 1.3 and 46.5 ps now, because its input net ``clk_trunk_06425``,
the top trunk with the double-spacing rule, grew from 13.0 to 16.2 fF in
the extraction. Its wires are unchanged. Its coupling to ``n_rdata[5]`` rose
from 0.74 to 4.59 fF: that net had wires over a new cell, was routed again,
and now runs beside the trunk, held only at the technology's spacing
(review row H9). The trunk feeds every ``clk`` sink, so every sink moved by
about the same amount, and on ``mau``, where the crowded nets differ, the
latest moved from 295.9 to 298.6 ps. No path fails through it (setup at SS
is +41.4 ps on the quotient path), and sign-off's clock check passes, but
the target is missed and ``make signoff`` exits 2 on this step alone. A fix
would hold the trunk at its own spacing rule, or keep rerouted nets off its
tracks, in the layout stage, and needs a new layout of the change. It has
not been tried.

7. Sign-off
===========

release-8 is the release run of release 1.4: one ``make signoff`` of commit
ba18468 in a clean clone with the locked copy beside it, from an empty
build folder, with the thread counts of the makefile. It ran for 3 h 03 min
and exited 2, on the clock insertion check of ``mau_eco`` alone (section
6).

It rebuilt release 1.1 and release 1.3 byte for byte: its route-18,
late-12, metal-13 and metal-14 final databases equal those of release-7
(route-17, late-11, metal-11 and metal-12). It made the change on both
configurations as exit-3 and exit-4, whose final databases equal exit-1 and
exit-2 byte for byte (sha256 de1116ad2c3ca857... and bad39d817abfb9fe...).
``signoff run --release`` gave ``SIGNOFF PASS mau: 32 passed`` (signoff-56)
and ``SIGNOFF PASS mau_eco: 32 passed`` (signoff-57), with antenna and
levels not applicable. Their [frozen] check held ports, pins, pin order,
outline, placement and clock tree against release 1.3's final databases,
with the 8 removed cells and 18 new clock sinks excepted, and V7, M8, V8
and M9, and measured 102 cells added, 8 removed, none moved or resized, and
242 nets rerouted. Their ``record`` check compared the figures with
runs/signoff.csv and passed. signoff-58 and signoff-59 are ``signoff run
--record`` on exit-3 and exit-4 in the same clone. Both gave SIGNOFF PASS
with 31 checks, and the runs/signoff.csv that they wrote equals the
committed one figure for figure.

.. code-block:: text

   SIGNOFF PASS mau: 32 passed; not applicable: antenna, levels
   PASS  mask_changes: 14 masks changed, as expected
   PASS  net_changes: 242 signal nets changed, 242 of them in metal, as expected in .../exit/mau/layout/mau/5_exit_changed.txt
   SIGNOFF PASS mau_eco: 32 passed; not applicable: antenna, levels
   FAIL  clock_report: clk insertion at slow is 300.6 ps (target 300)
   PASS  testmode_gates: 1 of 1 seeds keep every bank and expose no word on build/testmode/gates/build_exit_mau_eco_layout_mau_6_final.odb/mau_6_final.v
   make signoff 10960.88 s, 23058252 kB

Because of the one failed check, release 1.4 is not released: release 1.3
(383949b) stays the released version until a release run of the change
exits 0. The figures of sections 2 to 6 are those of release-8.

Sign-off's mutation run (signoff-56 and signoff-57) lists three survivors
in the exit logic and the bridge besides the two of release 1.1 (Backing-MAU
testbench plan, section 6): the bridge's ``shifted`` flag cleared with
``exit_hold`` inverted (section 8), the first stage of the bridge's
synchronizer of the core's flag stuck at 0, and the bridge's start term
``!(penable && pready)`` stuck at 1. The locked bench killed the last one
on release 1.3, but the registered core reset moved its last refusal off
the edge that exposed it. The test-mode bench now kills both of the later
two (``make testmode-shift-fault`` and ``make apb-start-fault``), which
sign-off's mutation run, limited to the locked bench, does not see.

8. Not checked
==============

- The exit cases run in zero-delay simulation, in RTL and in gate
  simulation of the final netlists without delays. The extra edge when the
  fall of ``test_mode`` meets a synchronizer's window, the minimum pulse
  width of the asynchronous set, a reset pin asserted during the exit
  reset, a second ``test_mode`` pulse, a stopped ``pclk`` and APB writes
  during the exit are not exercised (Backing-MAU testbench plan, section
  10.5).
- Capture is not a sign-off mode, and its timing was not checked.
- One mutant of the exit logic survives sign-off's mutation run on both
  configurations: the bridge's ``shifted`` flag cleared with ``exit_hold``
  inverted. It clears the flag at the first pclk edge of the bridge's exit
  reset instead of the first edge after it. The bridge reset holds every
  register behind ``pready`` cleared until that edge, and an APB access
  needs two edges, so no port sequence tells the two apart. On ``mau_eco``
  sign-off's run also lists the first stage of the bridge's synchronizer of
  the core's flag stuck at 0, because its bench makes no clk-only shift.
  The test-mode bench kills that mutant (``make testmode-shift-fault``).
- After a shift, an APB write that the master holds while ``pready`` is
  held can reach its register more than once (Backing-MAU interface
  specification, section 7.5).
- The timing models differ from release 1.3's on every arc, and the gated
  outputs' clock-to-output arcs grow by up to 280 ps at SS (section 4).
- Sign-off's DRC reads sampled windows of the die. The new cells and wires
  are checked by the router against the held shapes and by those windows.
- Carried over from release 1.3: review rows H9 and H19, the VSS feed at
  bank 12's trunk buffer left out, and the test-mode bench's unreadable
  words.
