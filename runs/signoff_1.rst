.. ==========================================================================
.. signoff_1.rst
.. First whole sign-off run of mau
.. ==========================================================================

==========================
First whole sign-off run
==========================

1. Run
======

``signoff run signoff/mau.toml -j 4`` ran once, whole, on the routed and
extracted database of route-1 (First routed layout) with its GDS, in both
modes (func and shift) at the SS, TT and FF corners. The run took 24 minutes
on four cores and ended with the verdict below.

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 24 passed; failed: record; open: ir,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every check ran to its verdict. The table gives each group's result.

============= ======= ===================================================
Check         Result  Figure or reason
============= ======= ===================================================
lock          pass    locked limits included and unchanged
design        pass    14 of 14
bench         pass    mul1024 605, mul2048 2,213 cycles, irq 1, spread 0
coverage      pass    lines 626 of 626, branches 263 of 264
mutants       pass    30 of 30 and 18 of 20 caught
gatesim       pass    22 of 22
size          pass    45,185 logic cells
equiv         pass    6 of 6
rtl           pass    7 of 7
structure     pass    7 of 7
crossings     pass    69 crossings, 8 of 8
placement     pass    64,169 cells placed, taps within 12.4 um
macros        pass    11 of 11
grid          pass    7 of 7
routing       pass    0 router violations
power         pass    97.9 mW on the workload
ir            open    VDD 3.38% (23.7 mV), VSS within 3%
drc           pass    kit deck clean
lvs           pass    7 of 7
corners       pass    11 of 11
parasitics    pass    3 of 3
slack         open    func hold FF -9.6 ps, shift hold -72.3 ps
clocks        open    one clock pin at 92.2 ps of slew at TT (limit 60)
electrical    open    3 slew pins, 1 capacitance pin, 8 unbuffered ports
sdc           pass    21 of 21
constrained   pass    19 of 19
exceptions    pass    18 exceptions with reasons
goals         pass    4 of 4
record        error   runs/signoff.csv had no row for mau
============= ======= ===================================================

2. Open items
=============

The open items are the ones already listed in signoff/pending for route-1,
and each was met exactly as listed there. Their causes, read from the
reports, are given below.

* Shift hold. The worst path runs from ``rst_n`` straight to
  ``u_reset_sync/stage1`` (-72.3 ps at SS). The flow SDC declared no hold
  on the reset inputs, since they are asynchronous in the func mode, so the
  flow never repaired a path that the shift mode times.
* Func hold at FF. 29 scan inputs of the bank read-enable registers miss by
  up to 9.6 ps. Repair on global routes had left +3.5 ps, and detailed
  routing took 13 ps back.
* Clock slew. ``u_array/t_ren`` shares its leaf net with the 25 fF clock pin
  of working bank B, which the tree builder never saw.
* Electrical. Three pins in the load engine see 333 ps of slew (limit 320)
  and one output drives 23.6 to 23.9 fF (limit 23.04), after routing added
  load that repair on global routes did not allow for. Eight ports (presetn,
  psel, rst_n, scan_out[4] to scan_out[8]) reach logic with no buffer, since
  the flow ran no port buffering and only the ports that hold repair served
  got one.
* Static drop. The worst point is a clock delay buffer at (63.1, 87.8) um,
  at the north edge of the keep-out. The workload draws 97.9 mW, twice the
  47 mW for which the M8 and M9 straps were pitched.

The record check failed because no figures had been recorded yet. The run
was not recorded, since the layout was to be rebuilt with the fixes above.

3. Fixes for the next layout
============================

The next layout (route-2) takes these changes. The flow SDC keeps hold on
``rst_n`` and ``presetn`` against the mean clock arrival, and refers
``test_mode`` and ``scan_en`` to it too. Repair may use the delay cells
(HB1xp67 to HB4xp67) for hold, with a hold margin of 15 ps after the tree
and on global routes, and repair on global routes keeps 10% of slew and
capacitance margin. Every port gets a buffer after scan stitching. Each
SRAM clock pin gets a buffer of its own, clocked 30 ps ahead of the
registers that write and read it. The M8 and M9 straps are widened from
1.6 um every 7.2 um to 2.0 um every 6.0 um, with the 1.0 um spacing that
the technology LEF asks of straps over 1 um wide.
