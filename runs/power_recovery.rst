.. ==========================================================================
.. power_recovery.rst
.. SRAM clock power of release 1.0 and its recovery
.. ==========================================================================

=================================
Power recovery at the SRAM clocks
=================================

1. Measurement
==============

The workload run of signoff-18 (route-7 of release-3, commit 49c749d) draws
97.69 mW at TT. The macros take 76.76 mW of it, 54.36 mW of pin power from
their Liberty views and 22.4 mW of array power that the sign-off limits add
(1.0 mW per operand bank, 1.6 mW per working bank). The standard cells take
20.93 mW, 5.38 mW of it in the clock tree.

The macro views charge 1.345 pJ on each edge of every clock pin, whatever
the port enables, so each of the 24 clock pins draws 2.152 mW at 800 MHz.
``scripts/macro_activity.py`` reads the activity and instance power of a
sign-off run and gives the share of cycles in which each port is used (the
probability of ``ce_in``, ``ren_in`` or ``wen_in``, each a register output
held for whole cycles) and the pin power that a gate enabled in those cycles
leaves. The command below gave the figures of this section.

.. code-block:: text

   python3 scripts/macro_activity.py build/signoff/mau \
     --register 'u_bank/read_data' --register 'u_bank/macro_row'

The operand banks are used in 0.18% to 1.49% of the cycles. Working banks A
and N are read in 96% of the cycles and T is read and written in 92%, while
A, B and N are written in 2.7% and B is read in 9.3%. The share of each pin
is given below.

================ ====== ======== ================ ===============
Macro            Pin    Enable   Share of cycles  Gated pin (mW)
================ ====== ======== ================ ===============
Operand banks    clk    ce_in    0.0018 to 0.0149 0.004 to 0.032
Working bank A   rclk   ren_in   0.9579           2.061
Working bank A   wclk   wen_in   0.0274           0.059
Working bank B   rclk   ren_in   0.0931           0.200
Working bank B   wclk   wen_in   0.0274           0.059
Working bank N   rclk   ren_in   0.9564           2.058
Working bank N   wclk   wen_in   0.0274           0.059
Working bank T   rclk   ren_in   0.9222           1.984
Working bank T   wclk   wen_in   0.9222           1.984
================ ====== ======== ================ ===============

The predicted saving of each group is listed below. The 16 operand banks
give 34.14 mW and the four working banks 8.75 mW, 42.89 mW in all. The row
registers of the operand banks (112 flops, clocked in every cycle to follow
the port row) draw 0.19 mW, and their read registers (1,024 flops, clocked in
every cycle to load or clear) 1.03 mW, together with part of the 5.38 mW of
the leaf clock nets that drive them. The register figures are upper bounds of
the saving, since a gated register still draws power in its enabled cycles
and each gate draws some of its own.

=================================== ============ ================
Group                               Now (mW)     Predicted saving
=================================== ============ ================
Operand bank clock pins, 16         34.43        34.14
Working bank clock pins, 8          17.22        8.75
Operand bank row registers, 112     0.19         up to 0.19
Operand bank read registers, 1,024  1.03         up to 1.03
All                                 97.69        about 44
=================================== ============ ================

The prediction is about 53.7 mW at TT on the same workload, against a goal
of 65 mW. Outside the macros, the array (10.97 mW, its registers already
gated by their enables), the clock tree and the repair buffers placed by
timing repair (1.65 mW), no unit draws more than 0.4 mW (core port 0.40 mW,
load and store engine 0.38 mW, register file 0.19 mW), so nothing else is
taken.
