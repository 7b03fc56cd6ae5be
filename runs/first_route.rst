.. ==========================================================================
.. first_route.rst
.. First clock tree, routing and extraction of mau
.. ==========================================================================

===================
First routed layout
===================

1. Run
======

The clock tree, routing and finish stages ran once, in that order, on the
placed database of commit e3e96d4 (S = 2, spare clusters, 20 macros), with
the stage scripts of this commit and the committed flow SDC. Each stage ran
in its own openroad session on 8 threads. Timing is given at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C) with the
uncertainties and derates of Backing-MAU implementation, section 5. The
SRAMs have a typical view only, so every figure at their pins is an
estimate.

The stage settings are listed below.

============================ ==================================================
Item                         Setting
============================ ==================================================
Corners                      Slow: SS LVT and SLVT. Fast: FF LVT and SLVT.
                             SRAM typical views in both
Clock wire model             M5 (``set_wire_rc -clock -layer M5``)
Trunk                        2 x BUFx24 from the clk pin to the centre of the
                             array's registers, double width and spacing
Tree                         BUFx16f root and branches, sink clustering
SRAM clock pins              Off the net while the tree is built, then on an
                             ungated net chosen by arrival
Repair after the tree        Setup margin 20 ps, hold margin 10 ps, buffer
                             cap 30%
Global route                 M2 to M7, clocks M4 to M7, 25% reserve
Repair on global routes      Setup margin 10 ps, hold margin 5 ps
Detailed route               Seed 7, 8 threads
Fill                         FILLER and FILLERxp5, LVT and SLVT
Extraction                   OpenRCX with the platform rules, one SPEF read
                             for each corner
============================ ==================================================

2. Clock tree
=============

The trunk runs about 90 um north from the clk pin at x = 131.6 um to the
centre of the array's registers at (126.4, 91.0) um. The tree builder
balances the 54 clock gates against the ungated register tree by delay
buffers, and the SRAM clock pins join the ungated nets afterwards. The
pclk tree and its 84 sinks lie between x = 178.9 and 183.7 um, inside the
control zone, which starts at 168.4 um.

The measured latencies on the extracted layout are given below, from the
project's clock report in the functional mode.

============================== ============ ============ =========
Figure                         Slow         Fast         Target
============================== ============ ============ =========
clk mean latency               413.2 ps     262.0 ps
clk insertion (latest sink)    499.5 ps     337.6 ps     300 ps
clk skew, 153 port registers   38.7 ps      30.0 ps      30 ps
clk skew, all sinks            141.3 ps     109.2 ps
pclk mean latency              80.4 ps      49.6 ps
pclk skew                      5.3 ps       5.1 ps
============================== ============ ============ =========

After the tree, on the placement estimate, the port-register skew was
25.7 ps (slow) and 15.1 ps (fast). Routing added 13 to 15 ps, and the clock
report fails both the insertion and the slow-corner skew target.

The tree variants below were built on a copy of an earlier placement and
timed on the placement estimate before repair, at the slow corner, over
the registers and SRAM pins. The trunk costs 60 to 90 ps of insertion
against a tree fed straight from the pin, and buys the port-register skew.

========================================= ======== ======== ==========
Variant                                   Mean     Latest   Port skew
========================================= ======== ======== ==========
No trunk, BUFx12 tree                     352 ps   390 ps   44 ps
No trunk, BUFx16f tree                    325 ps   362 ps   36 ps
3 x BUFx16f trunk, BUFx12 tree            447 ps   500 ps   38 ps
2 x BUFx16f trunk, BUFx12 tree            432 ps   485 ps   38 ps
2 x BUFx24 trunk, BUFx16f tree (kept)     411 ps   453 ps   25 ps
1 x BUFx24 at the array, BUFx16f tree     426 ps   468 ps   25 ps
2 x BUFx24 to the centre of all sinks     406 ps   449 ps   23 ps
Kept, with ``-no_insertion_delay``        341 ps   513 ps   128 ps
========================================= ======== ======== ==========

3. Problems and fixes
=====================

3.1 Tree skipped below the trunk
--------------------------------

The first trunk used BUFx12, the tree's own buffer, and the tree builder
left the net below it alone::

   [WARNING CTS-0105] Net "clk_trunk_25404" already has clock buffer clk_trunk_25405. Skipping...

One BUFx12 then drove 2,273 flops, and hold after the tree read -620 ps.
The builder skips any net that one of its listed buffers drives, so the
trunk now uses BUFx24, which is not in the tree's list.

3.2 SRAM clocks on gated leaves
-------------------------------

The SRAM clock pins were first hung on the leaf nearest each pin. In 12 of
20 macros that leaf was behind a clock gate, for example bank 11 on the
data gate of its own bank and working bank A on the array's entry gate,
which would stop the SRAM while the gate is closed, although the timing
looked better for it. Only nets that the clk pin reaches through buffers
alone are now taken, and among those within 60 um the one whose arrival,
plus 1 ps/um of wire to the 25 fF pins, is nearest the mean arrival at the
registers on the macro's data pins.

3.3 Delay ahead of the register tree
------------------------------------

To match its estimate of the gated branches, the tree builder put nine delay
buffers (about 165 ps) ahead of the ungated register tree, which left the
ungated flops 36.5 ps after the gated ones on average and 60 to 80 ps after
the array's. Buffers are now taken off the head of that chain until the means
agree::

   cts: ungated flops 36.5 ps after gated ones, 2 of 9 delay buffers removed, now -2.8 ps

The insertion stays over the 300 ps target, because the deepest gated
branches set it. Each digit stage has one gate for 725 to 788 flops, and
its subtree alone takes three to four levels.

3.4 Hold from the test controls
-------------------------------

The flow SDC gives ``test_mode`` and ``scan_en`` an input delay from the
ideal clock edge, where every other port counts from the mean arrival.
Once the tree is built, that reads as 359 ps of hold at every SE pin. The
repair after the tree put a chain of about 30 hold buffers on ``scan_en``
and stopped with hold still failing at the scan inputs and the working
banks::

   [INFO RSZ-0046] Found 9995 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With both ports referred to the mean arrival, in a copy of the SDC that is
not committed, the same stage closed hold. The comparison is given below,
after the tree's repair and legalization. The repair on global routes
later closed hold with the committed SDC as well, so the change is left to
the constraints.

=============================== ==================== ====================
Figure                          Committed flow SDC   Mean arrival on both
=============================== ==================== ====================
Hold endpoints after the tree   9,995                3,423
Hold WNS after the tree, slow   -358.8 ps            -165.5 ps
Hold WNS after repair, slow     -91.9 ps             +4.0 ps
Hold WNS after repair, fast     -102.5 ps            -9.0 ps
Hold TNS after repair, fast     -16,123 ps           -27 ps
=============================== ==================== ====================

3.5 Skew after global routing
-----------------------------

Branches of the register tree that cross the working-bank column detour
around the macros, by about 60 um in the worst guide seen, so the ungated
flops came later once the wires were routed. On the earlier placement,
fast-corner hold went from +10 ps after the tree to -105 ps at global
route. The route stage now repairs setup and hold on the global routes and
reroutes only the changed nets. That repair took 30 minutes of the stage.

3.6 Tool messages
-----------------

``detailed_route`` no longer takes ``-bottom_routing_layer``
(DRT-0509), so the layers come from ``set_routing_layers``. The filler step
stopped with ``[ERROR DPL-0050] No fillers found for SLVTN`` until SLVT
fillers were listed, since each flavour has its own implant.

4. Figures
==========

Setup and hold after each step are given below. The steps up to global
route use the flow SDC and estimated wires, and the last two rows use the
mode SDCs and the extracted SPEF.

========================= ========== ========== ========== ========== ==========
Step                      Setup WNS  Setup TNS  Hold WNS   Hold TNS   Hold WNS
                          slow       slow       slow       slow       fast
========================= ========== ========== ========== ========== ==========
Tree built                +20.1 ps   0          -358.8 ps  -771 ns    -238.0 ps
Tree repaired, legalized  -0.1 ps    -0.1 ps    -91.9 ps   -273 ps    -102.5 ps
Global route              -100.1 ps  -1,121 ps  -60.2 ps   -2,574 ps  -79.5 ps
Repaired on global routes +10.7 ps   0          +5.7 ps    0          +3.5 ps
Extracted, func           +17.8 ps   0          +5.1 ps    0          -9.6 ps
Extracted, shift          +6,082 ps  0          -65.1 ps   -104 ps    -43.2 ps
========================= ========== ========== ========== ========== ==========

Hold TNS at the fast corner after extraction is -88.5 ps in the functional
mode and -76.6 ps in the shift mode. Setup at the fast corner is met by
over 470 ps after every step.

The routing and size figures of the final database are given below.

============================================ ==============================
Figure                                       Value
============================================ ==============================
Global route overflow                        0 (usage 20.8%, M2 34.3%,
                                             M3 32.6%)
Global route wire length                     491 mm
Detailed route violations                    0 (11,689 after the first pass)
Detailed route wire length                   409 mm, 574,431 vias
Antenna violations                           0 (the kit states no rules)
Standard cells without taps and fill         64,169 (492 SLVT, 0.8%)
Standard-cell area                           8,032 um2
Utilization, cells, taps and macros          56%
Clock tree buffers                           644 BUFx16f, 42 BUFx16f delay
                                             buffers, 2 BUFx24 in the trunk
Hold buffers                                 14,706
Hold buffers at SRAM inputs                  9,913 for 1,768 inputs, up to
                                             15 ahead of one input
Hold buffers at one pair of operand banks    820 to 1,700
============================================ ==============================

The hold buffers at the SRAM inputs exceed the estimate of about 7,400
(Backing-MAU implementation, section 6.2), and each pair of operand banks
exceeds the 730 that its channel was sized for. The channel density after
routing was not measured.

The run time and peak memory of each stage are given below.

================================= ============ ============
Stage                             Time         Memory
================================= ============ ============
Clock tree and repair             148 s        1.4 GB
Global route, repair, detailed    3,309 s      23.2 GB
Fill, views, GDS, extraction      66 s         1.5 GB
Timing, func                      67 s         1.8 GB
Timing, shift                     69 s         1.7 GB
================================= ============ ============

5. Open problems
================

The clock report fails on insertion (499.5 ps against 300 ps) and on
port-register skew at the slow corner (38.7 ps against 30 ps). The digit
stages' single clock gates set the depth of the gated branches, and the
trunk adds two stages. Splitting those gates, or building the gated
branches from their own taps, comes first.

Hold is short by 9.6 ps at the fast corner in the functional mode, at 29
endpoints behind the digit stages, in the array's sequencer, the load
engine and the banks. The repair on global routes kept a 5 ps margin,
which extraction took back.

In the shift mode the first stages of both reset synchronizers miss hold
by up to 65.1 ps from ``rst_n`` and ``presetn``. The flow SDC removes hold
from those ports, so the flow never repairs them, while the shift SDC times
them as synchronous inputs.

The SRAM clocks spread from 358 to 500 ps at the slow corner. Working
bank T found no ungated net within 60 um near the array's arrival, and its
pins load a net that feeds the array's clock gates, which delays those
branches too. Working bank B shares its leaf with three flops, whose clock
pins then see 92 ps of slew at the typical corner against the kit's 60 ps.

6. Sign-off timing
==================

The sign-off command was run for its timing group alone, on its own
extraction. Its slack agrees with the stage reports to the picosecond in
the functional mode and reads 7 to 11 ps worse in the shift mode. Its rule
on port registers near the mean arrival passed at every corner. The items
that failed are listed below.

================ ============================================================
Check            Result
================ ============================================================
slack            Hold, func, fast: -9.6 ps, 29 endpoints. Hold, shift: -72.3
                 ps (slow), -54.3 ps (fast), from ``rst_n`` and ``presetn``
clocks           Clock-pin slew 92.2 ps at typical (60 ps), one flop on the
                 leaf of working bank B
electrical       Slew 333 ps (320 ps) at 3 pins and 23.6 fF (23.0 fF) at one
                 output, all in the load engine. No buffer at 8 ports, among
                 them ``rst_n``, ``presetn``, ``psel`` and two ``scan_out``
================ ============================================================

7. Supply pins of the spare cells
=================================

The sign-off grid check then failed on the spare clusters::

   fail pins: 260 supply pins are on no net of their kind (global_connect
   ties cells that were added late): spare_channel_0_0/VDD, ...

The spares are created after the grid and are do-not-touch, which
global_connect passes over. The finish stage now ties their supply pins
directly in the database (260 pins), after which grid passed 7 of 7, power
4 of 4, and the static drop was measured with sign-off fed at both ends of
every M9 strap:

================ =========================================================
Net              Result
================ =========================================================
VSS              Within 3%
VDD              3.38% (23.7 mV), worst at a clock delay buffer at (63.07,
                 87.75) um, on the north edge of the keep-out
================ =========================================================

The workload draws 97.9 mW, twice the 47 mW for which the strap pitch was
derived, and the cells at the keep-out's edges are fed from its sides only,
because M1 to M7 are cut around it.

8. Not run
==========

No KLayout DRC, LVS or routing check of the sign-off command was run on this
layout. They ran later in signoff-1 (First whole sign-off run). The drop was
not broken down by layer here. That breakdown was made later on the same
layout (Static drop by layer group, section 2). The GDS was streamed with the
platform's layer map and holds 621,304 via instances. The two SRAM masters
(fakeram7_128x64 and fakeregfile_128x64) have no layout and stay empty cells
in it.
