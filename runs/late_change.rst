.. ==========================================================================
.. late_change.rst
.. Layout and sign-off of the late change, mau_eco
.. ==========================================================================

=====================================
Late change layout and sign-off
=====================================

1. Change
=========

The late change (Backing-MAU interface specification, section 8) gates each
operand bank's read register with a grant of the bank's own context. It is
made on the frozen final database of route-3 by ``make eco-layout eco-final``
(eco/eco_layout.tcl, eco/eco_cones.py), with the patched synthesis from
``make eco-synth``. Random simulation of both netlists, with every register
and macro output as a free input, finds the 16 changed read registers among
8,092 compare points. Their cones are copied from the patched synthesis,
placed on free spare cells of the same function within 30 um where there are
any, else at the centre of their loads. The three-input load gate that each
read register had (``_763_`` of each bank) becomes dead and is removed. Every
cell of the start that keeps its master is locked during legalization.

2. Routing
==========

The first scripts routed only the changed nets on the kept wires of every
other net. That route swept the whole core in each pass of the detailed
router and took 47 minutes at 8 threads. It left one marker on a net that
the change did not touch, which the frozen layout does not have in that
place.

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:u_array/g_stage\[0\].u_digit_stage/_10061_ net:VSS
     bbox = (159.1050, 51.8560) - (159.1200, 51.8570) on Layer M3

The stage now takes up every signal wire after the incremental global route
and routes the design again along the kept guides, as the frozen ECO stage
does (Slew repair on route-2, section 2). ``ECO_ROUTE=changed`` keeps the
route of the changed nets alone. The whole route of late-1 took 22 minutes of
detailed routing, ending with no marker.

3. Wrong net in late-1
======================

The whole sign-off run of late-1, signoff-7, failed equivalence against the
patched synthesis and against the patched RTL on the same registers.

.. code-block:: text

   FAIL  equiv   5 of 6 items passed, 340 s
     fail registers: 10 of 6240 registers' next states differ from the
     synthesised netlist: g_bank[0].u_bank.read_enable, g_bank[10]...

The failing registers are the two banks of contexts 0, 4, 5, 6 and 7. The
script had reused a layout net wherever its random-simulation value equalled
that of a synthesized net, and took the one nearest the load. For
``ctx_enable[0]`` it took ``u_regfile/_0730_``, the output of a NAND2 of the
enable bit's inverse and a decode that is low only in the cycle of a
CTX_ENABLE write. The 4,096 random patterns never hit that cycle. The grant
run passed on the same netlist in gate simulation, because none of its
writes of CTX_ENABLE fell in a cycle in which a disabled context's load
sampled a nonzero word of a compared result. Part ``grant_rewrite`` now
makes such a write (Backing-MAU testbench plan, section 9).

eco/eco_cones.py now reuses a layout net only where it has the synthesized
net's own name and value, and rebuilds any other net from its driver. The
cones then take 28 cells, 12 of them on spares, and each bank's grant reads
``ctx_enable`` and ``handover_context`` directly. Equivalence and the RTL
check of the edited netlist, before routing, passed (6 of 6 and 7 of 7
items).

4. Result
=========

late-2 (commit a60d5ab, with the stage's frozen-placement exception for
one inverter added at 091f87c) is the layout of record. Its change report
(build/eco/flow/reports/5_eco_changes.rpt) and the extraction of the stage
give the figures below, against route-3.

============================== ============ ============ ============
Figure                         route-3      late-1       late-2
============================== ============ ============ ============
Cells copied, on spares        --           25, 10       28, 12
Slew repair buffers            --           39           24
Cells resized, moved           --           4, 0         9, 1
Cells removed                  --           16           16
Router markers                 0            0            0
Setup WNS, slow                +35.9 ps     +34.9 ps     +35.0 ps
Hold WNS, slow                 +31.5 ps     +31.6 ps     +31.2 ps
Hold WNS, fast                 +7.3 ps      +6.0 ps      +7.1 ps
Equivalence with synthesis     pass         10 fail      pass
============================== ============ ============ ============

The grant nets now start at the enable bits' own inverters in the register
file and at the hand-over context's in the scheduler, and slew repair widened
six of the first (INVx1 to INVx2) and the three of the second (INVx1 to
INVx3). Legalization moved one of them, the driver of ``ctx_enable[6]``, which
the [frozen] table of signoff/mau_eco.toml lists with the 16 removed load
gates. The stage took 34 minutes at 8 threads, 28 of them in detailed routing,
which ran beside the routing of the clean rebuild.

The whole sign-off run signoff-8 on late-2
(``signoff run signoff/mau_eco.toml --record``) gave SIGNOFF PASS in 14
minutes, and wrote mau_eco's figures to runs/signoff.csv.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 269 s
           note: placement: frozen.except allows 17 changes
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mau_eco: 30 passed; not applicable: antenna, levels, faults, record

The [frozen] figures are 40 cells added, 16 removed, 9 resized and 1 moved,
and 21,104 nets whose wires changed. Setup is +35.0 ps at SS, hold +31.2 ps
at SS, +19.6 ps at TT and +7.1 ps at FF in both modes, the workload takes
97.70 mW at TT, and the static drop is 2.30% on VDD and 2.63% on VSS.

Commit 142a4f1 adds part ``grant_rewrite`` to the grant run and changes
no design file. Its whole sign-off run on late-5 (signoff-22, with
``--record``) passed with ``grant_zero_reads`` at 225, against 209 before,
and with the grant run passing in gate simulation of both netlists.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 176 s
   PASS  gatesim      24 of 24 items passed, 620 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS mau_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

5. Not checked
==============

No run observes a bank's read register. The grant run (part ``grant_reads``)
checks only that words read without a grant reach ``rsp_data`` as 0 (Plan
review findings, section 1.1). No run captures a bank word through the scan
chains, and the scan shift simulation checks shifting only. The grant run
reads a disabled context's bank in the cycle of a CTX_ENABLE write in ADD
loads only, and has not been run on the netlist of late-1 (Backing-MAU
testbench plan, section 9). Capture timing is not checked, because the
sign-off modes are func and shift only.
