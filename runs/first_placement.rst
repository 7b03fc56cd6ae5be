.. ==========================================================================
.. first_placement.rst
.. First placements of the full design on its floorplan
.. ==========================================================================

=====================
First placement runs
=====================

1. Runs
=======

Both runs placed the full design (S = 2, 20 macros) on the planned floorplan
(Backing-MAU implementation, section 6) at 800 MHz, with scan flops swapped
and nine chains stitched. Timing is at the SS corner with ideal clocks, 5%
derates on cells and nets, 10% on the SRAMs and the uncertainties of
Backing-MAU implementation, section 5.

2. SLVT in synthesis
====================

With both flavours offered to synthesis (``ASAP7_USE_VT = LVT SLVT``), ABC
mapped 36.7% of the cells to SLVT, and 31.7% remained after placement, at the
32% cap with no room for repair. The digit stage alone had closed at SS with
550 ps of slack in LVT only, so the SLVT cells bought nothing.

Synthesis now maps to LVT alone (the SLVT cells are in the don't-use list of
synthesis only), and placement repair takes SLVT cells where a path needs
them. The run after the change met setup with 26 SLVT cells.

3. Region fences
================

Fences holding each unit in its zone were tried. Overlapping regions stopped
detailed placement with DPL-0017, and disjoint ones with DPL-0036, because tie
and repair cells belong to no group. The fences were dropped. The macros and
pins hold the zones, and the placer put the digit stages in the array zone and
the core port along the south edge. The array's quotient and sequencer logic
landed west of the keep-out, between 0.08 W and 0.18 W.

4. Functional-mode budget on scan_in
====================================

The first early sign-off failed sdc, because no budget covered ``scan_in`` in
the functional mode. The functional SDC now bounds ``scan_in`` like the
resets, by a maximum delay with no hold check.

5. Figures
==========

The figures of the second run are given below (netlist of the committed RTL,
flow settings of this commit).

============================================ ====================================
Figure                                       Value
============================================ ====================================
Synthesized cells (buffers and ties aside)   45,185
Placed cells, without taps and endcaps       48,155
Taps and endcaps                             5,279
Core, die (um)                               182.74 x 146.88, 187.06 x 151.20
Placed utilization                           51.1%
Setup WNS, clk, SS                           +49.6 ps
Setup WNS, pclk, SS                          +4.37 ns
Crossings and asynchronous inputs            +647 ps
TNS                                          0
Hold WNS (before the tree)                   -7.5 ps
SLVT share                                   26 of 48,155 cells (0.05%)
Trial global route, adjustment 0.25          No overflow, 448 mm
Trial global route, adjustment 0.5           36 overflowing cells
Stage times                                  synth 108 s, floorplan 7 s, pdn 50 s,
                                             place 323 s
============================================ ====================================

The 36 overflowing cells at the higher adjustment all sit at the working
banks' east pin face, where the A, B and N write data and the B read data
cross on M4 and M6. That face is the routing hotspot of the block. The 256
tie-high cells on the write-mask pins add to it.

The density over the free area is 35%, 42% in the array zone and 10% in the
working-bank column. The eight pair channels are at 28% to 42%, below the 60%
that the late change and the hold buffers need.

6. Spare cells
==============

A later placement added the spare clusters of the late change after global
placement: 13 cells (12 gates and a tie) in each of the eight pair channels,
beside the load engine and in the control zone, 130 cells in all, with their
inputs tied low and marked do-not-touch. The timing and density figures
above did not move (densest channel 42.5%).

7. Not run
==========

No clock tree, hold repair, routing or static IR analysis was run in these
placements. The IR budget rests on the strap formula of the grid script.
