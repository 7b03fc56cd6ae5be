.. ==========================================================================
.. signoff_6.rst
.. Clean rebuild and sign-off of mau at a25e719
.. ==========================================================================

==========================================
Clean rebuild and sign-off (route-3)
==========================================

1. Run
======

``make signoff`` ran once from a fresh clone of commit a25e719, with
``build/`` linked to a new, empty folder and 8 threads. It rebuilt the
layout from the committed files alone (synthesis, floorplan, grid, scan,
placement, clock trees, routing, the ECO stage, fill, GDS and extraction),
then ran the whole sign-off run in both modes and all project checks. The
layout is route-3 and the sign-off run signoff-6. The command ended with
exit code 0 after 6,468 s.

.. code-block:: text

   SIGNOFF PASS mau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (133 s)
   PASS  reset_xprop: no unknown output after the resets (1 s)
   PASS  slvt_share: SLVT is 1.40% of 53258 standard cells, limit 32%
   PASS  check_utilization: 4 passed, 0 failed
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)
   PASS  clock_report: clk insertion at fast is 189.7 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 18.3 ps (target 30)
   PASS  clock_report: clk skew at 153 port registers at fast is 19.4 ps (target 30)
   ir_layers: VDD case a 16.50 mV, sign-off IR analysis 16.1 mV
   ir_layers: VSS case a 18.60 mV, sign-off IR analysis 18.5 mV

The lock check reads N/A in a clone that has no locked copy beside it, and
passed in the working tree on the same commit. Nothing failed.
runs/signoff.csv was then renewed by ``signoff run --record`` on the same
database.

2. Stage times
==============

The stages took the times below on 8 threads. Placement ran beside other
work on the machine.

=================== ========== ==========
Stage               Time       Memory
=================== ========== ==========
Synthesis           2.3 min    0.4 GB
Floorplan and grid  1.3 min    1.2 GB
Placement           7.1 min    1.0 GB
Clock trees         2.9 min    1.2 GB
Routing             36.2 min   23.0 GB
ECO stage           31.0 min   23.2 GB
Final and reports   4.1 min    1.9 GB
Sign-off run        13.2 min
Project checks      9.7 min
=================== ========== ==========

The ECO stage found five load pins over 300 ps at the slow corner, all on
``result_data[27]``, resized its driver from INVx1 to INVx2 and routed the
design again along the kept guides, with no router violation and no pin
over 320 ps afterwards.

3. Against signoff-5
====================

The clock tree is the only change of structure since signoff-5 on eco-2
(Clock tree and insertion). The figures below are those of the two whole
sign-off runs.

=============================== ================== ==================
Figure                          signoff-5 (eco-2)  signoff-6 (route-3)
=============================== ================== ==================
Setup, SS, func                 +35.3 ps           +35.9 ps
Hold, SS / TT / FF, func        +25.2 / +18.3 /    +31.5 / +19.8 /
                                +7.9 ps            +7.3 ps
Setup, SS, shift                +6.02 ns           +6.21 ns
clk insertion, SS (own report)  460.0 ps           257.9 ps
clk mean arrival, SS            402.5 ps           229.9 ps
clk port-register skew, SS      16.2 ps            18.3 ps
Clock pin slew, TT              39 ps              47.8 ps
Workload power, TT              97.1 mW            97.7 mW
Clock power, TT                 4.75 mW            5.38 mW
Static drop VDD / VSS           2.61% / 2.20%      2.30% / 2.65%
Standard cells                  54,162             53,258
Cell area                       7,440 um2          7,314 um2
Wire                            370 mm             373 mm
SLVT share                      0.66%              1.40%
Hold buffers                    4,430              3,988
Hold buffers at SRAM inputs     1,617              1,514
Pair channel density            35.6% to 54.4%     34.8% to 51.4%
=============================== ================== ==================

The clock power grew by 0.63 mW with 241 more clock gates and SLVT clock
cells, and the VSS drop moved to the clock buffers west of the array (Static
drop by layer group, section 6). Each SRAM input still has at most three hold
buffers.

4. Worst paths
==============

The five worst endpoints of each kind are given below from the flow's
final reports (6_final_func.rpt and 6_final_shift.rpt, extracted, SS for
setup and FF for hold), which match the sign-off figures.

=========== ================================== ======================================== ========
Mode, check Start point                        End point                                Slack
=========== ================================== ======================================== ========
func setup  g_stage[0] ``sum_valid``           ``g_stage[0].quotient[15]``              +35.9 ps
func setup  g_stage[0] ``sum_valid``           ``g_stage[1].quotient[15]``              +36.6 ps
func setup  g_stage[0] ``sum_valid``           ``g_stage[0].quotient[12]``              +50.1 ps
func setup  g_stage[0] ``sum_valid``           ``g_stage[0].quotient[14]``              +50.3 ps
func setup  g_stage[0] ``sum_valid``           ``g_stage[1].quotient[14]``              +51.1 ps
func hold   ``g_bank[5]`` ``macro_row[0]``     ``g_bank[5].u_macro`` address            +7.3 ps
func hold   ``u_core_port/in_word[40]``        ``g_skid[1].entry_word[40]``             +7.9 ps
func hold   ``u_core_port/in_word[40]``        ``g_skid[0].entry_word[40]``             +8.7 ps
func hold   g_stage[1] ``out_t[38]``           ``u_working_t`` write data               +9.5 ps
func hold   ``g_context[4]`` ``entry_command`` ``g_skid[0].entry_word[1]`` (SI)         +10.8 ps
shift setup ``rst_n``                          ``u_core_rst_sync/stage1``               +6.21 ns
shift setup ``rst_n``                          ``u_scheduler/eligible[1]``              +6.24 ns
shift setup ``rst_n``                          ``u_scheduler/eligible[5]``              +6.25 ns
shift setup ``rst_n``                          ``u_scheduler/eligible[0]``              +6.25 ns
shift setup ``rst_n``                          ``u_scheduler/eligible[4]``              +6.25 ns
shift hold  ``g_bank[5]`` ``macro_row[0]``     ``g_bank[5].u_macro`` address            +7.3 ps
shift hold  ``u_array/op_words[3]``            ``u_array/op_words[1]`` (SI)             +11.5 ps
shift hold  ``tag_stage_3[11]``                ``u_load_store/b_wen``                   +11.6 ps
shift hold  ``g_bank[6]`` ``read_data[11]``    ``g_bank[5]`` ``read_data[59]`` (SI)     +11.8 ps
shift hold  ``u_array/result_word[3]``         ``u_working_t`` write data               +11.8 ps
=========== ================================== ======================================== ========

The func setup paths all end in the quotient digit of the array. They pass
through the quotient unit's chain of 14 XNOR2 gates (about 500 ps at SS) after
the fanout of the valid term. The capture register's clock reads 65 ps earlier
than the launch register's (clock network delay 197.1 against 262.6 ps with
the 5% derates, of which 14.4 ps comes back as reconvergence pessimism), which
costs the path more than its margin. The next step would be to take the
quotient registers onto a tap level with the digit stage's ``sum_valid``, or
to balance the XNOR chain as a tree in synthesis (an RTL change, not made
after freeze).

.. code-block:: text

                      262.6  262.6   clock network delay (propagated)
     1    1.0   13.5   40.8 1211.8 v u_array/u_quotient/_2125_/Y (XNOR2x2_ASAP7_75t_L)
                      197.1 1447.1   clock network delay (propagated)
                             35.9   slack (MET)

The func hold paths are set by the SRAM's 50 ps hold and by skew between gated
and ungated registers. The SRAM of ``g_bank[5]`` is clocked 20.7 ps after the
row register that drives its address (181.8 against 161.1 ps at FF), although
it leads the mean of its registers by 10.9 ps, and its address input carries
an HB4xp67 delay cell. The core-port skid registers hang on gate clones
clocked about 40 ps after ``in_word``. Each of these paths keeps the 15 ps
hold margin of repair less the change from the placement estimate to
extraction. The next step for the SRAM paths is an earlier tap for the SRAMs
that lag, from a buffer of their own on an upper tree level. The shift setup
paths are the reset bypass with the tester's 3.0 ns budget and have over 6 ns
to spare. The shift hold paths are the same SRAM address, scan-in pins between
neighbouring flops and two data paths, each repaired to the same margin.

5. Not run
==========

``signoff run --early`` on the synthesized netlist was not part of this
run. The drop-by-layer split against the plan is given in Static drop by
layer group, section 6.
