.. ==========================================================================
.. release_1.rst
.. Clean rebuilds of mau and mau_eco before release
.. ==========================================================================

==========================================
Clean rebuilds of mau and mau_eco
==========================================

1. clean-2
==========

clean-2 was one ``make signoff`` from a fresh clone of commit a714533, with
``build/`` linked to a new, empty folder and 8 threads, the first with the
late change in it. It rebuilt ``mau`` from the committed files alone to GDS
(route-4), built its hand-off views, ran its whole sign-off run (signoff-9)
and the project checks, then made the late change on route-4's final database
(late-3), built the views of ``mau_eco``, and ran its sign-off run
(signoff-10) and the same project checks on that layout. It ended with exit code
2 after 9,852 s.

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 18.3 ps (target 30)
   Error: ir_layers.tcl, 98 ir_layers: no sources.VDD in .../signoff/mau.toml
   SIGNOFF FAIL mau_eco (not signed off): 28 passed; failed: rebuilt, record
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (160 s)
   PASS  slvt_share: SLVT is 1.40% of 53282 standard cells, limit 32%
   PASS  clock_report: clk skew at 153 port registers at slow is 18.6 ps (target 30)

route-4's final database has the checksum of route-3's, and late-3's that of
late-2's. Three faults came up while it ran, and their fixes were pulled
into its clone before the stages that read them.

- The cone copy of late-1 had taken a wrong enable net for five contexts
  (Late change layout and sign-off, section 3). The fix (a60d5ab) was pulled before the late change
  started.
- The drop-by-layer check stopped with ``no sources.VDD``, because the feed
  points had moved into signoff/mau_common.toml, which the script did not
  read. It failed on ``mau`` in that run. The fix (492ac36) was pulled
  before the project checks of the late change, and the check on ``mau``
  was run again on its own in the same clone, where it gave the figures of
  Static drop by layer group, section 6.
- The [frozen] table lacked the exception for the inverter that
  legalization moved in late-2 (091f87c).

The views of ``mau_eco`` and its row in runs/signoff.csv (074bfac) were
committed after its sign-off run had started, so signoff-10 failed
``rebuilt`` and ``record`` on missing files, and passed every other check.

The stage times of clean-2 at 8 threads are listed below.

=========================== ========== =========== ===========
Stage                       ``mau``    ``mau_eco`` Peak memory
=========================== ========== =========== ===========
Synthesis                   1.8 min    2.3 min     0.4 GB
Floorplan and grid          1.1 min    --          1.2 GB
Placement                   7.2 min    --          1.0 GB
Clock trees                 3.9 min    --          1.2 GB
Routing                     29.1 min   --          23.0 GB
ECO stage or late change    26.0 min   34.4 min    23.6 GB
Finish and timing reports   3.5 min    3.9 min     2.0 GB
=========================== ========== =========== ===========

2. Release runs
===============

``signoff run --release`` ran on both configurations in the clone of clean-2
once it was brought to commit 074bfac, on route-4 and late-3.

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 30 passed; not applicable: lock, antenna, levels, faults

signoff-11 (``mau_eco``) took 18 minutes and signoff-12 (``mau``) 17. Both
compared their figures with runs/signoff.csv and passed ``record``. The lock
check reads N/A in a clone, which has no locked copy beside it, and passes
in the working tree.

3. release-1
============

release-1 is one ``make signoff`` from a fresh clone of commit 074bfac, which
holds every fix above, with ``build/`` on a new, empty folder. Its routing
took 44 minutes, against 29 in clean-2, because the release runs and a CI
rehearsal ran beside it. route-5's final database has the checksum of
route-3's, and signoff-13 gave SIGNOFF PASS.

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (158 s)
   PASS  reset_xprop: no unknown output after the resets (0 s)
   PASS  slvt_share: SLVT is 1.40% of 53258 standard cells, limit 32%
   PASS  check_utilization: 4 passed, 0 failed
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 18.3 ps (target 30)
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.56% and 0.79%.
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.15% and 1.51%.

Each project check on ``mau`` passed, the drop by layer included, with the
figures of Static drop by layer group, section 6. The late change of
release-1 was stopped before it ended, so the run is
incomplete and is not the release run.

4. release-2
============

release-2 is one ``make signoff`` from a fresh clone of commit 49c749d, with
``build/`` on a new, empty folder and 8 threads. It rebuilt ``mau`` to GDS
(route-6), built its hand-off views, and ran its whole sign-off run
(signoff-14), the project checks and the drop by layer. It then made the late
change on route-6's final database (late-4), built the views of ``mau_eco``,
and ran its sign-off run (signoff-15). route-6's final database has the
checksum of route-3's (9acfaeb1), and late-4's that of late-2's (760f6b04).
``signoff run --release`` ran on both final layouts in the same clone,
``mau`` (signoff-16) beside the late change and ``mau_eco`` (signoff-17)
beside signoff-15.

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 30 passed; not applicable: lock, antenna, levels, faults

The machine that ran it was shut down while ``make`` was in the clock
report and the drop by layer of ``mau_eco``, so the command never ended
and its build folder and logs were lost with the machine. Its clock report
and drop by layer on ``mau_eco`` were not seen. release-2 is therefore not
the release run. A first start at commit cc16a3a had been stopped in
placement, so that the release would hold the comment changes of 49c749d.

The stage times of release-2 at 8 threads are listed below. A CI rehearsal
ran beside its first 20 minutes, and signoff-16 beside the late change.

=========================== ========== =========== ===========
Stage                       ``mau``    ``mau_eco`` Peak memory
=========================== ========== =========== ===========
Synthesis                   2.5 min    2.1 min     0.4 GB
Floorplan and grid          1.6 min    --          1.2 GB
Placement                   8.3 min    --          1.0 GB
Clock trees                 3.2 min    --          1.2 GB
Routing                     32.3 min   --          23.4 GB
ECO stage or late change    29.8 min   28.1 min    23.5 GB
Finish and timing reports   4.5 min    3.9 min     1.9 GB
=========================== ========== =========== ===========

5. release-3
============

release-3 is the release run of release 1.0. It is one ``make signoff`` from
a fresh clone of commit 49c749d on a new machine, with ``build/`` on a new,
empty folder and 8 threads. It rebuilt ``mau`` to GDS (route-7), built its
hand-off views, and ran its whole sign-off run (signoff-18), the project
checks and the drop by layer. It then made the late change on route-7's
final database (late-5), built the views of ``mau_eco``, and ran its
sign-off run (signoff-19) and the same project checks on that layout. The
command ended with exit code 0 after 12,089 s. route-7's final database has
the checksum of route-3's (9acfaeb1), and late-5's that of late-2's
(760f6b04).

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (175 s)
   PASS  reset_xprop: no unknown output after the resets (0 s)
   PASS  slvt_share: SLVT is 1.40% of 53258 standard cells, limit 32%
   PASS  check_utilization: 4 passed, 0 failed
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 18.3 ps (target 30)
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.56% and 0.79%.
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.15% and 1.51%.
   SIGNOFF PASS mau_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS  scan_shift_sim: every chain of build/checks/scan/mau_6_final.v shifts intact (183 s)
   PASS  reset_xprop: no unknown output after the resets (1 s)
   PASS  slvt_share: SLVT is 1.40% of 53282 standard cells, limit 32%
   PASS  clock_report: clk insertion at slow is 257.9 ps (target 300)
   PASS  clock_report: clk skew at 153 port registers at slow is 18.6 ps (target 30)
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.57% and 0.79%.
   Plan: M8, M9 2.0%, M7 to the rails 0.7%. At a's worst: 1.15% and 1.49%.

``signoff run --release`` ran on both final layouts in the clone of
release-3, ``mau`` (signoff-20) beside the late change and ``mau_eco``
(signoff-21) beside signoff-19. Both compared their figures with
runs/signoff.csv and passed ``record``.

.. code-block:: text

   SIGNOFF PASS mau: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 30 passed; not applicable: lock, antenna, levels, faults

The lock check reads N/A in the clone, which has no locked copy beside it.
``signoff run --release`` was therefore run again on the same two layouts
from the working tree at commit 84fc476, where the locked copy lies beside
the checkout and the lock check compares it. ``mau`` (signoff-23) and
``mau_eco`` (signoff-24, with part ``grant_rewrite`` in its bench) both
passed, the lock check included.

.. code-block:: text

   SIGNOFF PASS mau: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mau_eco: 31 passed; not applicable: antenna, levels, faults

The stage times of release-3 at 8 threads are listed below. A CI rehearsal
at 4 threads ran beside its routing and ECO stage, and signoff-20 beside
the late change.

=========================== ========== =========== ===========
Stage                       ``mau``    ``mau_eco`` Peak memory
=========================== ========== =========== ===========
Synthesis                   2.3 min    2.6 min     0.4 GB
Floorplan and grid          1.2 min    --          1.2 GB
Placement                   6.5 min    --          1.0 GB
Clock trees                 2.9 min    --          1.2 GB
Routing                     35.1 min   --          22.7 GB
ECO stage or late change    35.9 min   35.3 min    23.1 GB
Finish and timing reports   4.4 min    4.4 min     2.0 GB
=========================== ========== =========== ===========
