.. ==========================================================================
.. ir_layers.rst
.. Static drop of route-1 by layer group
.. ==========================================================================

==========================
Static drop by layer group
==========================

1. Method
=========

The grid of mau has M1 and M2 rails, M5 and M6 straps every 5.4 um, M7
straps every 10.8 um, and M8 and M9 straps 1.6 um wide every 7.2 um with the
supply pins on M9. M1 to M7 are cut around the 24 x 24 um keep-out, and M8
and M9 pass over it. The plan shares the 3% limit on static drop as 2.0% in
M8 and M9, 0.7% from M7 down to the rails and 0.3% of margin (Backing-MAU
implementation, section 6.3). For route-1, the first routed layout, with the
spare cells' supply pins tied, the sign-off IR analysis reports 3.38% on VDD
(23.7 mV of 0.7 V) and 2.89% on VSS (20.2 mV).

``scripts/ir_layers.tcl`` solves each rail with PSM on the final database of
route-1, as copied by the whole sign-off run signoff-1 (First whole sign-off
run). Each rail is fed at both ends of every M9 strap, at the points of the
``[power]`` sources of the sign-off configuration, each a 1.6 um square on M9
given to the solver as a source file. The script stops if a feed point is not
on the rail's top layer or on none of its M9 wires. Each instance gets the
power of the workload at the sign-off corner from the power report of the same
sign-off run, and the drop of each rail is read from its report. That report
totals 75.5 mW and holds the SRAMs' pin power alone, so the array power of the
sign-off limits is added to each macro (1.0 mW per operand bank, 1.6 mW per
working bank, 22.4 mW in all), as the sign-off IR analysis does. The solved
total is 97.9 mW.

The sheet and cut resistances below are those of the sign-off IR analysis.
They are set on all layers, because the platform LEF gives M8 and M9 0.336
and 0.356 ohm/sq.

=============== ======================= =============== ==================
Layer           Ohm/sq                  Cut layer       Ohm per cut
=============== ======================= =============== ==================
M1              1.268                   V1 to V3        17.2
M2              0.832                   V4, V5          11.8
M3              0.654                   V6, V7          8.2
M4              0.487                   V8, V9          6.3
M5              0.463
M6              0.38
M7 to M9        0.401
=============== ======================= =============== ==================

The groups are made ideal one after another from the top, at 1e-6 ohm
because the solver refuses zero. The share of a group is the drop before it
is made ideal less the drop after, taken at the worst instance of the case
with every layer real. A group's share is therefore measured with the layers
above it ideal, and a different order would split the total differently.

With every layer real, the script gives 23.68 mV on VDD and 20.21 mV on VSS,
the sign-off figures to the last digit, and the same worst VDD instance::

   ir_layers: VDD case a 23.68 mV, sign-off IR analysis 23.7 mV
   ir_layers: VSS case a 20.21 mV, sign-off IR analysis 20.2 mV

2. Breakdown
============

The worst drop of each case is given below. Each case keeps the layers of
the one above it ideal.

====== ============================== ============ ============
Case   Made ideal                     VDD worst    VSS worst
====== ============================== ============ ============
a      Nothing                        23.68 mV     20.21 mV
b      M8, M9, V8                     8.67 mV      8.33 mV
c      M7, V6, V7 as well             8.57 mV      8.08 mV
d      M5, M6, V5 as well             8.27 mV      7.23 mV
e      M3, M4, V2 to V4 as well       7.70 mV      6.49 mV
====== ============================== ============ ============

The worst VDD instance is ``delaybuf_25_clk`` at (63.07, 87.75) um, a clock
delay buffer in the first row north of the keep-out. The worst VSS instance
is the working bank ``u_working_b/u_macro`` at (113.64, 94.32) um. The shares
at those two instances are set against the plan below.

======================== ================= ================= ==========
Group                    VDD               VSS               Plan
======================== ================= ================= ==========
M8, M9, V8               15.00 mV, 2.14%   14.63 mV, 2.09%   2.0%
M7, V6, V7               0.11 mV, 0.02%    0.80 mV, 0.11%
M5, M6, V5               0.34 mV, 0.05%    2.89 mV, 0.41%
M3, M4, V2 to V4         0.59 mV, 0.08%    1.89 mV, 0.27%
Rails M1, M2 and V1      7.64 mV, 1.09%    0, no rail
M7 down to the rails     8.67 mV, 1.24%    5.58 mV, 0.80%    0.7%
Total                    23.68 mV, 3.38%   20.21 mV, 2.89%   2.7%, 0.3%
                                                             margin
======================== ================= ================= ==========

M8 and M9 take close to their 2.0%, although the workload draws 97.9 mW
against the 47 mW of the grid's derivation. The strap formula of the grid
script gives 25 mV for M9 alone at this power, and M8 carries part of the
current. The excess on VDD lies below M8, and almost all of it in the rails.
The VDD rail under the worst instance has no stack from M2 to M5 over the
keep-out's width, because the M5 straps north of the keep-out start at
y = 88.27 um, one rail above it. That rail is fed from the stacks at
x = 45.8 and 78.2 um, 17 and 15 um from the buffer. Away from the keep-out the
rails are still the largest group below M8. On VSS, with M8 and M9 ideal, the
worst moves to the clock buffer ``clkbuf_4_0__f_clk_trunk_16110_regs`` at
(41.42, 50.76) um, where the rails alone take 6.49 mV (0.93%).

The working bank draws its VSS current through its M4 pins, V4 and the M5
and M6 straps, so no rail share appears there and the M5 and M6 straps take
0.41%.

3. Grid changes
===============

Two changes were modelled once, each on a copy of route-1's database held
in memory, by an earlier form of the script with the edits below. That form
is not kept, since its figures served only to choose the grid of the next
layout.

Wider straps
   Each M8 and M9 strap grows from 1.6 to 2.4 um on the side away from its
   partner of the other rail, at the same 7.2 um pitch. The gap inside a
   pair stays 0.8 um, the gap between pairs drops from 3.2 to 1.6 um, and no
   via moves. A second case models the larger V7 and V8 arrays of such
   straps by scaling the resistance per cut by 0.677 (V7) and 0.444 (V8).

Denser M7
   A copy of each M7 strap is placed 5.4 um east of it, with the V6 and V7
   vias that land on M6 and M8 of its own rail, so M7 runs every 5.4 um.
   Copies stop at the keep-out. In all, 39 straps and 1,530 vias are added.

The results are given below, against route-1 as routed.

=============================== ================= ================= ==============
Grid                            VDD worst         VSS worst         M8, M9, V8 on
                                                                    VDD
=============================== ================= ================= ==============
Route-1                         23.68 mV, 3.38%   20.21 mV, 2.89%   15.00 mV
M8, M9 2.4 um, vias as placed   19.28 mV, 2.75%   16.99 mV, 2.43%   10.61 mV
M8, M9 2.4 um, larger arrays    18.92 mV, 2.70%   16.71 mV, 2.39%   10.25 mV
M7 every 5.4 um                 21.88 mV, 3.13%   17.67 mV, 2.52%   13.31 mV
=============================== ================= ================= ==============

The wider straps bring both rails under 3% and leave 0.25 to 0.30% of
margin on VDD. The worst VDD instance stays ``delaybuf_25_clk``, and the
8.7 mV below M8 is untouched. The denser M7 alone leaves VDD at 3.13%.

The technology LEF asks 1.0 um of spacing between M8 or M9 wires over 1 um
wide, and M8 may be 2.0 um wide at most, so the 2.4 um straps at 0.8 um of
spacing are not legal, and neither are route-1's 1.6 um straps at 0.8 um.
Route-2 therefore takes 2.0 um straps every 6.0 um with 1.0 um of spacing,
which gives the straps the same third of each layer as 2.4 um every 7.2 um.
The rail feed north of the keep-out is the next largest term and is left as
it is.

4. Runs
=======

The breakdown is one openroad session on 4 threads, run by ``make signoff``
after the sign-off run, or alone on any sign-off run's folder::

   make ir-layers IR_DB=build/signoff/whole-0/layout/final.odb IR_SIGNOFF=build/signoff/whole-0

It took 5 min 30 s and 2.1 GB. Most of the time goes into building the
resistance network of each rail, about 50 s, and each further case takes
about 15 s.

The script stops with a nonzero exit if an input is missing, a feed point
is off the rail's top layer, the power report names an instance that is not
in the database, a solve fails, or the case with every layer real misses a
sign-off figure by more than 10%. Two bad inputs were tried, and both runs
ended with exit code 1 from openroad. A sign-off folder with no power report
stops the run before the database is read::

   Error: ir_layers.tcl, 39 ir_layers: build/signoff/none/power/instances.tsv is missing

A copy of the configuration with one VDD feed point moved to M8 stopped it
once the power was set::

   ir_layers: 410791 instances, 97.9 mW with the SRAM array power
   Error: ir_layers.tcl, 330 ir_layers: VDD feed point (178.360, 2.951) is on M8, and the top layer of VDD is M9

5. Route-2
==========

Route-2 took 2.0 um straps every 6.0 um on M8 and M9, and the whole
sign-off run signoff-2 gave VDD 2.61% (18.3 mV) and VSS 2.20% (15.4 mV). The
breakdown on that run's database and power gives the figures below, with
the full solve within 2% of the sign-off figures (18.68 and 15.45 mV), since
the script feeds 1.6 um squares on the 2.0 um straps.

======================== ================= ================= ==========
Group                    VDD               VSS               Plan
======================== ================= ================= ==========
M8, M9, V8               10.08 mV, 1.44%   10.06 mV, 1.44%   2.0%
M7, V6, V7               0.05 mV, 0.01%    0.61 mV, 0.09%
M5, M6, V5               0.33 mV, 0.05%    2.89 mV, 0.41%
M3, M4, V2 to V4         0.59 mV, 0.08%    1.89 mV, 0.27%
Rails M1, M2 and V1      7.62 mV, 1.09%    0, no rail
M7 down to the rails     8.60 mV, 1.23%    5.39 mV, 0.77%    0.7%
Total                    18.68 mV, 2.67%   15.45 mV, 2.21%   3.0%
======================== ================= ================= ==========

The worst points are the same instances as in route-1. M8 and M9 now take
1.44% against the plan's 2.0%, and the layers below M8 still take 1.23% on
VDD against 0.7%, almost all of it in the rails north of the keep-out. The
total meets the limit with 0.33% of margin on VDD, so the split differs from
the plan's while the sum holds.

6. Route-3
==========

Route-3, with the cloned clock gates and the SLVT clock tree (Clock tree and
insertion, section 2), was solved by ``make signoff`` after the whole sign-off
run signoff-6, which gave VDD 2.30% (16.1 mV) and VSS 2.65% (18.5 mV) at
97.7 mW. The shares below are taken at the worst instance of each rail with
every layer real, the working bank ``u_working_b/u_macro`` on VDD and the
clock buffer ``clkbuf_4_1__f_clk_trunk_16392_regs`` at (43.79, 50.76) um on
VSS.

======================== ================= ================= ==========
Group                    VDD               VSS               Plan
======================== ================= ================= ==========
M8, M9, V8               10.96 mV, 1.57%   8.06 mV, 1.15%    2.0%
M7, V6, V7               0.57 mV, 0.08%    0.22 mV, 0.03%
M5, M6, V5               3.06 mV, 0.44%    1.52 mV, 0.22%
M3, M4, V2 to V4         1.91 mV, 0.27%    1.33 mV, 0.19%
Rails M1, M2 and V1      0, no rail        7.47 mV, 1.07%
M7 down to the rails     5.54 mV, 0.79%    10.54 mV, 1.51%   0.7%
Total                    16.50 mV, 2.36%   18.60 mV, 2.66%   3.0%
======================== ================= ================= ==========

.. code-block:: text

   VDD  a  All layers real   16.50  2.357  u_working_b/u_macro                  113.6380  94.7040  16.50
   VSS  a  All layers real   18.60  2.657  clkbuf_4_1__f_clk_trunk_16392_regs  43.7940   50.7600  18.60
   VSS  e  M1, M2, V1 alone real  7.52  1.075  clkbuf_leaf_3_clk_trunk_16392  42.4440  50.7600  7.47

VDD now splits close to the plan, with the working bank drawing through its
M4 pins and the M5 and M6 straps. On VSS the SLVT tree buffers west of the
array, where route-1 already had its second-worst VSS point, draw enough
that the rails alone take 1.07%. Both rails meet 3% with 0.34 to 0.70
points to spare, so the split is recorded and the grid is unchanged.

7. Rails on the macro halos
===========================

7.1 Cause
---------

The worst VSS point of route-7 (equal to route-3) lies on the VSS rail at
y = 50.76 um, the first rail north of operand banks 0 to 3. The banks end at
49.68 um and their halo at 50.76 um, so this rail lies on the halo's edge
and feeds the row above it alone. It runs from x = 2.16 to 108.38 um, but
its M2 to M5 stacks stand only in the channels between the banks, at
x = 24.06, 29.46, 53.48, 78.06, 83.46 and 107.15 um. The M5 VSS straps at
34.86, 40.26, 45.66 and 51.06 um cross it with no via, because pdngen leaves
out every stack that touches the macro grid's halo of 1.08 um. The rail
therefore runs 24.0 to 24.6 um from one stack to the next over each bank,
and 21.9 um from its west end to the first stack, against 5.4 um on every
other rail.

M1 and M2 in parallel are 27.9 ohm/um, so the span from 29.46 to 53.48 um is
670 ohm end to end. Its 179 cells draw 0.073 mW (104 uA), and 0.070 mW of
that is drawn by three BUFx16f SLVT tree buffers:
``clkbuf_leaf_3_clk_trunk_16392`` and ``clkbuf_4_1__f_clk_trunk_16392_regs``
at x = 41.9 and 43.2 um, and
``clkbuf_4_0__f_clk_trunk_16392_regs`` at 52.2 um. The sign-off current
file gives 31.6 uA in the west stack and 79.9 uA in the east one. The
profile along the rail is given below, from the sign-off voltages with the
1.0 power and from the estimate of section 7.3 with the new grid.

=========== ======================================= ============ ============
x (um)      On the rail                             Sign-off     New grid,
                                                                 estimate
=========== ======================================= ============ ============
29.46       Stack                                   8.88 mV      8.22 mV
33.80       West edge of bank 1's halo              11.86 mV     8.34 mV
40.26       M5 strap, no stack in route-7           16.78 mV     9.50 mV
42.44       ``clkbuf_leaf_3_clk_trunk_16392``       18.36 mV     10.86 mV
43.79       ``clkbuf_4_1__f_clk_trunk_16392_regs``  18.52 mV     10.90 mV
48.44       Fill                                    15.86 mV     9.56 mV
53.48       Stack                                   12.37 mV     9.59 mV
=========== ======================================= ============ ============

The next VSS rail to the north (y = 51.30 um) has its stacks every 5.4 um and
peaks at 8.94 mV over the same span. Each edge of a bank and of its halo
lies a whole number of 0.54 um rail pitches from the core's origin, so every
halo edge falls on a VSS rail. The same gap is found on all six of them
(y = 24.84, 27.00, 50.76, 100.44, 124.20 and 126.36 um), whose worst points
in sign-off are 10.3 to 18.5 mV. Those six rows hold 21 of the 281 tree
buffers. The rails on the working banks' halo edges (y = 3.24, 39.96 and
76.68 um) miss two stacks each, which leaves a span of 14.1 um.

7.2 Fix
-------

The macro grid of ``flow/pdn.tcl`` takes a halo of 0.81 um on the north and
south sides, one row less than the placement halo, and keeps 1.08 um on the
pin sides. The pdn stage was run with the change on a copy of route-7's
floorplan database. It adds 102 VSS stacks from M2 to M5, 16 on each
operand-bank edge rail and two on each working-bank edge rail, and changes
no other shape. Every VSS rail then has its stacks at most 5.4 um apart and
at most 5.4 um from its ends. The keep-out check and ``check_power_grid``
pass, and the log holds the same 112 PDN-0110 warnings as before.

7.3 Estimate
------------

The grid was rebuilt on a copy of route-7's final database, with its VDD
and VSS special wires removed and the commands of ``flow/pdn.tcl`` run
again. With the unchanged script this gives route-7's grid shape for shape,
and with the change it gives the grid of the pdn stage above. Each grid was
solved by the method of section 1, in a copy of the script that takes a
given power file, skips the comparison with the sign-off figure and can fix
the reference instance. That copy is not kept. The 1.0 power is that of
sign-off. The 1.1 power keeps every cell of the 1.0 workload run and gives
the macros their predicted pin power (0.15 mW for each operand bank, 2.3 mW
for working banks A and N, 0.5 mW for B and 4.3 mW for T). With the array
power of the limits it totals 55.1 mW.

The VSS split at ``clkbuf_4_1__f_clk_trunk_16392_regs`` is given below. The
first column is the figure of section 6, which the same solve repeats to
0.01 mV on route-7's database. The other columns are estimates.

======================== ================ ================ ================ ================
Group                    1.0, route-7     1.0, new grid    1.1, route-7     1.1, new grid
======================== ================ ================ ================ ================
M8, M9, V8               8.06 mV, 1.15%   8.12 mV, 1.16%   4.11 mV, 0.59%   4.14 mV, 0.59%
M7, V6, V7               0.22 mV, 0.03%   0.17 mV, 0.02%   0.09 mV, 0.01%   0.07 mV, 0.01%
M5, M6, V5               1.53 mV, 0.22%   0.71 mV, 0.10%   1.32 mV, 0.19%   0.33 mV, 0.05%
M3, M4, V2 to V4         1.33 mV, 0.19%   0.63 mV, 0.09%   1.33 mV, 0.19%   0.63 mV, 0.09%
Rails M1, M2 and V1      7.47 mV, 1.07%   1.27 mV, 0.18%   7.47 mV, 1.07%   1.27 mV, 0.18%
M7 down to the rails     10.54 mV, 1.51%  2.78 mV, 0.40%   10.21 mV, 1.46%  2.30 mV, 0.33%
Total                    18.60 mV, 2.66%  10.90 mV, 1.56%  14.32 mV, 2.05%  6.44 mV, 0.92%
======================== ================ ================ ================ ================

With the new grid the worst VSS point moves away from the buffers. Its
split, taken at the worst instance as in section 6, is given below.

======================== ============================= =====================================
Group                    1.0, ``u_working_b/u_macro``  1.1, ``clkbuf_sram_u_working_a_u_macro``
                         at (113.64, 94.32) um         at (119.50, 72.36) um
======================== ============================= =====================================
M8, M9, V8               10.03 mV, 1.43%               6.62 mV, 0.95%
M7, V6, V7               0.61 mV, 0.09%                0.24 mV, 0.03%
M5, M6, V5               2.88 mV, 0.41%                0.37 mV, 0.05%
M3, M4, V2 to V4         1.89 mV, 0.27%                0.79 mV, 0.11%
Rails M1, M2 and V1      0, no rail                    1.96 mV, 0.28%
M7 down to the rails     5.38 mV, 0.77%                3.36 mV, 0.48%
Total                    15.41 mV, 2.20%               9.98 mV, 1.43%
======================== ============================= =====================================

.. code-block:: text

   VSS  a  All layers real        14.32  2.046  clkbuf_4_1__f_clk_trunk_16392_regs  43.7940  50.7600  14.32
   VSS  a  All layers real         9.98  1.425  clkbuf_sram_u_working_a_u_macro    119.5020  72.3600   6.44
   VSS  e  M1, M2, V1 alone real   3.25  0.464  clkbuf_sram_g_bank_10_u_bank_u_macro  73.5480  123.1200  1.27

The first line is route-7's grid and the other two the new grid, all at the
1.1 power, with the last column at the buffer. At the 1.1 power VSS takes
0.48% below M8 against the plan's 0.7%. At the 1.0 power working bank B
still takes 0.77% through its M5 and M6 straps, as it has since route-1.
The VDD grid is unchanged, and at the 1.1 power VDD gives 10.70 mV (1.53%),
of which 3.60 mV (0.51%) lies below M8.

The new grid was not placed, routed or signed off, and its stacks were not
checked for DRC or for their effect on routing on M3 and M4. They are the
stack of every other row, 1.08 um from the macro's edge. The 1.1 power
keeps 1.0's placement, clock tree and logic power, so 1.1's own tree
buffers may sit elsewhere. The VDD rail north of the keep-out (section 2)
is left as it is.

8. Macro straps and spread clock feeds
======================================

8.1 Cause
---------

On route-9 and route-10 the drop from M7 down missed the plan's 0.7% at
working bank T alone: 0.73% on both rails (``make signoff``'s drop by
layer check, case b). The bank is 8.36 um wide and 33.6 um tall, and its 44
VDD and 44 VSS pins are M4 bars across its width. The core's M5 pairs, one
every 5.4 um, gave it two straps a rail, each crossing every bar of its
rail, and one M7 strap a rail crossed it. The bank is read and written in
92% of cycles, the most of any macro, so all of its current rose through
two thin M5 straps to the six M6 straps over it.

8.2 Fix
-------

The macro grid of ``flow/pdn.tcl`` now has M5 straps of its own, 0.12 um
wide, a pair every 1.8 um, with vias from M4 to M5 and from M5 to M6.
pdngen puts the macro grid's M5 in place of the core's over each macro, so
the same straps at 5.4 um, tried first, moved the two straps and gave
0.74% and 0.81%. At 1.8 um working bank T has five straps a rail, 220 vias
from M4 to M5 a rail in place of 88, and 31 from M5 to M6 in place of 12.
The pdn stage of the new grid gives no PDN-0110 warning, where the old one
gave 112, and ``check_power_grid`` and the keep-out check pass.

8.3 Estimate
------------

The grid was rebuilt on a copy of route-10's final database as in section
7.3, with signoff-25's instance power (52.9 mW with the array power), and
solved with the reference instance fixed at ``u_working_t/u_macro``. The
unchanged script gives route-10's figures to 0.01 mV. The figures below
are estimates.

======================== ============= ============= ============= =============
At working bank T        VDD, route-10 VDD, new grid VSS, route-10 VSS, new grid
======================== ============= ============= ============= =============
M7 down (case b)         5.12 mV,      3.17 mV,      5.13 mV,      3.60 mV,
                         0.73%         0.45%         0.73%         0.51%
M5 and down (case c)     4.64 mV       2.60 mV       4.47 mV       2.83 mV
M3 and down (case d)     1.82 mV       0.77 mV       1.80 mV       0.72 mV
======================== ============= ============= ============= =============

The worst drop from M7 down anywhere then moves to the tree. On VDD it is
4.93 mV (0.704%) at ``clkbuf_1_0_0_clk_trunk_16425``, of which 3.22 mV lie
in the M1 and M2 rails, and on VSS 4.31 mV (0.616%) at
``clkbuf_sram_u_working_n_u_read_gate_u_icg``. A strap width of 0.216 um in
place of 0.12 um gave the same figures to 0.01 mV at those two points. The
whole drop is 10.84 mV (1.55%) on VDD and 9.15 mV (1.31%) on VSS, the worst
VSS point at ``clk_balance_06429`` beside the root of the tree.

On route-10 eight SRAM clock feed buffers (BUFx12f) stood within 2 um of
the balance buffers and the register tree's root buffer, beside the tree's
root, and three beside ``clkbuf_1_0_0_clk_trunk_16425``, because each was
placed on the tap that it joins. The tree stage now
places each up to 10 um from its tap towards its clock gate, and never more
than a third of the way, so that those on one tap net spread along their
own wires (Hand-off checks of release 1.1, section 8).

8.4 Routed
----------

route-12 is the layout with the macro straps and the spread feed buffers.
Its drop by layer, on signoff-27's power (52.96 mW), is given below. The
macros are no longer the worst points. The worst VSS point lies at two
BUFx16f tree buffers on adjacent rows, ``clkbuf_3_0_0_clk_trunk_16424`` and
``clkbuf_3_1_0_clk_trunk_16424`` at x = 74.57 um, which share the VSS rail at
y = 30.24 um in the channel between banks 2 and 3. That rail runs from
72.95 to 86.83 um with its stacks at 78.00 and 83.40 um, so the two draw
83 uA through 3.4 um of rail from one side, and M1 and M2 take 0.68%
there. The worst VDD point of cases b to e is a buffer beside them.

========================================= ========== ========== ==========
Figure, route-12                          Bound      VDD        VSS
========================================= ========== ========== ==========
Whole block                               2.0%       1.43%      1.53%
M8 and M9 at the worst instance           2.0%       0.98%      0.51%
M7 down, worst anywhere                   0.7%       0.76%      1.02%
M1 and M2 rails, worst anywhere           --         0.52%      0.68%
========================================= ========== ========== ==========

The grid rebuilt on route-12 with the core's M5 pairs every 2.7 um gives
0.46% and 0.52% from M7 down (Hand-off checks of release 1.1, section 8.3),
but route-13, the layout with that grid, lost timing and port skew in
routing and was not taken (same record, section 8.4). The miss stays listed
in signoff/pending after three attempts.

9. Not checked
==============

The added M7 straps overlap signal wires on M7, whose rerouting was not
tried. The larger via arrays are modelled by resistance alone. Both changes
together, a stack on the rail north of the keep-out and a denser M5 were not
modelled. The analysis is static, at the sign-off corner only, and no
electromigration limit was checked.
