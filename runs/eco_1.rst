.. ==========================================================================
.. eco_1.rst
.. Slew repair on the routed database of route-2
.. ==========================================================================

========================
Slew repair on route-2
========================

1. Cause
========

The whole sign-off run signoff-2 on route-2 left one miss, five load pins
over the 320 ps slew limit at the slow corner.

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst place4577/A 0.3445 ns (at most 0.32),
   place4579/A 0.3399 ns (at most 0.32)

All five hang on one net, ``result_data[27]`` of the second digit stage,
driven by an INVx1 (``_13494_``) whose output reads 336 ps. Repair on
global routes had kept 10% of slew margin on it, and detailed routing added
the rest.

2. Stage
========

flow/eco.tcl is the stage between routing and the finish, on the routed
database (5_route.odb to 5_eco.odb). It extracts the routed wires with the
platform's rules, lists the load pins over 300 ps at the slow corner, and
gives each of their drivers the next drive strength of the same function
and flavour. Only the resized cells may move in legalization. The stage
found 5 pins and resized one driver, INVx1 to INVx2.

The detailed router of this OpenROAD reads the wires of unchanged nets as
shorts once a net has been rerouted, and routes again every net that has
guides. A first try that rerouted only the two nets of the resized cell
reached 598,217 violations at 30% of the first pass and was stopped, as was
a second try that kept guides on those two nets alone. The stage therefore
takes up every signal wire and routes the design again along the kept
global-route guides, which took 40 minutes, as long as route-2's own
detailed routing.

3. Result
=========

The extraction of the stage gives the figures below.

========================== ============ ============
Figure                     Routed       After ECO
========================== ============ ============
Setup WNS, slow            +33.5 ps     +35.3 ps
Hold WNS, slow             +18.3 ps     +25.2 ps
Hold WNS, fast             +7.0 ps      +7.9 ps
Load pins over 300 ps      5            --
Load pins over 320 ps      5            0
Router violations          0            0
========================== ============ ============

The first complete run of the stage wrote its database after the closing
extraction, which drops the router's patches. The whole sign-off run on
that layout failed LVS on it:

.. code-block:: text

   fail gds/wires: 12 wires, vias or pins of the database are missing from
   the GDS: on M2 at 146.496 32.823 um, on M2 at 70.674 52.803 um, ...

The run was stopped there, and the stage now writes the database before it
extracts, as the finish stage does. With nothing to resize it passes the
routed database on unchanged. The stage ran again, and the whole sign-off
run on its result is signoff-3 (Run table).

4. Sign-off of the repaired layout
==================================

signoff-3 (``signoff run signoff/mau.toml -D flow=build/flow2 --record``)
took 15.5 minutes on eight cores. The slew miss, LVS and every timing item
pass in both modes, and the kit's deck finds two markers.

.. code-block:: text

   fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer
   multiple of its minimum width' at (126.52, 67.21) in mau, (126.13, 67.21)
   in mau; stock blocks have none
   SIGNOFF FAIL mau (not signed off): 27 passed; failed: drc

Both markers lie on an M4 jog of ``clk_trunk_06363``, the trunk's second
segment, from x = 126.156 to 126.492 um at y = 67.212 um. The trunk's
non-default rule doubles the wire width, which gives 48 nm on M4, and M4's
width table allows 24, 120, 216, 312 and 408 nm only. Route-1 and route-2 had
the same rule, but their trunks ran through windows that the deck did not
sample, or took no M4 jog there. The ECO stage now gives the trunk nets a rule
with double spacing at the default width before it routes again. That run is
eco-2.

5. Second run of the stage
==========================

eco-2 (commit 212d9cb) took 30 minutes. The trunk now runs straight up M5
at the default width from y = 4.2 to 91.2 um, with no M4 jog. The stage's
figures equal eco-1's: setup +35.3 ps, hold +25.2 ps at the slow corner and
+7.9 ps at the fast one, no load pin over 320 ps, and no router violation.

The whole sign-off run signoff-4 on it found no marker in any judged rule of
the kit's deck. It failed only on the pending row of M4.W.3, under which
nothing failed any more. With that row removed, signoff-5 is the whole run
of record (Run table). A run of the deck alone with ``--seed 2``, which
draws other windows, is listed there too.
