.. ==========================================================================
.. release_1_4.rst
.. Release 1.4 exit change
.. ==========================================================================

=======================
Release 1.4 exit change
=======================

1. Change
=========

Release 1.4 adds the exit reset of the Backing-MAU interface specification,
section 7.5, to release 1.3's final layouts of both configurations (metal-11
for ``mau``, metal-12 for ``mau_eco``). When ``test_mode`` falls, the core
reset acts for 48 clk edges and the bridge reset for 4 pclk edges, every
macro enable is held until the core reset ends, ``scan_en`` reaches the scan
enables only through a gate with ``test_mode``, and ``req_ready``,
``rsp_valid``, ``irq``, ``pready`` and ``pslverr`` stay at 0 after a shift
until a reset has cleared the flops behind them. The change closes review
row T1 (Plan review findings, sections 1.3 and 1.5). The method is given in
the plan (Backing-MAU implementation, section 11).

The RTL is release 1.3's with exit_eco/rtl.patch, applied by ``make
exit-rtl`` to a copy under build/exit, so rtl/ and the earlier patches stay
as they are. The locked bench passes on the 1.4 RTL of ``mau`` unchanged
(15 of 15 runs), and the late change's bench on that of ``mau_eco``.

2. Layout
=========

exit-1 (``mau``) and exit-2 (``mau_eco``) are the layout stage
(exit_eco/exit_layout.tcl) on the two final databases. The table below gives
the changes against release 1.3, from the stage's change report and from
sign-off's [frozen] check.

=================================== ========= =========
Item                                ``mau``   ``mau_eco``
=================================== ========= =========
@CHANGES@
=================================== ========= =========

The cells added are the new synthesis of the two reset synchronizers (68
cells, 6 flops with an asynchronous set among them), the bridge's
synchronizer of the core's shift flag (2 flops, 4 gates and a tie cell),
the ``scan_en`` gate, 12 AND2 gates ahead of the handshake port buffers and
their two inverters, and the bridge's OR of the two flags. The removed cells
are the old synchronizers' gates and their two hold buffers. The cells with
new connections are the four kept synchronizer flops, the first buffer of
the ``scan_en`` tree, the 12 port buffers, the spare repeater and two spare
inverters that take the hold in place of ``test_mode``, and one gate of the
bridge's synchronizer of the core reset. No cell of release 1.3 is moved or
resized, and none had to be: every new cell found a gap in the first
legalization, so the three attempts that the change's rules call for before
a neighbour moves were not needed.

The fill under the new cells is left out, every other fill cell is put back
with its name, and the gaps around the new cells are filled again. The
[frozen] check holds ports, pins, pin order, outline, placement and clock
tree against release 1.3's database, with the 8 removed cells and the 18 new
clock sinks listed as exceptions, and the masks V7, M8, V8 and M9.

3. Routing and masks
====================

The first routes left 20 and 11 router markers in stubborn tiles, at pins of
new cells under held M2 wires. The stage now also routes again every held
net with wires on M1 or M2 over a new cell (@CROWDED@), after which the
router left none. The incremental global route also takes up the wires of
nets on cells that it finds changed (the ``scan_en`` port net), and the
stage routes those as well. Three routed nets reached M7 in release 1.3 (the
``test_mode`` net of the reset synchronizers, the net ahead of
``req_ready``'s port buffer and one crowded net), so V6 and M7 change, and
[frozen] holds V7 and above.

The masks that change, from ``make exit-check-masks`` (a layer comparison of
the final GDS with release 1.3's), are listed below.

@MASKS@

4. Timing
=========

@TIMING@

5. Exit logic timing and clocks
===============================

@EXITTIMING@

6. Checks
=========

@CHECKS@

7. Sign-off
===========

@SIGNOFF@

8. Not checked
==============

@NOTCHECKED@
