.. ==========================================================================
.. clock_tree.rst
.. Clock tree structure of mau against the insertion target
.. ==========================================================================

========================
Clock tree and insertion
========================

1. Cause
========

The project's clock report failed on eco-2 with 460.0 ps of clk insertion at
the slow corner, against the 300 ps target (Backing-MAU implementation,
section 6.4). The lines below are from paths to an ungated register and to a
gated register of a digit stage, on eco-2 extracted at SS (late). The columns
are fanout, capacitance, slew, delay and time, and the gated path ends on the
capture edge one period (1,250 ps) later.

.. code-block:: text

        2   11.5   16.8   46.3   81.4 ^ clk_trunk_16364/Y (BUFx24_ASAP7_75t_L)
        1    2.6    9.4   27.2  108.6 ^ delaybuf_37_clk/Y (BUFx16f_ASAP7_75t_L)
        ...
        1    2.8    9.3   20.2  254.9 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_L)
        ...
        1   11.7  148.4   68.6 1477.8 ^ u_array/g_stage[0].u_digit_stage/u_data_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4   13.6   24.4   50.2 1527.9 ^ clkbuf_0_u_array/g_stage[0].u_digit_stage/data_clk/Y (BUFx16f_ASAP7_75t_L)

Every branch carried delay buffers that the tree builder had inserted to match
its longest one, the gated tree of a digit stage. That tree has 725 flops
three levels below an ICGx1, whose output slew was 148 ps. The ungated
registers went through seven of them (146 ps). Mean arrival was 402.5 ps and
the spread across flops 94 ps.

2. Fix
======

The gates are cloned in the flow after placement, so the RTL stays frozen.
flow/cts.tcl splits each gate's flops into groups of at most 16 by
repeated halving across the longer side, places a clone at the centre of
each group, and connects it to the gate's enable and test enable. Only the
trunk's last net and pclk are given to the tree builder (``-clk_nets``),
so each clone drives its flops directly and is balanced as a sink of the
one register tree, and no delay buffers are needed. The trunk, tree, clock
gates and SRAM clock buffers are SLVT. The trunk's rule is double spacing
at the default width, which is legal on M4, so the ECO stage no longer
replaces it.

3. Trials
=========

Each idea was judged at the tree stage from route-2's placement (the
``3_place.odb`` of commit c5f1e0d), on the project's clock report with the
placement estimate of the wires. The table gives the slow corner. Routing
added 58 ps to the base figure on route-2.

=========== ================================================== ========= ========= ========= ============= =========
Trial       Change against the row above it                    Max (ps)  Mean (ps) Port skew SRAMs (ps)    Result
=========== ================================================== ========= ========= ========= ============= =========
base        route-2's flow/cts.tcl                             402.0     359.1     26.3      301 to 387    --
c32         clones of 32 flops, ICGx4, a tree under each       346.2     316.1     44.8      270 to 315    port skew
g16         clones of 16 driving their flops, one tree         309.2     271.4     25.3      232 to 309    kept
g24         clones of 24, ICGx5                                315.3     280.9     27.1      226 to 308    dropped
g16t1       g16 with one trunk buffer                          315.9     282.4     28.2      213 to 306    dropped
g16s        g16 with SLVT trunk, tree, gates, SRAM buffers     264.7     237.6     23.4      170 to 260    kept
v4          SRAM taps chosen again from measured arrival       263.4     236.9     26.1      176 to 261    kept
v5          v4 in LVT                                          296.3     273.0     27.4      209 to 290    dropped
v6          v4 with SRAM taps up to 100 um away                296.1     240.8     19.5      165 to 296    dropped
v8          v4 with every pin of a net as a tap point          263.5     238.5     17.0      164 to 256    chosen
=========== ================================================== ========= ========= ========= ============= =========

The tree stage with the chosen structure, repair included (commit
047c483, from the same placement), gave these figures:

=========================== ============ ============
Figure                      route-2      047c483
=========================== ============ ============
clk insertion SS            402.0 ps     261.9 ps
clk insertion FF            252.1 ps     194.6 ps
Port-register skew SS       26.3 ps      17.1 ps
Hold cells added at CTS     557          332
Setup SS after legalizing   +18.5 ps     +16.1 ps
Hold FF after legalizing    +8.9 ps      +8.4 ps
SRAM lead, mean             --           20.8 ps
=========================== ============ ============

The SRAM lead ranges from 22 ps behind to 69 ps ahead of the mean of each
SRAM's registers. Banks 8, 9, 13 and 15, in the north bank rows, have no
tap within 60 um that arrives early enough, and taps farther away loaded
the upper tree and raised the flops' insertion (trial v6).

4. Result
=========

The clean rebuild route-3 routed this tree (Clean rebuild and sign-off
(route-3), section 1). The project's clock report on its extracted layout
gives the figures below, against eco-2.

=========================== ============ ============
Figure                      eco-2        route-3
=========================== ============ ============
clk insertion SS            460.0 ps     257.9 ps
clk insertion FF            293.8 ps     189.7 ps
Mean arrival SS             402.5 ps     229.9 ps
Spread at the flops SS      94.2 ps      53.8 ps
Port-register skew SS / FF  16.2 / 13.2  18.3 / 19.4
SRAM arrivals SS            360 to 425   156 to 257
Clock power (TT workload)   4.75 mW      5.38 mW
=========================== ============ ============

.. code-block:: text

   clock_report: 6_final.odb, mau_func.sdc, extracted (6_final.spef)
   clk    all     slow    6176     156.0     229.9     257.9     101.9
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)

The latest register, a bank's ``macro_data[13]``, is reached as below (SS,
late, with the 5% derate). The port and trunk take 74 ps, the four tree
levels 172 ps, the gate clone 32 ps and its wire 2 ps. The third level
drives 12 loads and 63 fF, and the leaf below it takes 81 ps with the wire
to its five gate clones, so that level is where the next picoseconds lie.

.. code-block:: text

     2    5.1   15.0   42.5   73.8 ^ clk_trunk_16394/Y (BUFx24_ASAP7_75t_SL)
    12   63.0   49.6   37.8  164.0 ^ clkbuf_3_2_0_clk_trunk_16392/Y (BUFx16f_ASAP7_75t_SL)
     5   14.7   25.0   81.4  245.5 ^ clkbuf_leaf_7_clk_trunk_16392/Y (BUFx16f_ASAP7_75t_SL)
    16    9.8   31.7   31.5  277.0 ^ g_bank[13].u_bank/u_data_gate/u_icg/GCLK (ICGx4_ASAP7_75t_SL)
