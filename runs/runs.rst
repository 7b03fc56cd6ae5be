.. ==========================================================================
.. runs.rst
.. Table of the implementation runs of mau
.. ==========================================================================

=========
Run table
=========

The runs that decided something are listed below, newest last. Timing is at
the SS corner with the specification's uncertainties and derates, and hold
is the worst over the corners. Area is the standard-cell area without taps
and fill. A dash marks a figure that the stage does not give.

=========== ================== ============== ======== ======== ========= ========= === ===================
Run         Commit             Stage reached  WNS (ps) TNS (ps) Hold (ps) Overflow  DRC Area (um2)
=========== ================== ============== ======== ======== ========= ========= === ===================
digit stage f7b6499            synthesis      +661     0        --        --        --  1,626 (one stage)
place-1     before e40f993     placement      --       --       --        --        --  SLVT 31.7%, dropped
place-2     e40f993            placement      +49.6    0        -7.5      0 (trial) --  6,669
place-3     e3e96d4            placement      +49.6    0        -7.5      --        --  6,834 (with spares)
route-1     e3e96d4 + back end GDS, extracted +17.8    0        -9.6 (FF) 0         0   8,032
=========== ================== ============== ======== ======== ========= ========= === ===================

The records are digit_stage_timing.rst, first_placement.rst,
cell_counts.rst and first_route.rst in this folder. The DRC entry of route-1
is the router's count. The kit's deck and LVS, run by the sign-off command on
the GDS, passed as well. Hold before the clock tree is shown for
completeness only, since hold is repaired after the tree is built.
