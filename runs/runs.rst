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
signoff-1   5a14e90 (route-1)  whole sign-off +17.8    0        -72.3     --        0   8,032
route-2     c5f1e0d            GDS, extracted +33.5    0        +7.0 (FF) 0         0   7,440
signoff-2   c5f1e0d (route-2)  whole sign-off +33.5    0        +7.0      --        0   7,440
eco-1       c3d2165            GDS, extracted +35.3    0        +7.9 (FF) 0         0   7,440
signoff-3   c3d2165 (eco-1)    whole sign-off +35.3    0        +7.9      --        2   7,440
eco-2       212d9cb            GDS, extracted +35.3    0        +7.9 (FF) 0         0   7,440
signoff-4   212d9cb (eco-2)    whole sign-off +35.3    0        +7.9      --        0   7,440
signoff-5   212d9cb (eco-2)    whole sign-off +35.3    0        +7.9      --        0   7,440
drc seed 2  212d9cb (eco-2)    deck only      --       --       --        --        0   --
tree-3      047c483            clock trees    +16.1    0        +8.4 (FF) --        --  --
route-3     a25e719, clean     GDS, extracted +35.9    0        +7.3 (FF) 0         0   7,314
signoff-6   a25e719 (route-3)  whole sign-off +35.9    0        +7.3      --        0   7,314
late-1      a714533 (route-3)  GDS, extracted +34.9    0        +6.0 (FF) 0         0   7,321
signoff-7   a714533 (late-1)   whole sign-off +34.9    0        +6.0      --        0   7,321
late-2      a60d5ab (route-3)  GDS, extracted +35.0    0        +7.1 (FF) 0         0   7,320
signoff-8   091f87c (late-2)   whole sign-off +35.0    0        +7.1      --        0   7,320
route-4     a714533, clean-2   GDS, extracted +35.9    0        +7.3 (FF) 0         0   7,314
signoff-9   a714533 (route-4)  whole sign-off +35.9    0        +7.3      --        0   7,314
late-3      a60d5ab, clean-2   GDS, extracted +35.0    0        +7.1 (FF) 0         0   7,320
signoff-10  091f87c (late-3)   whole sign-off +35.0    0        +7.1      --        0   7,320
signoff-11  074bfac (late-3)   release run    +35.0    0        +7.1      --        0   7,320
signoff-12  074bfac (route-4)  release run    +35.9    0        +7.3      --        0   7,314
route-5     074bfac, release-1 GDS, extracted +35.9    0        +7.3 (FF) 0         0   7,314
signoff-13  074bfac (route-5)  whole sign-off +35.9    0        +7.3      --        0   7,314
=========== ================== ============== ======== ======== ========= ========= === ===================

The records are digit_stage_timing.rst, first_placement.rst,
cell_counts.rst, first_route.rst, signoff_1.rst, ir_layers.rst,
second_route.rst, eco_1.rst, clock_tree.rst, signoff_6.rst,
late_change.rst and release_1.rst in this folder. The DRC entry of a layout run is the router's count, and that of a
sign-off run the kit's deck. Hold
of a sign-off run is the worst over both modes and all corners. Hold before
the clock tree is shown for completeness only, since hold is repaired after
the tree is built. The sign-off figures of the latest whole run are kept in
signoff.csv, written by ``signoff run --record``. signoff-4 failed only on
a pending row under which nothing failed any more, and signoff-5, with that
row removed, gave SIGNOFF PASS (28 checks). route-3 and signoff-6 are one
``make signoff`` from a clean clone, which also ran every own check.
late-1 to late-4 are the late change (``mau_eco``) on route-3's final
database, or on route-4's and route-5's, which equal it bit for bit. late-1
failed equivalence on a wrongly reused net (late_change.rst). clean-2 was a
clean ``make signoff`` whose clone took three fixes while it ran, and
signoff-10 failed ``rebuilt`` and ``record`` only, on views and a record
committed after it started. signoff-11 and signoff-12 are ``signoff run
--release`` on the layouts of clean-2. release-1, a clean ``make signoff``
of commit 074bfac, had finished ``mau`` but not the late change when the
table was last written (release_1.rst).
