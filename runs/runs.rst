.. ==========================================================================
.. runs.rst
.. Table of the implementation runs of mau
.. ==========================================================================

=========
Run table
=========

1. Runs
=======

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
route-6     49c749d, release-2 GDS, extracted +35.9    0        +7.3 (FF) 0         0   7,314
signoff-14  49c749d (route-6)  whole sign-off +35.9    0        +7.3      --        0   7,314
late-4      49c749d, release-2 GDS, extracted +35.0    0        +7.1 (FF) 0         0   7,320
signoff-15  49c749d (late-4)   whole sign-off +35.0    0        +7.1      --        0   7,320
signoff-16  49c749d (route-6)  release run    +35.9    0        +7.3      --        0   7,314
signoff-17  49c749d (late-4)   release run    +35.0    0        +7.1      --        0   7,320
route-7     49c749d, release-3 GDS, extracted +35.9    0        +7.3 (FF) 0         0   7,314
signoff-18  49c749d (route-7)  whole sign-off +35.9    0        +7.3      --        0   7,314
late-5      49c749d, release-3 GDS, extracted +35.0    0        +7.1 (FF) 0         0   7,320
signoff-19  49c749d (late-5)   whole sign-off +35.0    0        +7.1      --        0   7,320
signoff-20  49c749d (route-7)  release run    +35.9    0        +7.3      --        0   7,314
signoff-21  49c749d (late-5)   release run    +35.0    0        +7.1      --        0   7,320
signoff-22  142a4f1 (late-5)   whole sign-off +35.0    0        +7.1      --        0   7,320
signoff-23  84fc476 (route-7)  release run    +35.9    0        +7.3      --        0   7,314
signoff-24  84fc476 (late-5)   release run    +35.0    0        +7.1      --        0   7,320
tree-1      3a3def5            clock tree     +16.1    0        +12.7 FF  --        --  --
tree-2      3a3def5 + trial    clock tree     +22.6    0        +13.3 FF  --        --  --
tree-3      3a3def5 + trial    clock tree     +14.7    0        +11.7 FF  --        --  --
tree-4      3a3def5 + trial    clock tree     +21.6    0        +11.6 FF  --        --  --
tree-5      3a3def5 + trial    clock tree     +45.2    0        +11.6 FF  --        --  --
tree-7      1949e9a            clock tree     +42.6    0        +8.5 (FF) --        --  --
route-8     0fd3002            GDS, extracted +39.3    0        +7.7 (FF) 0         0   --, core too wide
route-9     1cfb5da            GDS, extracted +26.0    0        -1.3 (FF) 0         0   --
pw-9        1cfb5da (route-9)  power and drop --       --       --        --        --  52.92 mW, VDD 1.52%
route-10    86b5882            GDS, extracted +27.3    0        +6.7 (FF) 0         0   7,292
signoff-25  378a8cf (route-10) whole sign-off +27.3    0        +6.7      --        0   7,292
late-6      378a8cf (route-10) GDS, extracted +22.0    0        +6.3 (FF) 0         0   --
signoff-26  e9636ad (late-6)   whole sign-off +22.0    0        +6.3      --        0   --
place-4     7994b43            placement      --       --       --        --        --  scan ports of 1.0
place-5     dd9aefc            placement      --       --       --        --        --  macro M5 straps
route-11    dd9aefc            GDS, extracted +42.1    0        +9.7 (FF) 0         0   --, port skew 40.6 ps
route-12    9a43167            GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
signoff-27  9a43167 (route-12) whole sign-off +46.4    0        +10.0     --        0   7,263
late-7      9a43167 (route-12) GDS, extracted +42.3    0        +9.9 (FF) 0         0   --
route-13    ed7d84c            GDS, extracted +34.8    0        -6.6 (FF) 0         0   --, not taken
signoff-28  c1ad034 (late-7)   whole sign-off +42.3    0        +9.9      --        0   7,269
signoff-29  d122093 (route-12) release run    +46.4    0        +10.0     --        0   7,263
signoff-30  027a867 (late-7)   release run    +42.3    0        +9.9      --        0   7,269
route-14    d122093, release-4 GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
signoff-31  d122093 (route-14) whole sign-off +46.4    0        +10.0     --        0   7,263
late-8      d122093, release-4 GDS, extracted +42.3    0        +9.9 (FF) 0         0   7,269
signoff-32  d122093 (late-8)   whole sign-off +42.3    0        +9.9      --        0   7,269
signoff-33  d122093 (route-14) release run    +46.4    0        +10.0     --        0   7,263
signoff-34  d122093 (late-8)   release run    +42.3    0        +9.9      --        0   7,269
metal-1     338933a (route-12) GDS, extracted +46.7    0        +9.9 (FF) 0         0   7,263
signoff-35  338933a (metal-1)  whole sign-off +46.7    0        +9.9      --        0   7,263
metal-2     ec13bd0 (late-7)   GDS, extracted +45.3    0        +9.7 (FF) 0         0   7,269
signoff-36  ec13bd0 (metal-2)  whole sign-off +45.3    0        +9.7      --        0   7,269
route-15    9971ead, release-5 GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
late-9      9971ead, release-5 GDS, extracted +42.3    0        +9.9 (FF) 0         0   7,269
metal-3     9971ead, release-5 GDS, extracted +43.9    0        +9.8 (FF) 0         0   7,263
signoff-37  9971ead (metal-3)  whole sign-off +43.9    0        +9.8      --        0   7,263
signoff-38  b2c5e15 (metal-3)  whole sign-off +43.9    0        +9.8      --        0   7,263
metal-4     b2c5e15, release-5 GDS, extracted +45.3    0        +9.7 (FF) 0         0   7,269
signoff-39  b2c5e15 (metal-4)  whole sign-off +45.3    0        +9.7      --        0   7,269
signoff-40  e0c9413 (metal-3)  whole sign-off +43.9    0        +9.8      --        0   7,263
signoff-41  b2c5e15 (metal-3)  release run    +43.9    0        +9.8      --        0   7,263
signoff-42  b2c5e15 (metal-4)  whole sign-off +45.3    0        +9.7      --        0   7,269
signoff-43  b2c5e15 (metal-4)  release run    +45.3    0        +9.7      --        0   7,269
metal-5     2e0f1bf (route-12) GDS, extracted +44.9    0        +10.0 FF  0         0   7,263
metal-6     2e0f1bf (late-7)   GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,269
signoff-44  2e0f1bf (metal-5)  whole sign-off +44.9    0        +10.0     --        --  7,263, stopped
signoff-45  2e0f1bf (metal-6)  whole sign-off +41.4    0        +9.9      --        --  7,269, stopped
metal-7     34a5cb2 (route-12) GDS, extracted +45.8    0        +10.0 FF  0         0   7,263
metal-8     34a5cb2 (late-7)   GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,269
signoff-46  34a5cb2 (metal-7)  whole sign-off +45.8    0        +10.0     --        0   7,263
signoff-47  34a5cb2 (metal-8)  whole sign-off +41.4    0        +9.9      --        0   7,269
route-16    34a5cb2, release-6 GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
late-10     34a5cb2, release-6 GDS, extracted +42.3    0        +9.9 (FF) 0         0   7,269
metal-9     34a5cb2, release-6 GDS, extracted +45.8    0        +10.0 FF  0         0   7,263
metal-10    34a5cb2, release-6 GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,269
signoff-48  34a5cb2 (metal-9)  release run    +45.8    0        +10.0     --        0   7,263
signoff-49  34a5cb2 (metal-10) release run    +41.4    0        +9.9      --        0   7,269
route-17    383949b, release-7 GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
late-11     383949b, release-7 GDS, extracted +42.3    0        +9.9 (FF) 0         0   7,269
metal-11    383949b, release-7 GDS, extracted +45.8    0        +10.0 FF  0         0   7,263
metal-12    383949b, release-7 GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,269
signoff-50  383949b (metal-11) release run    +45.8    0        +10.0     --        0   7,263
signoff-51  383949b (metal-12) release run    +41.4    0        +9.9      --        0   7,269
exit-1      79c615b (metal-11) GDS, extracted +45.8    0        +10.0 FF  0         0   7,276
exit-2      79c615b (metal-12) GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,281
signoff-52  before 79c615b     whole sign-off +45.8    0        +10.0     --        0   7,276, record failed
signoff-53  before 79c615b     whole sign-off +41.4    0        +9.9      --        0   7,281, record failed
signoff-54  before 79c615b     whole sign-off +45.8    0        +10.0     --        0   7,276
signoff-55  before 79c615b     whole sign-off +41.4    0        +9.9      --        --  7,281, routing error
route-18    ba18468, release-8 GDS, extracted +46.4    0        +10.0 FF  0         0   7,263
late-12     ba18468, release-8 GDS, extracted +42.3    0        +9.9 (FF) 0         0   7,269
metal-13    ba18468, release-8 GDS, extracted +45.8    0        +10.0 FF  0         0   7,263
metal-14    ba18468, release-8 GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,269
exit-3      ba18468, release-8 GDS, extracted +45.8    0        +10.0 FF  0         0   7,276
exit-4      ba18468, release-8 GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,281
signoff-56  ba18468 (exit-3)   release run    +45.8    0        +10.0     --        0   7,276
signoff-57  ba18468 (exit-4)   release run    +41.4    0        +9.9      --        0   7,281
signoff-58  ba18468 (exit-3)   whole sign-off +45.8    0        +10.0     --        0   7,276
signoff-59  ba18468 (exit-4)   whole sign-off +41.4    0        +9.9      --        0   7,281
route-19    3a8fd50, dev build GDS, extracted --       --       --        --        --  --
late-13     3a8fd50, dev build GDS, extracted --       --       --        --        --  --
metal-15    3a8fd50, dev build GDS, extracted --       --       --        --        --  --
metal-16    3a8fd50, dev build GDS, extracted --       --       --        --        --  --
exit-5      3a8fd50, dev build GDS, extracted +45.8    0        +10.0 FF  0         0   7,276
exit-6      3a8fd50, dev build GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,281
port-1      bb67b0e (exit-5)   not finished   --       --       --        --        --  --
port-2      bb67b0e (exit-6)   not finished   --       --       --        --        --  --
route-20    9e1b3ea, dev build GDS, extracted --       --       --        --        --  --
late-14     9e1b3ea, dev build GDS, extracted --       --       --        --        --  --
metal-17    9e1b3ea, dev build GDS, extracted --       --       --        --        --  --
metal-18    9e1b3ea, dev build GDS, extracted --       --       --        --        --  --
exit-7      9e1b3ea, dev build GDS, extracted +45.8    0        +10.0 FF  0         0   7,276
exit-8      9e1b3ea, dev build GDS, extracted +41.4    0        +9.9 (FF) 0         0   7,281
port-3      7edf803 (exit-7)   GDS, extracted +37.6    0        +9.8 (FF) 0         0   --, fails sign-off
port-4      7edf803 (exit-8)   not finished   --       --       --        --        0   --
signoff-60  3e3d0e0 (port-3)   whole sign-off --       --       -49.2     --        --  --, equiv and gatesim fail
port-5      5944054 (exit-7)   GDS, extracted +41.5    0        +8.8 (FF) 0         0   7,347, fails sign-off
port-6      4560320 (exit-8)   not finished   --       --       --        --        0   --
signoff-61  4560320 (port-5)   whole sign-off +41.5    0        +9.8 (FF) --        0   7,347, clocks and record fail
port-7      fec8b1e (exit-7)   GDS, extracted +47.4    0        +6.3 (FF) 0         0   7,347
signoff-62  fec8b1e (port-7)   whole sign-off +47.4    0        +9.9 (FF) --        0   7,347, SIGNOFF PASS
port-8      77edcab (exit-8)   GDS, extracted +43.0    0        +4.5 (FF) 0         0   7,352
signoff-63  77edcab (port-8)   whole sign-off +43.0    0        +9.8 (FF) --        0   7,352, SIGNOFF PASS
=========== ================== ============== ======== ======== ========= ========= === ===================

2. Notes
========

The DRC entry of a layout run is the router's count, and that of a sign-off
run the kit's deck. Hold of a sign-off run is the worst over both modes and
all corners. Hold before the clock tree is shown for completeness only,
because hold is repaired after the tree is built. The sign-off figures of
the latest whole run are kept in signoff.csv, written by ``signoff run
--record``.

Sign-off reports some checks as not applicable, each with its reason. The
lock check has no locked copy to compare in a clone (it passes in the
working tree), the frozen check has no frozen start in ``mau``, the kit has
no antenna rules, no macro is a hardened block with a level of its own, and
no planted fault is configured.

signoff-4 failed only on a pending row under which nothing failed any more,
and signoff-5, with that row removed, gave SIGNOFF PASS (28 checks). route-3
and signoff-6 are one ``make signoff`` from a clean clone, which also ran
the project checks. late-1 to late-5 are the late change (``mau_eco``) on
the final database of route-3, or on those of route-4, route-6 and route-7,
which equal it bit for bit. late-1 failed equivalence on a wrongly reused
net (Late change layout and sign-off, section 3). clean-2 was a clean ``make
signoff`` whose clone took three fixes while it ran, and signoff-10 failed
``rebuilt`` and ``record`` only, on views and a record committed after it
started. signoff-11 and signoff-12 are ``signoff run --release`` on the
layouts of clean-2. release-1, a clean ``make signoff`` of commit 074bfac,
was stopped in its late change. release-2, a clean ``make signoff`` of
commit 49c749d, gave SIGNOFF PASS on both configurations, and signoff-16 and
signoff-17 are ``signoff run --release`` on its layouts, but its machine was
shut down before its last two project checks, and its logs were lost.
release-3, a clean ``make signoff`` of the same commit on a new machine, is
the release run of release 1.0, and signoff-20 and signoff-21 are ``signoff
run --release`` on its layouts (Clean rebuilds of mau and mau_eco, sections
4 and 5). signoff-22 is the whole sign-off run of ``mau_eco`` on late-5 at
commit 142a4f1, which adds a part to the late change's bench, and wrote its
figures to signoff.csv (Late change layout and sign-off, section 4).
signoff-23 and signoff-24 are ``signoff run --release`` on route-7 and
late-5 from the working tree, where the lock check compares the locked
copy.

The tree runs are the clock tree trials of release 1.1, route-8 to route-10
are its first layouts, and pw-9 is the power and drop run on route-9
(Hand-off checks of release 1.1, sections 2 to 5). route-8 failed the
comparison with release 1.0 on a wider core, route-9 failed hold by 1.3 ps
at FF, and route-10 is route-9 with hold repaired in the ECO stage.
signoff-25, the whole sign-off run on route-10, gave SIGNOFF FAIL on
``rebuilt`` and ``record`` only, because views/ and signoff.csv hold release
1.0's. route-10's scan ports differ from release 1.0's, and place-4 is the
placement with the fix (section 6 of the same record). late-6 is the late
change on route-10, and signoff-26, its whole sign-off run, failed
``rebuilt`` and ``record`` only, for the same reasons and because its views
were not built.

place-5 is the placement with the macros' own M5 straps, and route-11 the
layout on it with the new SRAM taps and feed buffer places; its port
register skew of 40.6 ps failed the project's clock report. route-12 is
route-11 with port clock buffers put in by the ECO stage, and is the layout
of release 1.1. signoff-27 (``mau``, SIGNOFF PASS) and signoff-28
(``mau_eco`` on late-7) are whole sign-off runs with ``--record``, whose
figures signoff.csv holds. route-13 tried the core's M5 straps every 2.7 um
for the drop and was not taken (Hand-off checks of release 1.1, section 8). signoff-29 and signoff-30 are ``signoff run --release`` on route-12 and
late-7 from the working tree, where the lock check compares the locked
copy. Both gave SIGNOFF PASS, with the drop by layer still open in
signoff/pending as a project row. release-4, a clean ``make signoff`` of
commit d122093 beside the locked copy, is the release run of release 1.1.
Its route-14 and late-8 equal route-12 and late-7 byte for byte, signoff-31
and signoff-32 are its whole sign-off runs, and signoff-33 and signoff-34
are ``signoff run --release`` on its layouts (Hand-off checks of release
1.1, section 9).

metal-1 and metal-2 are the development runs of the release 1.2 metal
change, on route-12 without the rail feeds and on late-7 with them
(Release 1.2 metal change, section 4). signoff-35, the whole sign-off run
on metal-1, failed only ``rebuilt``, since no views were built for it, and
passed ``frozen`` with the layers V7, M8, V8 and M9. signoff-36 on metal-2
failed the grant run in the bench, coverage, mutants and gate simulation,
because its reads in test mode expected release 1.1's behaviour, and
``rebuilt``, ``goals`` and ``record`` with it. The grant run's 1.2 copy
was changed to expect the held words.
release-5 is the release run of release 1.2 (Release 1.2 metal change,
section 6). Its first part, a clean ``make signoff`` of 9971ead beside the
locked copy, rebuilt route-12 and late-7 byte for byte as route-15 and
late-9, built metal-3 and signed it off as signoff-37, which failed only
``rebuilt`` on release 1.1's timing models in views/mau, and then stopped
in the late change's RTL copy on a race of two patch steps under ``make
-j2``. Its second part, ``make signoff`` at b2c5e15 in the same clone,
reused every stage whose inputs were unchanged, signed off metal-3 again
as signoff-38 and built metal-4, equal to metal-2 byte for byte, signed
off as signoff-39. Both gave SIGNOFF PASS, and every project check passed
but the macro window check of ``mau_eco``, which simulates the frozen bench,
and its bank clock gate check, whose bench did not compile (found in
release-6).

metal-5 to metal-8 are the development runs of release 1.3 (Release 1.3
metal change). metal-5 and metal-6 routed the change with every other wire
held, 202 and 205 nets, with all nine ``test_mode`` inverters on the port
buffer's net. signoff-44 and signoff-45, their whole sign-off runs, failed
``electrical`` on that net's slew (0.49 ns at SS against 0.32 ns) and were
stopped after ``macros``, every other check up to then having passed,
``frozen`` with V6 and M7 held. metal-7 and metal-8 repeat ``test_mode`` with
a spare AND2. signoff-46 and signoff-47 are ``signoff run --record`` on them,
which gave SIGNOFF PASS with 31 checks and renewed runs/signoff.csv.
release-6 and release-7 are the release runs of release 1.3 (Release 1.3
metal change, section 7), of commits 34a5cb2 and 383949b. Each rebuilt
route-12, late-7, metal-7 and metal-8 byte for byte, and each gave SIGNOFF
PASS for both configurations with the release bars. release-6 exited 2 on
the bank clock gate check of ``mau_eco`` alone, whose bench 383949b mends.
release-7 exited 0 in 2 h 45 min, with every project check passed.
signoff-40 and signoff-42 are ``signoff run --record`` on metal-3 and
metal-4 from the working tree, and signoff-41 and signoff-43 ``signoff run
--release`` on them.

exit-1 and exit-2 are the development runs of release 1.4 (Release 1.4 exit
change), made with the layout stage of commit 79c615b on metal-11 and
metal-12. signoff-52 and signoff-53, their whole sign-off runs from the
working tree, passed every check but ``record``, since runs/signoff.csv
still held release 1.3's figures. signoff-54 and signoff-55 are ``signoff
run --record`` on them: signoff-54 gave SIGNOFF PASS, and signoff-55 wrote
its figures but ended ``routing`` with an error, its router killed for
memory while other runs shared the machine. release-8 is the release run of
release 1.4, of commit ba18468. It rebuilt route-12, late-7, metal-11 and
metal-12 as route-18, late-12, metal-13 and metal-14, and exit-1 and exit-2
as exit-3 and exit-4, each final database equal byte for byte, and gave
SIGNOFF PASS for both configurations with the release bars (signoff-56 and
signoff-57). It exited 2 in 3 h 03 min on one project check, the clock
insertion of ``mau_eco`` at SS (300.6 ps against the plan's 300 ps).
signoff-58 and signoff-59 are ``signoff run --record`` on exit-3 and exit-4
in release-8's clone. Both gave SIGNOFF PASS with 31 checks, and the
runs/signoff.csv that they wrote equals the committed one figure for figure.
The layout picture of release 1.4 is mau_eco_routed_1_4.png, the
final layout of exit-4 (commit ba18468).

route-19, late-13, metal-15, metal-16, exit-5 and exit-6 rebuilt releases
1.1 to 1.4 in the development build folder on a new build machine, from
commit 3a8fd50. exit-5 and exit-6 equal exit-3 and exit-4 byte for byte
(sha256 of the final database de1116ad2c3ca857... and bad39d817abfb9fe...),
so their figures are those of exit-3 and exit-4. The figures of the four
earlier stages were not read. port-1 and port-2 are the
layout stage of release 1.5 (Release 1.5 port change) on exit-5 and exit-6.
Both were stopped after their detailed routes had stalled at 4,449 and
4,864 markers.

route-20, late-14, metal-17, metal-18, exit-7 and exit-8 rebuilt releases
1.1 to 1.4 once more in the development build folder, on another new build
machine, from commit 9e1b3ea. exit-7 and exit-8 again equal exit-3 and
exit-4 byte for byte, so their figures are those of exit-3 and exit-4, and
the figures of the four earlier stages were not read. port-3 and port-4
are the layout stage of release 1.5 with the whole route (Release 1.5 port
change, section 2.2) on exit-7 and exit-8. port-3's intermediate database
and change report were deleted by a fault of ``make port-checks`` (same
record, section 2.3). signoff-60 is ``signoff run`` on a linked copy of
port-3's final files, with the views of release 1.5 under views/mau in the
working tree. Its equivalence check and gate simulation fail, and it was
not waited for past its timing checks (same record, section 2.4). port-3's
timing entries are those of its own final report.

port-5 and port-6 are the stage with the binding and names mended (Release
1.5 port change, sections 2.5 to 2.7) on exit-7 and exit-8. port-6 routed
but stopped before writing its database. signoff-61 is ``make
port-checks`` on port-5, with port-5's views under views/mau in the working
tree; only the clock slew of 19 new flops and the record of the wire
length failed. port-5's timing entries are those of its own final report.
port-7 is the stage with the new flops moved to their leaves, on exit-7,
and signoff-62 is ``make port-checks SIGNOFF_FLAGS=--record`` on it, which
signed ``mau`` of release 1.5 off and renewed its figures in signoff.csv
(Release 1.5 port change, section 2.8).
port-8 is the same stage on exit-8, run at commit 77edcab, which changes
no stage file of fec8b1e, and signoff-63 is ``make port-checks
PORT_DESIGN=mau_eco SIGNOFF_FLAGS=--record`` on it, which signed
``mau_eco`` of release 1.5 off and renewed its figures in signoff.csv
(same record, section 2.9). The timing entries of port-7 and port-8 are
those of their own final reports, which leave the new cells' parasitics
unread.

The pictures in this folder are the placed layout of place-2
(mau_placed.png, commit e40f993), the final layout of route-3
(mau_routed.png, commit a25e719), the final layout of late-2
(mau_eco_routed.png), the final layout of route-12, release 1.1
(mau_routed_1_1.png, commit 9a43167), the final layout of late-8 of
release-4 (mau_eco_routed_1_1.png, commit d122093), the final layout of
metal-4 of release-5 (mau_eco_routed_1_2.png, commit b2c5e15), the
final layout of port-7 of release 1.5 (mau_routed_1_5.png, commit fec8b1e)
and the final layout of port-8 of release 1.5 (mau_eco_routed_1_5.png,
commit 77edcab).

The run records in this folder are listed below by title.

- Digit stage timing, stage alone
- First placement runs
- Cell counts by stage count
- First routed layout
- First whole sign-off run
- Static drop by layer group
- Second routed layout
- Slew repair on route-2
- Clock tree and insertion
- Clean rebuild and sign-off (route-3)
- Late change layout and sign-off
- Clean rebuilds of mau and mau_eco
- Hand-off checks of release 1.1
- Release 1.2 metal change
- Release 1.3 metal change
- Release 1.4 exit change

3. Figures of release 1.0
==========================

The figures of release 1.0 are listed below, from release-3 at commit
49c749d: signoff-18 (``mau``, route-7), signoff-19 (``mau_eco``, late-5) and
the project checks of the same run, except the count of foreign or
inactive reads, which is from signoff-22. The figures of release 1.1 are
in section 4, those of releases 1.2 and 1.3 in section 5, and those of
release 1.4 in the README.

.. list-table:: Release 1.0
   :header-rows: 1
   :widths: 22 14 32 32

   * - Target
     - Limit
     - ``mau`` 1.0
     - ``mau_eco`` 1.0
   * - Setup, func, SS / TT / FF
     - 0 ps
     - +35.9 / +369.1 / +526.3 ps
     - +35.0 / +368.0 / +527.3 ps
   * - Hold, func, SS / TT / FF
     - 0 ps
     - +31.5 / +19.8 / +7.3 ps
     - +31.2 / +19.6 / +7.1 ps
   * - Setup and hold, shift
     - 0 ps
     - setup +6.21 ns, hold +7.3 ps FF
     - setup +6.21 ns, hold +7.1 ps FF
   * - 2,048-bit MUL at S = 2
     - 2,350 cycles
     - 2,213 (dependent stream)
     - 2,213
   * - 1,024-bit MUL at S = 2
     - 650 cycles
     - 605 (dependent stream)
     - 605
   * - Interrupt after last result word
     - 4 cycles
     - 1
     - 1
   * - Cycle spread over operands
     - 0
     - 0
     - 0, and 0 between a gated command and its twin
   * - Foreign or inactive reads
     - zeros
     - (frozen behaviour, reads the bank)
     - 225 of 225 read as zeros (209 of 209 in signoff-19)
   * - Workload power, TT
     - 65 mW (release 1.1 goal)
     - 97.69 mW
     - 97.70 mW
   * - Cells
     - about 48,000
     - 45,185 logic cells at S = 2 (47,747 with buffers), 53,258 placed
     - 45,335 logic cells (47,888 with buffers), 53,282 placed (40 added, 16 removed)
   * - Die area
     - at most 28,300 um2
     - 28,283 um2 (187.06 x 151.20 um)
     - same outline, pins and macro places
   * - clk insertion
     - 300 ps
     - 257.9 ps SS, 189.7 ps FF
     - 257.9 ps SS, 189.7 ps FF
   * - clk skew at port registers
     - 30 ps
     - 18.3 ps SS, 19.4 ps FF
     - 18.6 ps SS, 19.4 ps FF
   * - SRAM lead over its registers
     - 30 ps (plan)
     - -11.3 ps least, 27.5 ps mean
     - (tree of ``mau``)
   * - SLVT share
     - at most 32%
     - 1.40% (of 53,258 cells)
     - 1.40% (of 53,282 cells)
   * - Starting utilization
     - 52%
     - 51.7%
     - (outline of ``mau``)
   * - Aspect ratio
     - 1:1 to 1.4:1
     - 1.24 (core 182.74 x 146.88 um)
     - (outline of ``mau``)
   * - Static IR drop
     - 3% per rail, 2.0% block goal
     - VDD 2.30%, VSS 2.65% at 97.7 mW
     - VDD 2.30%, VSS 2.63% at 97.7 mW
   * - Drop from M7 down
     - 0.7% (plan)
     - VDD 0.79%, VSS 1.51%
     - VDD 0.79%, VSS 1.49%
   * - DRC, LVS
     - no error
     - pass (kit deck, LVS 7 of 7)
     - pass (kit deck, LVS 7 of 7)

4. Figures of release 1.1
==========================

The figures of release 1.1 are listed below, from release-4 at commit
d122093: signoff-31 (``mau``, route-14), signoff-32 (``mau_eco``, late-8)
and the project checks of the same run, except the power at SS and FF,
taken on a copy of route-12's final database (pw-12-ss, pw-12-ff). The
figures of releases 1.2 and 1.3 are in the README.

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 22 14 32 32

   * - Target
     - Limit
     - ``mau`` 1.1
     - ``mau_eco`` 1.1
   * - Setup, func, SS / TT / FF
     - 0 ps
     - +46.4 / +385.1 / +506.2 ps
     - +42.3 / +381.5 / +505.3 ps
   * - Hold, func, SS / TT / FF
     - 0 ps
     - +34.1 / +17.9 / +10.0 ps
     - +34.0 / +17.7 / +9.9 ps
   * - Setup and hold, shift
     - 0 ps
     - setup +6.12 ns, hold +10.0 ps FF
     - setup +6.11 ns, hold +9.9 ps FF
   * - Macro enables in test mode
     - 0 while ``test_mode`` is 1
     - (follow the shifted flops)
     - (follow the shifted flops)
   * - Banks through test mode
     - kept (release 1.2)
     - not kept
     - not kept
   * - 2,048-bit MUL at S = 2
     - 2,350 cycles
     - 2,213
     - 2,213
   * - 1,024-bit MUL at S = 2
     - 650 cycles
     - 605
     - 605
   * - Interrupt after last result word
     - 4 cycles
     - 1
     - 1
   * - Cycle spread over operands
     - 0
     - 0
     - 0, and 0 between a gated command and its twin
   * - Foreign or inactive reads
     - zeros
     - (reads the bank)
     - 228 of 228 read as zeros
   * - Workload power, TT
     - 65 mW (goal)
     - 52.96 mW (50.30 SS, 59.58 FF)
     - 52.96 mW
   * - Cells
     - about 48,000
     - 45,305 logic cells (47,867 with buffers), 52,493 placed
     - 45,455 logic cells (48,008 with buffers), 52,513 placed
   * - Die area
     - at most 28,300 um2
     - 28,283 um2; outline, pins, pin order and macro places equal 1.0's
     - the same
   * - clk insertion
     - 300 ps
     - 295.7 ps SS, 216.9 ps FF
     - (tree of ``mau``)
   * - clk skew at port registers
     - 30 ps
     - 15.1 ps SS, 16.5 ps FF
     - 18.5 ps SS, 20.3 ps FF
   * - SRAM lead over its registers
     - 30 ps (plan)
     - 49.7 ps least, 80.2 ps mean
     - (tree of ``mau``)
   * - SLVT share
     - at most 32%
     - 1.36% (of 52,493 cells)
     - 1.36% (of 52,513 cells)
   * - Starting utilization, aspect ratio
     - 52%, 1:1 to 1.4:1
     - 51.8%, 1.24
     - (outline of ``mau``)
   * - Static IR drop
     - 3% per rail, 2.0% block goal
     - VDD 1.40%, VSS 1.53%
     - VDD 1.40%, VSS 1.53%
   * - Drop from M7 down
     - 0.7% (plan)
     - VDD 0.76%, VSS 1.02% (listed miss)
     - VDD 0.76%, VSS 1.02% (listed miss)
   * - DRC, LVS
     - no error
     - pass (kit deck, LVS 7 of 7)
     - pass

5. Figures of releases 1.2 and 1.3
==================================

The figures of releases 1.2 and 1.3 are listed below. Those of release 1.2
come from release-5 at commit b2c5e15, from signoff-38 (``mau``, metal-3),
signoff-39 (``mau_eco``, metal-4) and the project checks of the same run.
Those of release 1.3 come from release-7 at commit 383949b, from signoff-50
(``mau``, metal-11), signoff-51 (``mau_eco``, metal-12) and the project
checks of the same run.

.. list-table:: Releases 1.2 and 1.3
   :header-rows: 1
   :widths: 20 12 17 17 17 17

   * - Target
     - Limit
     - ``mau`` 1.2
     - ``mau_eco`` 1.2
     - ``mau`` 1.3
     - ``mau_eco`` 1.3
   * - Setup, func, SS / TT / FF
     - 0 ps
     - +43.9 / +380.7 / +557.2 ps
     - +45.3 / +383.7 / +554.2 ps
     - +45.8 / +384.7 / +505.2 ps
     - +41.4 / +380.8 / +506.3 ps
   * - Hold, func, SS / TT / FF
     - 0 ps
     - +33.9 / +17.6 / +9.8 ps
     - +34.0 / +17.6 / +9.7 ps
     - +34.3 / +17.9 / +10.0 ps
     - +34.1 / +17.7 / +9.9 ps
   * - Setup and hold, shift
     - 0 ps
     - setup +6.12 ns, hold +9.8 ps FF
     - setup +6.12 ns, hold +9.7 ps FF
     - setup +6.11 ns, hold +10.0 ps FF
     - setup +6.11 ns, hold +9.9 ps FF
   * - Setup SS and hold FF against release 1.1
     - at least 1.1's
     - -2.5 / -0.2 ps
     - +3.0 / -0.2 ps
     - -0.6 / 0.0 ps
     - -0.9 / 0.0 ps
   * - Macro enables in test mode
     - 0 while ``test_mode`` is 1
     - 24 of 24 constant 0 in shift, timed through their gates in func
     - the same
     - the same
     - the same
   * - Banks through test mode
     - kept
     - kept: test-mode bench passes in RTL and gates
     - kept: the same
     - kept: the same
     - kept: the same
   * - 2,048-bit MUL at S = 2
     - 2,350 cycles
     - 2,213
     - 2,213
     - 2,213
     - 2,213
   * - 1,024-bit MUL at S = 2
     - 650 cycles
     - 605
     - 605
     - 605
     - 605
   * - Interrupt after last result word
     - 4 cycles
     - 1
     - 1
     - 1
     - 1
   * - Cycle spread over operands
     - 0
     - 0
     - 0, and 0 between a gated command and its twin
     - 0
     - 0, and 0 between a gated command and its twin
   * - Foreign or inactive reads
     - zeros
     - (reads the bank)
     - 228 of 228 read as zeros
     - (reads the bank)
     - 228 of 228 read as zeros
   * - Workload power, TT
     - 65 mW (goal)
     - 52.96 mW
     - 52.97 mW
     - 52.97 mW
     - 52.97 mW
   * - Cells
     - about 48,000
     - release 1.1's 52,493 placed (45,305 logic), none added, moved, resized or removed, 33 spares wired
     - release 1.1's 52,513, 33 spares wired
     - the same, 30 spares wired
     - the same, 30 spares wired
   * - Nets with new wires
     - (as few as the change needs)
     - 21,145 (21,141 in [frozen])
     - 21,064 (21,061)
     - 199 (201)
     - 202 (204)
   * - Masks changed from release 1.1
     - (as few as the change needs)
     - 13: M1 to M7, V1 to V6
     - 13, the same
     - 11: M1 to M6, V1 to V5
     - 11, the same
   * - Die area
     - at most 28,300 um2
     - 28,283 um2; outline, pins, pin order and macro places equal 1.0's
     - the same
     - the same, equal to 1.0's, 1.1's and 1.2's (``make check-release``)
     - the same
   * - clk insertion
     - 300 ps
     - 293.1 ps SS, 212.5 ps FF
     - 296.3 ps SS, 216.7 ps FF
     - 295.9 ps SS, 217.1 ps FF
     - 296.2 ps SS, 219.3 ps FF
   * - clk skew at port registers
     - 30 ps
     - 17.6 ps SS, 18.4 ps FF
     - 16.0 ps SS, 17.0 ps FF
     - 15.3 ps SS, 16.6 ps FF
     - 18.5 ps SS, 20.3 ps FF
   * - SRAM lead over its registers
     - 30 ps (plan)
     - 48.9 ps least, 79.1 ps mean
     - 48.7 ps least, 79.5 ps mean
     - 49.9 ps least, 80.2 ps mean
     - 48.1 ps least, 80.4 ps mean
   * - SLVT share
     - at most 32%
     - 1.36% (of 52,493 cells)
     - 1.36% (of 52,513 cells)
     - 1.36% (the same cells)
     - 1.36% (the same cells)
   * - Starting utilization, aspect ratio
     - 52%, 1:1 to 1.4:1
     - 51.8%, 1.24
     - (outline of ``mau``)
     - the same
     - the same
   * - Static IR drop
     - 3% per rail, 2.0% block goal
     - VDD 1.39%, VSS 1.35%
     - VDD 1.40%, VSS 1.35%
     - VDD 1.40%, VSS 1.35%
     - VDD 1.40%, VSS 1.35%
   * - Drop from M7 down
     - 0.7% (plan)
     - VDD 0.45%, VSS 0.51% (working bank T)
     - VDD 0.45%, VSS 0.51%
     - VDD 0.45%, VSS 0.51% (working bank T)
     - VDD 0.45%, VSS 0.51%
   * - DRC, LVS
     - no error
     - pass (kit deck, LVS 7 of 7)
     - pass
     - pass, 0 router markers
     - pass, 0 router markers

6. Release history
==================

The releases are listed below with their commits and release runs. Each is
rebuilt by ``make signoff`` in a clean checkout of its commit.

======= ======== =========== ===================================================
Release Commit   Release run Change
======= ======== =========== ===================================================
1.0     49c749d  release-3   First release of ``mau`` and ``mau_eco``
1.1     d122093  release-4   New clock tree, the macros' own M5 straps, SRAM
                             taps and port clock buffers (route-12)
1.2     b2c5e15  release-5   Metal-only change: spare gates hold the macro
                             enables in test mode, rail feeds at the drop
                             hotspot. Every signal net routed again
1.3     383949b  release-7   Release 1.2's change again with every other wire
                             held, 11 masks against 13
1.4     ba18468  release-8   Exit reset when ``test_mode`` falls, with new
                             cells on release 1.3's final layouts
======= ======== =========== ===================================================

Release 1.2's release run, release-5, exited 2: the macro window check and
the bank clock gate check of ``mau_eco`` failed, the second found only in
release-6 (Plan review findings, row H18), so no single ``make signoff`` of
b2c5e15 from an empty build folder has passed. release-6, of commit
34a5cb2, exited 2 on the bank clock gate check of ``mau_eco`` alone, whose
bench commit 383949b mends. release-7 rebuilt release-6's layouts byte for
byte and exited 0. The commits after 383949b and before the release 1.4
work changed records and added the split of the port capacitance changes
(88062d3), and no layout. release-8 rebuilt release 1.3 byte for byte and
made release 1.4's change, but exited 2 on the clock insertion of
``mau_eco``, so release 1.4 is not released.
