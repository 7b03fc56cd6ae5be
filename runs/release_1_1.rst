.. ==========================================================================
.. release_1_1.rst
.. Hand-off checks of release 1.1
.. ==========================================================================

==============================
Hand-off checks of release 1.1
==============================

1. Outline and pin comparison
=============================

Release 1.1 rebuilds and re-commits the views under views/, so the outline
views of release 1.0 are kept in views/release_1.0. These are the LEF and
pin order of both configurations from commit 49c749d, and the macro
placement and keep-out of route-7 and late-5. ``make check-release``
compares the LEF, pin order and macro placement of a build with them, and
``make signoff`` runs it after the hand-off of each configuration.

The comparison was first run on release 1.0 itself, at commit 22539df.
build/route-7 and build/late-5 were links to the final databases of
release-3, and ``make handoff-outline`` rebuilt the three files of each
configuration from them in about 20 s. The rebuilt LEF and pin order of
both equal release-3's hand-off files byte for byte.

.. code-block:: text

   $ make handoff-outline HANDOFF_DB=build/route-7/6_final.odb HANDOFF_DIR=build/release_1.0/mau
   $ make check-release RELEASE_BUILT=build/release_1.0/mau
   PASS  compare_release: mau equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes
   $ make handoff-outline HANDOFF_DESIGN=mau_eco HANDOFF_DB=build/late-5/6_final.odb HANDOFF_DIR=build/release_1.0/mau_eco
   $ make check-release RELEASE_DESIGN=mau_eco RELEASE_BUILT=build/release_1.0/mau_eco
   PASS  compare_release: mau_eco equals release 1.0 in outline, 260 pins, 319 pin shapes in order, 20 macros and 8 keep-out shapes

It was then run on a copy of release 1.0's views of ``mau`` in which the
``clk`` pin (M5, south edge) is moved one track (0.048 um) east.
``make check-release-fails`` makes the copy and passes only if the
comparison fails and names both rectangles. CI runs the same target.

.. code-block:: text

   $ make check-release-fails
     mau.lef: PIN clk has M5 131.616 0 131.64 0.24, not in release 1.0
     mau.lef: PIN clk lacks M5 131.568 0 131.592 0.24 of release 1.0
   FAIL  compare_release: mau differs from release 1.0 in 2 places
   PASS  check-release-fails: compare_release fails on clk moved one track

The outcomes are listed below.

=========================== ======================================== ==== ============================
Input                       Command                                  Exit Result
=========================== ======================================== ==== ============================
Views rebuilt from route-7  ``make check-release``                   0    PASS
Views rebuilt from late-5   ``make check-release``, ``mau_eco``      0    PASS
``clk`` moved one track     ``scripts/compare_release.py``           1    FAIL, 2 differences
release-3's hand-off folder ``make check-release``                   2    FAIL, no mau_macros.txt
=========================== ======================================== ==== ============================

release-3's own hand-off folder was written before the macro file existed,
so the comparison fails there on the missing file, as it must. Hand edits
of a copy (a PROPERTY statement, a missing ``END clk``, SIZE widened by one
track, one M7 obstruction rectangle removed, a working bank turned to R0)
each failed with one line naming the change.

Several parts are unchecked. ``make signoff`` and ``make signoff-eco`` were
not run with the new step, because they run the whole flow. No layout of
release 1.1 exists yet, so it has not been compared. The Liberty models,
netlists, SDC and SPEF are not compared with release 1.0, because the clock
gates of release 1.1 change its timing. Pin centres in the pin order are
compared as printed, to 1 nm.
