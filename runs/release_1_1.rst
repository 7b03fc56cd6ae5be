.. ==========================================================================
.. release_1_1.rst
.. Hand-off checks of release 1.1
.. ==========================================================================

==============================
Hand-off checks of release 1.1
==============================

1. Outline and pin comparison
=============================

Release 1.1 rebuilds and re-commits the views under views/, so the outline
views of release 1.0 are kept in views/release_1.0. These are the LEF and
pin order of both configurations from commit 49c749d, and the macro
placement and keep-out of route-7 and late-5. ``make check-release``
compares the LEF, pin order and macro placement of a build with them, and
``make signoff`` runs it after the hand-off of each configuration.

The comparison was first run on release 1.0 itself, at commit 22539df.
build/route-7 and build/late-5 were links to the final databases of
release-3, and ``make handoff-outline`` rebuilt the three files of each
configuration from them in about 20 s. The rebuilt LEF and pin order of
both equal release-3's hand-off files byte for byte.

.. code-block:: text

   $ make handoff-outline HANDOFF_DB=build/route-7/6_final.odb HANDOFF_DIR=build/release_1.0/mau
   $ make check-release RELEASE_BUILT=build/release_1.0/mau
   PASS  compare_release: mau equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   $ make handoff-outline HANDOFF_DESIGN=mau_eco HANDOFF_DB=build/late-5/6_final.odb HANDOFF_DIR=build/release_1.0/mau_eco
   $ make check-release RELEASE_DESIGN=mau_eco RELEASE_BUILT=build/release_1.0/mau_eco
   PASS  compare_release: mau_eco equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes

It was then run on a copy of release 1.0's views of ``mau`` in which the
``clk`` pin (M5, south edge) is moved one track (0.048 um) east.
``make check-release-fails`` makes the copy and passes only if the
comparison fails and names both rectangles. CI runs the same target.

.. code-block:: text

   $ make check-release-fails
     mau.lef: PIN clk has M5 131.616 0 131.64 0.24, not in release 1.0
     mau.lef: PIN clk lacks M5 131.568 0 131.592 0.24 of release 1.0
   FAIL  compare_release: mau differs from release 1.0 in 2 places
   PASS  check-release-fails: compare_release fails on clk moved one track

The outcomes are listed below.

=========================== ======================================== ==== ============================
Input                       Command                                  Exit Result
=========================== ======================================== ==== ============================
Views rebuilt from route-7  ``make check-release``                   0    PASS
Views rebuilt from late-5   ``make check-release``, ``mau_eco``      0    PASS
``clk`` moved one track     ``scripts/compare_release.py``           1    FAIL, 2 differences
release-3's hand-off folder ``make check-release``                   2    FAIL, no mau_macros.txt
=========================== ======================================== ==== ============================

release-3's own hand-off folder was written before the macro file existed,
so the comparison fails there on the missing file, as it must. Hand edits
of a copy (a PROPERTY statement, a missing ``END clk``, SIZE widened by one
track, one M7 obstruction rectangle removed, a working bank turned to R0)
each failed with one line naming the change.

Several parts are unchecked. ``make signoff`` and ``make signoff-eco`` were
not run with the new step, because they run the whole flow. No layout of
release 1.1 exists yet, so it has not been compared. The Liberty models,
netlists, SDC and SPEF are not compared with release 1.0, because the clock
gates of release 1.1 change its timing. Pin centres in the pin order are
compared as printed, to 1 nm.

2. Clock tree of the gated macros
=================================

With the SRAM clocks gated in the RTL, each macro clock pin hangs on an ICG
of its own, and the bank row and read registers sit behind 80 further gate
clones. The tree stage was tried on one placement (commit 3a3def5, the
grid of release 1.0) until the SRAM gates led their registers and the
ungated flops matched the gated ones. Each trial ran flow/cts.tcl into a
folder of its own with 8 threads. The figures below are the stage's own, at
placement estimate and the slow corner. The SRAM column compares each pin
with a target taken before the feed buffers were connected (mean of its
registers less 30 ps).

======= ============================================== ========== ========== ======== ========
Trial   Change                                         Gated -    SRAM vs    Setup    Max clk
                                                       ungated    target     (ps)     latency
======= ============================================== ========== ========== ======== ========
tree-1  Gates taken off clk, placed at their pins, fed +34.6 ps   16 late,   +16.1    333.0
        straight from taps up to 120 um away                      up to +73
tree-2  A BUFx12f at the tap feeds each gate, and tree +0.9 ps    22 late,   +22.6    303.9
        buffers at the root of the register tree                  up to +23
tree-3  Estimate 70 ps and 0.3 ps/um, reach 150 um,    +0.9 ps    17 late,   +14.7    314.4
        late estimates weighed four times                         up to +16
tree-4  Choices in the 25 ps before the target are     +0.9 ps    none late  +21.6    308.7
        kept, others made again, aim 10 ps ahead
tree-5  A BUFx2 ahead of the quotient registers on     +0.9 ps    none late  +45.2    326.4
        each of their six clock nets (+32.6 ps)
tree-7  Quotient buffers widened to BUFx4f (+20.9 ps), +3.5 ps    3 late,    +42.6    309.9
        RTL of commit 96eeeac                                     up to +3
======= ============================================== ========== ========== ======== ========

tree-1 left the ungated flops 34.6 ps ahead of the gated ones, because the
gated banks put a fifth level under the gates and the tree builder added no
delay to the register tree. Long wires from tree nets to the gates slowed
those nets, which the feed buffers of tree-2 stopped. Quotient skew of 33 ps
took the quotient registers to the top of the tree, so tree-7 keeps it near
20 ps. The worst setup path of tree-4 ran from the gated sum register of
stage 1 (launch 278 ps) to a quotient register (capture 241 ps), the same
paths as in release 1.0 with 37 ps against them instead of 65. In tree-5
and tree-7 they are no longer the worst.

The feed buffers load the upper nets, so the register means move by up to
25 ps after the targets are taken, and the stage's own target column reads
a few pins as late that do lead their registers. The project's clock report
measures the lead from the registers on each macro's data pins. The tree
stage of route-8 (flow at commit 0fd3002, which keeps the best measured tap
of each gate, with the grid of section 3) gives a lead of 35.9 ps at least
and 57.7 ps on average at placement estimate, so every pin is ahead of its
30 ps target. On route-7 of release 1.0 the same report fails, with
-11.3 ps at least and 27.5 ps on average at the slow corner.

3. Layout
=========

route-8 was the first layout of release 1.1 (flow at commit 0fd3002, with
the grid of Static drop by layer group, section 7). It routed with no
marker and closed at +39.3 ps of setup at SS and +7.7 ps of hold at FF
before extraction, but ``make check-release`` failed on its views.

.. code-block:: text

   mau.lef: SIZE is 187.488 BY 151.2, release 1.0 has 187.056 BY 151.2
   mau.lef: PIN clk has M5 131.856 0 131.88 0.24, not in release 1.0
   mau.lef: PIN irq[0] has M4 187.248 24.768 187.488 24.792, not in release 1.0
   FAIL  compare_release: mau differs from release 1.0 in 897 places

The floorplan sized the core from the synthesized cells at 52%. The clock
gates of release 1.1 add 40.6 um2 of cells (6,709.5 against 6,668.9 um2),
which took the core one site step wider (183.17 um against 182.74 um). That
moved every pin of the east edge and the ``clk`` pin, and the die of
28,348 um2 broke the outline goal of 28,300 um2. The floorplan now keeps
the core of release 1.0 (182.736 x 146.88 um) and only checks that the cells
still fill it to 52% within one point (51.8%). route-9 is the layout with
that floorplan (commit 1cfb5da and later).

route-9 routed with no marker. Its ECO stage resized one driver for slew,
and its extracted layout closed setup at +26.0 ps at SS but left one hold
path 1.3 ps short at FF, between two registers behind different gates of
the array.

.. code-block:: text

   Startpoint: u_array/entry_carry$_DFF_P_
   Endpoint: u_array/g_stage[0].u_digit_stage/save_carry[0]$_DFF_P_
   Corner: fast
    157.4  157.4   clock network delay (propagated)
    200.9  200.9   clock network delay (propagated)
            -1.3   slack (VIOLATED)

Hold is repaired at the tree stage with 15 ps of margin on estimated wires,
which routing can eat where the capture clock comes 43 ps after the launch.
The ECO stage now repairs hold again on the extracted wires, with 5 ps of
margin, wherever the fast corner is short, and places and routes the new
buffers with the resized drivers (commit 86b5882 and later). On route-9 it
added 4 hold buffers. route-10 is route-9 with that ECO stage.

4. Power, drop and clocks of route-9
====================================

The power and drop were measured on a copy of route-9's final database with
``signoff run signoff/mau.toml --only power,ir`` (run pw-9), and the split
by layer group and the clocks with the project's ir-layers check and clock
report on the same database. route-10 changes route-9 by four hold buffers
and one resized driver, and leaves the clock tree and the grid as they are.

The workload power at TT falls from 97.69 mW to 52.92 mW, against a goal of
65 mW and a prediction of about 53.7 mW (section 1 of Power recovery at the
SRAM clocks). The figures of signoff-18 (release 1.0, route-7) and pw-9 are
compared below, in mW.

======================= ============ ============
Figure                  signoff-18   pw-9
======================= ============ ============
Total, TT               97.69        52.92
SRAMs                   76.76        33.88
Clock tree              5.38         4.62
Sequential              5.75         4.58
Combinational           9.80         9.84
Leakage                 2.67         2.67
Static drop, VDD        2.30%        1.52%
Static drop, VSS        2.65%        1.37%
======================= ============ ============

The split of the drop by layer group is given below, in percent of the
supply. The VSS rail beside the clock buffers west of the array, which took
1.07% in its M1 and M2 rails in release 1.0, now has its via stacks every
5.4 um, and the worst VSS point moved to working bank A. The drop from M7
down is 0.73% at most on both rails, at working bank T, whose clock pins
are enabled in 92% of the cycles. Most of it is on the path from M7 to the
bank's M4 pins, and the bound of 0.7% is missed there (signoff/pending).

========================================= ========== ========== ==========
Figure                                    Bound      VDD        VSS
========================================= ========== ========== ==========
Whole block                               2.0%       1.55%      1.38%
M8 and M9 at the worst instance           2.0%       0.85%      0.89%
M7 down at the worst instance             0.7%       0.70%      0.49%
M7 down, worst anywhere (working bank T)  0.7%       0.73%      0.73%
M1 and M2 rails, worst anywhere           --         0.46%      0.45%
========================================= ========== ========== ==========

The clock report gives the figures below at the slow corner. Hold buffers
come from the final report of the flow, which counts the buffers ahead of
each SRAM input.

================================= ============ ============
Figure                            route-7      route-9
================================= ============ ============
clk insertion, SS / FF            257.9 /      298.6 /
                                  189.7 ps     223.3 ps
Port register skew, SS / FF       18.3 /       18.4 /
                                  19.4 ps      21.6 ps
SRAM lead, least, SS              -11.3 ps     20.7 ps
SRAM lead, mean, SS               27.5 ps      52.1 ps
Hold buffers at SRAM inputs       1,514        640
Most at one SRAM input            3            3
================================= ============ ============

Every SRAM is now clocked ahead of its registers, and the four north banks
of release 1.0 lead by 45 ps or more. Banks 4 and 2 lead by 20.7 and 26.4 ps
only, against 44 ps at least at placement estimate, because their routed
feed wires arrive later than the tree stage estimates. That miss is listed
in signoff/pending. The insertion rose by 40.7 ps at SS, to 1.4 ps under
its target, because the gated bank registers add a level under their gates
and the ungated flops were delayed to match them.

5. Timing of route-10
=====================

route-10 closes setup at +27.3 ps at SS and hold at +6.7 ps at FF on its
extracted layout, against +35.9 ps and +7.3 ps in release 1.0. The worst
setup path is the same quotient path as in release 1.0, and the tree now
takes only 11.7 ps from it instead of 65.5 ps.

=============================== =========================== ===========================
Figure                          route-7 (release 1.0)       route-10
=============================== =========================== ===========================
Start and end                   g_stage[0] sum_valid to     g_stage[0] sum_first to
                                g_stage[0] quotient[15]     g_stage[1] quotient[15]
Launch clock                    262.6 ps                    275.4 ps
Capture clock                   197.1 ps                    263.7 ps
Data path                       1,098.4 ps                  1,156.1 ps
Slack                           +35.9 ps                    +27.3 ps
=============================== =========================== ===========================

The data path is 57.7 ps slower. Setup repair stops once a path has its
20 ps of margin, and with the skew now in favour of these paths at the tree
stage (+47.0 ps after legalizing, against +16.1 ps in release 1.0) it had
nothing to upsize, so the path kept the slower cells that routing then
lengthened. The hold margin is the 5 ps that the ECO stage repairs to, plus
what the last reroute left.

6. Scan ports
=============

``make check-release`` on route-10's views failed on the 18 scan ports of
the north edge, the only difference from release 1.0 left.

.. code-block:: text

   mau.lef: PIN scan_in[0] has M5 21.12 150.96 21.144 151.2, not in release 1.0
   mau.lef: PIN scan_in[0] lacks M5 24 150.96 24.024 151.2 of release 1.0
   FAIL  compare_release: mau differs from release 1.0 in 51 places

Scan stitching put each scan port above the end of its chain, and the
chains of a new placement end elsewhere. The scan ports now keep the places
of release 1.0's pin order (commit 7994b43). On the placement of that
commit, ``make handoff-outline`` and ``make check-release`` give the line
below. The layout of that placement has not been routed.

.. code-block:: text

   PASS  compare_release: mau equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes

7. Late change on route-10
==========================

The late change was made on route-10 with ``make eco-final`` and the same
scripts as in release 1.0, from eco/rtl.patch rebased on the RTL of release
1.1 with the grant's logic unchanged (late-6). Its change report reads as
below.

.. code-block:: text

   Registers changed                              16
   Cells added                                    36
     of the changed cones                         16
     by timing repair                             20
   Spare cells used                               12
   Cells resized                                  10
   Cells moved                                     2
   Cells removed                                  16
   Router markers                                  0

The 16 removed cells are the dead load gates (``_767_`` of each bank), and
the two moved cells are the inverters of ``ctx_enable[7]`` and
``ctx_enable[2]``, which slew repair widened. signoff/mau_eco.toml lists them
as the exceptions of its [frozen] table. The extracted layout closes setup
at +22.0 ps at SS and hold at +6.3 ps at FF, against +35.0 ps and +7.1 ps
for late-5 of release 1.0. Because route-10 keeps neither the scan ports
nor the views of release 1.0, late-6 is not the late change of the release.

The whole sign-off run of ``mau_eco`` on late-6 (signoff-26, at commit
e9636ad) gave the verdict below. Frozen, equivalence, gate simulation of the
grant run with its MUL, SQR and SUB cases, and all ten goals passed
(``grant_zero_reads`` 228, 52.93 mW, drop 1.52%). ``rebuilt`` failed because
the views of late-6 were not built, and ``record`` on the power and wire
length of release 1.0.

.. code-block:: text

   SIGNOFF FAIL mau_eco (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

8. Route-11 to route-13
=======================

8.1 Changes
-----------

Three layouts followed place-4, each with one more change, all with 8
threads and the scan ports of release 1.0.

=========== ======= ==========================================================
Layout      Commit  Change
=========== ======= ==========================================================
route-11    dd9aefc SRAM taps aim 25 ps ahead of the target and count as late
                    within 15 ps of it; gates left late by the final set of
                    choices are chosen again; feed buffers stand up to 10 um
                    from their taps; the macro grid has its own M5 pairs
                    every 1.8 um (Static drop by layer group, section 8)
route-12    9a43167 The ECO stage puts buffers ahead of early groups of port
                    registers, on the extracted wires
route-13    ed7d84c The core's M5 pairs every 2.7 um in place of 5.4 um,
                    undone at c1ad034
=========== ======= ==========================================================

route-12 is the layout of release 1.1. Commit c1ad034 keeps the flow
files of commit 9a43167 unchanged.

8.2 SRAM lead and port registers
--------------------------------

The tree stage of route-11 put every SRAM clock pin at least 15.6 ps ahead
of its target at placement estimate but one, bank 12, 1.3 ps late at
139 um from its tap. The project's clock report on route-11's extracted
layout gives the SRAM lead below, and bank 12 leads by 48.9 ps. On
route-10, bank 4's registers came out 10.6 ps earlier once routed than the
tree stage estimated, while its pin arrived where estimated, which left
22.5 ps.

The same report failed route-11 on port register skew, 40.6 ps at the slow
corner against the plan's 30 ps. The tree stage had estimated 28.8 ps, and
the eight ``rsp_data`` registers of one clone of the return gate came
13.5 ps earlier once routed. No buffer had been placed in their branch.
The ECO stage now measures the port registers on the extracted wires and
puts BUFx2 buffers ahead of the clock pin of each early group's driver.
On route-11 it added two ahead of that clone and one ahead of each of four
others (route-12), with no hold buffer, and the ECO stage's own report gives
15.1 ps after extraction.

================================= ============ ============ ============
Figure, project clock report      route-10     route-11     route-12
================================= ============ ============ ============
clk insertion, SS / FF            299.1 /      295.8 /      295.7 /
                                  223.7 ps     218.4 ps     216.9 ps
Port register skew, SS / FF       18.5 /       40.6 /       15.1 /
                                  21.7 ps      35.3 ps      16.5 ps
SRAM lead, least / mean, SS       22.5 /       48.9 /       49.7 /
                                  51.8 ps      80.4 ps      80.2 ps
Hold buffers (at SRAM inputs)     3,388 (640)  3,156 (0)    3,156 (0)
Setup SS / hold FF, ECO stage     +27.3 /      +42.1 /      +46.4 /
                                  +6.7 ps      +9.7 ps      +10.0 ps
================================= ============ ============ ============

route-10's clock figures are the report's on a copy of its final database.
With every SRAM clocked at least 48.9 ps ahead, no SRAM input needs a hold
buffer.

8.3 Drop on route-12
--------------------

signoff-27 (``signoff run signoff/mau.toml --record`` on route-12) gave
SIGNOFF PASS with 29 checks, and its workload power is 52.96 mW at TT. The
project's drop-by-layer check on it then failed. The macros are no longer
the worst points from M7 down, but the worst VSS point, 1.02% from M7 down and
0.68% in M1 and M2 alone, lies at two BUFx16f tree buffers on adjacent rows
(``clkbuf_3_0_0_clk_trunk_16424`` and ``clkbuf_3_1_0_clk_trunk_16424`` at
x = 74.57 um, y = 29.97 and 30.24 um). They share the VSS rail at
y = 30.24 um in the channel between banks 2 and 3, which runs from 72.95 to
86.83 um with stacks at 78.00 and 83.40 um only, so the buffers draw their
83 uA through 3.4 um of rail from one side. The worst VDD point, 0.76%, is
beside them. On route-10 the same span held an SRAM feed buffer and gave
the worst drop of M1 and M2 then (0.45%).

The rails are 28 ohm/um, and the cause is the distance from the tree
buffers to their stacks. The core's M5 pairs were halved to 2.7 um, so each
rail has a stack every 2.7 um. The grid rebuilt on route-12 as in Static
drop by layer group, section 7.3, with signoff-27's power, gives the figures
below. The unchanged script gives route-12's to 0.01 mV.

=========================== ================ ================
Figure, estimate            route-12         route-12, M5
                                             every 2.7 um
=========================== ================ ================
VDD whole block             1.43%            1.31%
VDD M7 down, worst anywhere 0.76%            0.46%
VSS whole block             1.53%            1.23%
VSS M7 down, worst anywhere 1.02%            0.52%
=========================== ================ ================

8.4 Route-13
------------

route-13 is the layout with that grid. Its global route left setup at
-88.9 ps at SS before repair, against +17.0 ps on route-11, and took 9
extra rounds to clear its overflow. Detailed routing took 31 minutes
instead of 23. Setup came out at +24.9 ps, but the port registers spread
over 43.8 ps, the latest one of the return gate's own 16 registers at
286.5 ps. The ECO stage then put 31 buffers ahead of 17 groups, 11 of them
tree leaf buffers that drive other registers as well, and the extracted
layout missed hold by 6.6 ps at FF, with 33.5 ps of port skew.

.. code-block:: text

   routed     slow  setup WNS     24.9  hold WNS     33.4
   routed     fast  setup WNS    524.2  hold WNS      7.4
   Port register skew at the slow corner before: 43.8 ps (153 registers)
   eco        slow  setup WNS     34.8  hold WNS      6.2
   eco        fast  setup WNS    503.9  hold WNS     -6.6
   Port register skew at the slow corner after: 33.5 ps (153 registers)

The grid of route-12 is kept (commit c1ad034), and the drop from M7 down
stays listed in signoff/pending with route-12's figures. The ECO stage's
port step times the new clock nets without wires and buffers tree leaves
as well as clock gates; on route-12 it met its goal with six buffers at
clock gates alone, but route-13 shows that a late single register can
make it move many groups and break hold.

8.5 Sign-off of route-12 and late-7
-----------------------------------

signoff-27 is ``signoff run signoff/mau.toml --record`` on route-12 from the
working tree at commit 9a43167, after ``make handoff-views`` and
``make check-release``, which gave the line below.

.. code-block:: text

   PASS  compare_release: mau equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   SIGNOFF PASS mau: 29 passed; not applicable: frozen, antenna, levels, faults, record

late-7 is the late change on route-12 by ``make eco-final``, and signoff-28
is ``signoff run signoff/mau_eco.toml --record`` on it, with route-12's
final database as the frozen start, after the hand-off views and the
comparison with release 1.0. Its change report moved one widened inverter,
``u_regfile/_0996_``, which is the [frozen] table's exception in place of
late-6's two (commit c1ad034).

Its comparison with release 1.0 and its verdict were:

.. code-block:: text

   PASS  compare_release: mau_eco equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   SIGNOFF PASS mau_eco: 30 passed; not applicable: antenna, levels, faults, record

Frozen, equivalence, gate simulation (24 of 24, the grant run with its MUL,
SQR and SUB cases included) and all ten goals pass, with 228 of 228 foreign
or inactive reads as zeros and 36 cells added.

The figures of both are compared below with release 1.0's.

=================================== ================ ================ ================ ================
Figure                              ``mau`` 1.0      ``mau_eco`` 1.0  ``mau`` 1.1      ``mau_eco`` 1.1
                                    (signoff-18)     (signoff-19)     (signoff-27)     (signoff-28)
=================================== ================ ================ ================ ================
Setup, func, SS                     +35.9 ps         +35.0 ps         +46.4 ps         +42.3 ps
Hold, func and shift, FF            +7.3 ps          +7.1 ps          +10.0 ps         +9.9 ps
Workload power, TT                  97.69 mW         97.70 mW         52.96 mW         52.96 mW
Static drop, VDD / VSS              2.30% / 2.65%    2.30% / 2.63%    1.40% / 1.53%    1.40% / 1.53%
Placed cells                        53,258           53,282           52,493           52,513
=================================== ================ ================ ================ ================

The project checks were run one by one from the same working tree, not
by one ``make signoff``. On route-12: the clock report, the drop by layer,
scan shift simulation, reset propagation, the bank clock gate check, the
macro read window (11 of 11 runs), the SLVT share (1.36%) and the
utilization check (51.8%). On late-7: scan shift simulation, reset
propagation on the patched RTL, the SLVT share (1.36%), the clock report
(port register skew 18.5 ps at SS and 20.3 ps at FF, SRAM lead 48.1 ps at
least) and the drop by layer. All pass but the drop by layer, which gives
route-12's figures on both (section 8.3). The power at SS and FF was taken
on a copy of route-12's final database (pw-12-ss 50.30 mW, pw-12-ff
59.58 mW), and the clock latency at TT by the clock report with the
typical libraries loaded (Backing-MAU integration notes, section 2.2).

The pdn and placement stages (at commit c1ad034) and the tree, routing,
ECO and final stages (at commit f99223d) were run again in the working
build folder from the synthesized netlist. The tree database equals
route-11's, and the final database and DEF equal route-12's, byte for
byte. The SPEF differs in its date line alone. The GDS differs in 852
bytes, which were not examined.

The release run, one ``make signoff`` from a clean checkout, is recorded in
section 9.2.

9. Release of 1.1
=================

9.1 Release bars
----------------

signoff-29 is ``signoff run signoff/mau.toml --release`` on route-12 from
the working tree at commit d122093, and signoff-30 the same for
``signoff/mau_eco.toml`` on late-7, with route-12 as the frozen start, at
commit 027a867. The locked copy lies beside the working tree, so both
compared it. Both passed every check, ``record`` included, which compares
their figures with signoff.csv.

.. code-block:: text

   SIGNOFF PASS mau: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 31 passed; not applicable: antenna, levels, faults

signoff/pending still holds the project's own row ``ir_layers``, the drop
from M7 down, and neither run counted it as an open item.

9.2 Release run
---------------

release-4 is the release run of release 1.1. It is one ``make signoff`` from
a fresh clone of commit d122093, placed beside the locked copy so that the
lock check compares it, with ``build/`` on a new, empty folder and 8
threads. It rebuilt ``mau`` to GDS (route-14), built its hand-off views,
compared them with release 1.0, and ran its whole sign-off run (signoff-31)
and the project checks. It then made the late change on route-14's final
database (late-8), built the views of ``mau_eco`` and ran its sign-off run
(signoff-32) and the same project checks. The command took 2 h 29 min and
ended with exit code 2, because the drop by layer failed in both
configurations, as listed in signoff/pending. Every other check passed.

.. code-block:: text

   PASS  compare_release: mau equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   SIGNOFF PASS mau: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (168 s)
   PASS  reset_xprop: no unknown output after the resets (1 s)
   PASS  bank_gate: read register equals the ungated reference (2 s)
   PASS  macro_window: 11 of 11 runs pass with read data valid for one cycle (488 s)
   PASS  slvt_share: SLVT is 1.36% of 52493 standard cells, limit 32%
   PASS  check_utilization: 4 passed, 0 failed
   PASS  clock_report: clk insertion at slow is 295.7 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 15.1 ps (target 30)
   PASS  clock_report: SRAM lead at 24 clock pins at slow is 49.7 ps at least, 80.2 ps on average (target 30)
   FAIL  ir_layers: VDD M7 to the rails, worst anywhere (place4025) 0.76% (bound 0.7%)
   FAIL  ir_layers: VSS M7 to the rails, worst anywhere (FILLER_104_1325) 1.02% (bound 0.7%)
   PASS  compare_release: mau_eco equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   SIGNOFF PASS mau_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (104 s)
   PASS  reset_xprop: no unknown output after the resets (1 s)
   PASS  slvt_share: SLVT is 1.36% of 52513 standard cells, limit 32%
   PASS  clock_report: clk skew at 153 port registers at slow is 18.5 ps (target 30)
   PASS  clock_report: SRAM lead at 24 clock pins at slow is 48.1 ps at least, 80.3 ps on average (target 30)
   FAIL  ir_layers: VDD M7 to the rails, worst anywhere (place4025) 0.76% (bound 0.7%)
   FAIL  ir_layers: VSS M7 to the rails, worst anywhere (FILLER_104_1323) 1.02% (bound 0.7%)

route-14's final database and DEF equal route-12's byte for byte, and
late-8's equal late-7's. The SPEF files differ in their date lines alone.
The GDS files differ in 852 bytes, all of them in the time stamps of the
library and structure headers, and klayout's layout comparison finds the
143 cells of each equal. The figures of signoff-31 and signoff-32 therefore
equal those of signoff-27 and signoff-28, and their ``record`` and
``rebuilt`` checks passed against the committed signoff.csv and views.

The stage times of release-4 at 8 threads are listed below. The two
``signoff run --release`` runs of section 9.1 ran beside its placement,
routing and ECO stage at 4 threads.

=========================== ========== =========== ===========
Stage                       ``mau``    ``mau_eco`` Peak memory
=========================== ========== =========== ===========
Synthesis                   1.5 min    1.6 min     0.4 GB
Floorplan and grid          0.8 min    --          1.2 GB
Placement                   4.1 min    --          1.1 GB
Clock trees                 3.0 min    --          1.2 GB
Routing                     24.8 min   --          22.6 GB
ECO stage or late change    27.5 min   25.8 min    23.1 GB
Finish and timing reports   3.5 min    2.6 min     1.9 GB
Sign-off run, longest check 10.7 min   9.4 min     --
=========================== ========== =========== ===========

signoff-33 and signoff-34 are ``signoff run --release`` on route-14 and
late-8 in the clone of release-4, run side by side at 6 threads each after
it ended. Both passed every check, the lock, ``rebuilt`` and ``record``
included.

.. code-block:: text

   SIGNOFF PASS mau: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 31 passed; not applicable: antenna, levels, faults
