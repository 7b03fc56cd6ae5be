.. ==========================================================================
.. second_route.rst
.. Second layout of mau, from synthesis to GDS
.. ==========================================================================

====================
Second routed layout
====================

1. Run
======

Route-2 rebuilt the layout from synthesis to GDS with the fixes that the first
whole sign-off run called for (First whole sign-off run, section 3). The RTL
and the synthesized netlist are unchanged, and so are the floorplan, scan
stitching and spare clusters. Every stage ran on 8 threads. The whole sign-off
run signoff-2 then judged the result in both modes. Timing is at the slow
corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C) with the
uncertainties and derates of Backing-MAU implementation, section 5. Every
figure at an SRAM pin is an estimate, since the SRAMs have a typical view
only.

2. Changes
==========

The changes below went into one run, each with the report line that called
for it.

====================================== =======================================================================
Change                                 Report line of signoff-1
====================================== =======================================================================
Flow SDC keeps hold on ``rst_n`` and   ``hold/shift/SS: -0.072307 ns, rst_n to u_reset_sync/stage1$_DFF_P_/D``
``presetn`` against the mean arrival
``test_mode`` and ``scan_en`` refer    359 ps of hold read at every SE pin after the tree
to the mean arrival
Delay cells HB1xp67 to HB4xp67 free    14,706 hold buffers, 9,913 at the SRAM inputs
for hold repair
Hold margin 15 ps after the tree and   ``hold/func/FF: -0.009561 ns ... 29 of 13991 endpoints miss``
on global routes (was 10 and 5)
Slew and capacitance margin of 10%     ``u_load_store/_2711_/Y 23.62 fF (at most 23.04)``
on global routes
A buffer at every port after scan      ``8 ports meet logic with no buffer or pad between``
stitching
Each SRAM clock pin on a buffer of     ``slew/func/TT: 92.226 ps (at most 60), u_array/t_ren$_SDFF_PP0_/CLK``
its own, 30 ps ahead of its registers
M8 and M9 straps 2.0 um every 6.0 um   ``drop/VDD: 3.3821 % (at most 3)``, with 2.14% in M8 and M9
(were 1.6 um every 7.2 um)             (Static drop by layer group, section 2)
====================================== =======================================================================

3. Stages
=========

The stages gave the figures below. Hold before the tree is ideal and shown
for completeness only.

=================== ========== ========== =========== =========== ======================
Stage               Setup SS   Hold SS    Hold FF     Time        Note
=================== ========== ========== =========== =========== ======================
Placement           +49.6 ps   +16.6 ps   --          5.5 min     253 port buffers
Tree, before repair +1.7 ps    -70.1 ps   -49.0 ps    2.3 min     4,063 hold endpoints
Tree, legalized     +18.5 ps   +19.2 ps   +8.9 ps                 557 hold cells
Global route        -25.9 ps   -10.1 ps   -13.7 ps    40 min
Repaired            +10.1 ps   +21.3 ps   +14.9 ps                276 hold cells
Routed, extracted   +33.5 ps   +18.3 ps   +7.0 ps     1.3 min     0 router violations
=================== ========== ========== =========== =========== ======================

The outline is that of route-1, with a die of 187.06 x 151.20 um (28,283 um2)
and a core of 182.74 x 146.88 um (26,840 um2, aspect 1.24), from a starting
utilization of 51.7% of synthesized cells and macros. The routed layout has
54,162 cells against route-1's 64,169, and 4,430 hold buffers against 14,706.
At the SRAM inputs there are 1,617 against 9,913, with at most three ahead of
one input. Global routing used 32.6% of M2 and 30.5% of M3 with no overflow,
and detailed routing ended with no violation. Wire length fell from 409 mm to
370 mm.

The cell density by zone, over the area that macros and the keep-out leave
free and without fillers, is given below (report 6_final_density.rpt). Each
pair channel stays under 60% (Backing-MAU implementation, section 8).

======================== ========== ==========
Zone                     Placed     Routed
======================== ========== ==========
Core                     35.4%      39.2%
Operand banks            31.4%      35.9%
Array                    42.2%      45.5%
Control                  35.4%      38.3%
Pair channels            28.4% to   35.6% to
                         42.5%      54.4%
======================== ========== ==========

4. Clock trees
==============

The project's clock report on the extracted layout gives the figures below.
The SRAMs now arrive 22 ps ahead of the flops on average at the slow corner
(381.3 against 403.5 ps), short of the 30 ps aimed at, because the tree
offers a limited choice of tap nets within 60 um.

============================== ============ ============ =========
Figure                         Slow         Fast         Target
============================== ============ ============ =========
clk mean latency, flops        403.5 ps     254.8 ps
clk mean latency, SRAMs        381.3 ps     241.6 ps
clk insertion (latest sink)    460.2 ps     293.8 ps     300 ps
clk skew, 153 port registers   15.9 ps      14.4 ps      30 ps
pclk skew                      5.2 ps       5.1 ps
============================== ============ ============ =========

Port-register skew now meets the plan at both corners (38.7 ps at the slow
corner in route-1). Insertion at the slow corner still misses 300 ps by
160 ps. The trunk of two BUFx24 takes about 80 ps and each digit stage
gates its 750 flops with one clock gate, below which the tree builder adds
three levels.

5. Sign-off
===========

The whole sign-off run signoff-2 (``signoff run signoff/mau.toml -D
flow=build/flow2 --record``) took 24.5 minutes and ended as below.

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 24 passed; failed: ir, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss of route-1 was gone, so the failures of ir, slack and clocks are
the pending rows under which nothing failed any more. The one real miss is
electrical. Five load pins of the net ``result_data[27]`` in the second digit
stage see 337 to 345 ps of slew against 320 ps at the slow corner, and the
net is driven by an INVx1. The figures are given below against signoff-1.

============================== ================= =================
Figure                         signoff-1         signoff-2
============================== ================= =================
Setup, func SS                 +17.8 ps          +33.5 ps
Hold, func SS / TT / FF        +5.1 / +0.2 /     +18.3 / +17.4 /
                               -9.6 ps           +7.0 ps
Hold, shift SS / FF            -72.3 / -54.3 ps  +18.3 / +7.0 ps
Clock-pin slew, TT             92.2 ps           38.7 ps
Port-register skew, SS         21.8 ps           12.0 ps
Slew misses, SS                3 pins            5 pins
Capacitance misses             1 pin             0
Ports without a buffer         8                 0
Static drop VDD / VSS          3.38% / 2.89%     2.61% / 2.20%
Power on the workload          97.9 mW           97.1 mW
Cells                          64,169            54,162
============================== ================= =================

The drop by layer group of route-2 is given in Static drop by layer group,
section 5. The slew miss is repaired by the ECO stage (Slew repair on
route-2).
