.. ==========================================================================
.. digit_stage_timing.rst
.. Slow-corner timing of one digit stage, synthesized alone
.. ==========================================================================

===============================
Digit stage timing, stage alone
===============================

1. Setup
========

``mau_digit_stage`` was synthesized on its own, before integration, with the
ORFS synthesis step for ASAP7 and the settings below. Every figure is from
synthesis, before placement, with ideal clocks.

============================ =================================================
Item                         Setting
============================ =================================================
Synthesis                    Yosys 0.69, ORFS ``synth``, flat, slang frontend
Liberty                      ASAP7 NLDM, SS (0.63 V, 100 C)
Flavours                     ``ASAP7_USE_VT = LVT SLVT``, and LVT alone
Adder map                    ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``
Flops                        ``DFFHQx4`` not used, so flops map to ``DFFHQNx1``
Timing                       OpenSTA 3.1.0, 1250 ps clock, 40 ps setup uncertainty
Derate                       5% late and 5% early on cells and nets
Inputs                       60 ps after the clock, as from a register
============================ =================================================

The commands were these. The configuration and the SDC stay in the build
area and are not committed.

.. code-block:: sh

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=config.mk \
        DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" synth
   sta -no_init -exit stage.tcl

The OpenSTA script reads the ten SS libraries of both flavours, links the
netlist, reads the SDC, applies ``set_timing_derate -late 1.05`` and
``-early 0.95``, and runs ``report_checks -path_delay max``.

2. Result
=========

The stage meets 1.25 ns at SS with 661 ps of slack in LVT and SLVT, and with
550 ps in LVT alone. The worst path is in the product cycle, from the
quotient digit through its fan-out buffers, the partial-product AND and the
3:2 tree to the carry-save register. The word-carry loop follows
within 5 ps.

.. code-block:: text

   Startpoint: quotient[6] (input port clocked by clk)
   Endpoint: save_sum[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                               533.3   data arrival time
                        -15.7 1194.3   library setup time
                               661.0   slack (MET)
   Endpoint: word_carry[17]$_SDFF_PN0_
                               665.7   slack (MET)

The slack of each register group is given below. The loop is the word-carry
register, and the output is the shifted word to the next stage.

============ =============== ============
Group        LVT and SLVT    LVT alone
============ =============== ============
Product      661 ps          550 ps
Loop         666 ps          563 ps
Sum          688 ps          595 ps
Output       775 ps          727 ps
============ =============== ============

The cell counts are given below. Buffers are counted apart, as the sign-off
size check counts cells without them.

===================== ============ ============
Figure                LVT and SLVT LVT alone
===================== ============ ============
Cells                 12,440       12,440
Cells without buffers 11,919       11,919
Flops                 728          728
Area                  1,626 um2    1,613 um2
SLVT share            45.8%        0%
===================== ============ ============

3. Cause and fix
================

The first version formed each product with ``*`` and reduced the two products
and t_j with one 3:2 row. Yosys resolves every product to binary, so the
product cycle held two 80-bit carry-propagate adders, and it was the deepest
path at 1,010 ps. The ABC speed script then relaxed every shorter path towards
that depth. The 82-bit loop adder came out as about thirty gates in series at
921 ps, where a prefix adder needs about ten levels. Summing t + a b + n m in
one multiply-accumulate removed the product adders but left one 82-bit adder
in the product cycle, and the loop adder relaxed to it and missed by 55 ps.

The product cycle now builds the 33 partial-product rows itself and reduces
them with a tree of 3:2 rows to carry-save form, without a carry-propagate
adder. The deepest path fell to 533 ps, and the loop adder, relaxed to it,
stays short. Radix-4 Booth rows were tried on the same tree. They saved 4%
of area but only 1% of cells, because the row select costs more than the
AND it replaces, and lost 70 ps, so they were not kept.

The versions are compared below, all with LVT and SLVT.

======================================= ======== ======== ==========
Product cycle                           Cells    Area     Slack
======================================= ======== ======== ==========
Two ``*`` products and one 3:2 row      13,921   1,730    +184 ps
One multiply-accumulate, resolved       12,577   1,578    -55 ps
AND rows and a 3:2 tree (kept)          12,440   1,626    +661 ps
Booth rows and a 3:2 tree               12,938   1,549    +594 ps
======================================= ======== ======== ==========

4. Notes
========

With both flavours offered, ABC puts 45.8% of the stage's cells in SLVT
although LVT alone closes with 550 ps to spare, which is over the SLVT cap of
32% (Backing-MAU implementation, section 6.4). Inside the whole array at two
stages the share is 8.5%, because the array's deeper quotient path sets the
depth that ABC relaxes to. The flavour list of the block's synthesis decides
the share.

The stage alone keeps the A and N delay registers that feed a next stage.
In the array, the last stage has no next stage and synthesis removes them.
At two stages the array synthesizes to 28,014 cells (26,405 without buffers,
3,554 um2), with a worst slack of 347 ps in the shared quotient digit.

Placement, clock tree, hold, the fast corner and the working-bank read path
were not checked here. The inputs are modelled as register outputs, which
holds for every input of the stage in the array.
