.. ==========================================================================
.. release_1_3.rst
.. Release 1.3 metal change
.. ==========================================================================

=========================
Release 1.3 metal change
=========================

1. Change
=========

Release 1.3 makes the metal change of release 1.2 again on the final layouts
of release 1.1 (route-12 for ``mau``, late-7 for ``mau_eco``), with every wire
that the change does not touch kept shape for shape. The RTL patch, the
enable function and the rail feeds' purpose are those of release 1.2
(Release 1.2 metal change, sections 2 and 3). The masks and the method are
given in the plan (Backing-MAU implementation, section 10) and were read by a
review before the first layout (Plan review findings, section 1.4).

The metal stage connects the spares and draws the feeds in the first
session, removes the changed nets' wires, and takes their guides from an
incremental global route in which the held wires count as usage. A scratch
session reads the patched DEF, makes every other signal net special with its
segments, vias and patches as stripe shapes, and routes the changed nets on
M2 to M6. Their wires are then built again in the first session's database
with the wire encoder, so fill, blockages, pins, non-default rules and the
clock wires of release 1.1 are never written out and read back.

2. Spares and ``test_mode``
===========================

A net with metal on M7 or a V6 cut can't be routed again without changing a
held mask, and clock nets are held so that the tree keeps its skew (1,009
nets of ``mau``). In release 1.1 the ``test_mode`` net of the buffer that
feeds the reset synchronizers (``net703``) reaches M7, so only the port
buffer's net (``net6255``, from a BUFx4 on the north edge) takes new pins.

The first layouts of the method (metal-5 and metal-6) put all nine
inverters on that net, as release 1.2 spread them over both nets. Their
sign-off runs failed the slew check on ten pins of the net in each mode,
with 0.49 ns at SS against 0.32 ns (``spare_channel_5_9/A``). The layouts
of release 1.3 (metal-7 and metal-8) repeat ``test_mode`` with one spare AND2
of the load engine's cluster, both inputs on the port buffer's net, and each
inverter serves its own cluster and the one beside it. The assignment is
given below.

============ ======================= ================================
Inverter     Input                   Clusters served
============ ======================= ================================
channel_1    ``net6255``             channel_1, channel_3
channel_2    ``net6255``             channel_2, channel_7
channel_0    ``load_store_test_mode`` channel_0, channel_5
channel_4    ``load_store_test_mode`` channel_4, channel_6
load_store   ``load_store_test_mode`` load_store
============ ======================= ================================

The change takes 30 spares of each configuration: the 24 AND2 of release 1.2
on the enable pins, the AND2 repeater and 5 inverters, against 33 in release
1.2. The largest slew on the changed ``test_mode`` nets is now 0.22 ns (the
repeater's inputs), and no pin is over a slew or capacitance limit. The
spares left by cluster are in the change report of each layout
(5_metal_changes.rpt).

3. Routing and masks
====================

The table below gives the routing of the changed nets. The feeds are those
of release 1.2 less one: the VSS feed beside ``clkbuf_1_0_0_clk_trunk_16424_regs``
and the clock gate of bank 12 has no place that crowds no clock net, and is
left out.

================================== ============== ==============
Figure                             ``mau``        ``mau_eco``
================================== ============== ==============
Nets with new wires                199            202
  of them crossing a feed          135            138
Held nets (special wires)          53,393         53,422
Held shapes                        962,347        964,418
Guides moved from M7 to M5         356            359
Router markers                     0              0
Scratch session, 8 threads         15 min, 15 GB  16 min, 15 GB
nets_rerouted of [frozen]          201            204
nets_rerouted in release 1.2       21,141         21,061
================================== ============== ==============

``make metal-check-nets`` dumps the wires of every net of both databases and
finds exactly the 199 and 202 nets of the change report with other wires,
and no other. [frozen] counts two more, which are its own figure. Release
1.2 changed the wires of 21,145 and 21,064 nets by the same comparison.

``make metal-check-masks`` compares the final GDS with release 1.1's layer
by layer. Release 1.3 changes the 11 masks of the plan and release 1.2
changed 13, as below (area of the XOR in um2, ``mau``).

====== ============ ============
Mask   Release 1.2  Release 1.3
====== ============ ============
M1     2.35         0.02
V1     14.46        0.21
M2     729.68       16.00
V2     76.23        1.23
M3     1,111.82     39.39
V3     21.30        0.78
M4     420.99       31.14
V4     4.49         0.73
M5     160.11       76.78
V5     2.72         1.16
M6     96.37        50.12
V6     0.41         same
M7     8.09         same
V7     same         same
M8     same         same
V8     same         same
M9     same         same
====== ============ ============

The [frozen] check holds V6, M7, V7, M8, V8 and M9 against release 1.1's
final database with 0 changes in both configurations, beside base layers,
ports, pins, pin order, outline and clock tree. ``mask-changes-fails`` and
``net-changes-fails`` fail on the layouts with an expected set of M9 only and
with no net expected to change.

4. Timing
=========

The table below compares the sign-off slacks with releases 1.1 and 1.2 (ps).

================================ ============ ============ ============ ============ ============ ============
Figure                           ``mau`` 1.1  ``mau`` 1.2  ``mau`` 1.3  ``eco`` 1.1  ``eco`` 1.2  ``eco`` 1.3
================================ ============ ============ ============ ============ ============ ============
Setup, func, SS                  +46.4        +43.9        +45.8        +42.3        +45.3        +41.4
Setup, func, TT                  +385.1       +380.7       +384.7       +381.5       +383.7       +380.8
Hold, func, FF                   +10.0        +9.8         +10.0        +9.9         +9.7         +9.9
Hold, func, SS                   +34.1        +33.9        +34.3        +34.0        +34.0        +34.1
================================ ============ ============ ============ ============ ============ ============

Hold at FF equals release 1.1's in both configurations. Setup at SS is 0.6 ps
below release 1.1's on ``mau`` and 0.9 ps on ``mau_eco``. On ``mau`` the
margin was taken by the path from
``u_array/g_stage[0].u_digit_stage/sum_first`` to
``u_array/g_stage[1].quotient[13]`` through the quotient logic, which passes
no changed net. Its nets and the clock trunk above its registers gained
coupling to rerouted neighbours (on metal-5, ``u_array/u_quotient/net4191``
went from 19.2 to 19.6 fF).

``make metal-check-slack`` compares the worst slack of every endpoint in
func and shift with release 1.1. On ``mau`` 15,428 endpoint checks moved by
more than 0.05 ps, each through a changed net or through a net whose
coupling to changed nets changed, and none through neither. The largest
move of the second kind is +14.4 ps, from
``g_bank[1].u_bank/read_data[52]`` to ``u_load_store/odd_lane[52]``, whose
data net lost 3.95 fF of coupling to an enable and a read data net that
were rerouted. Paths that pass no changed net therefore keep release 1.1's
slack only where their nets keep their neighbours, and the extraction's
coupling is the one way the change reaches them.

The timing models were compared with release 1.1's arc by arc
(``make metal-model-changes``). At SS every one of the 368 timing arcs of
``mau`` differs, by 11.2 ps at most (``prdata[4]`` clock-to-output, slower),
against 15.3 ps in release 1.2, and those of ``mau_eco`` by 7.5 ps at most
(``prdata[19]``). model_paths.tcl and model_classes.py trace each differing
arc at SS: on ``mau`` 16 pass a changed net and 354 a net whose coupling to
one changed, which covers every timing arc. 36 port pin capacitances of ``mau`` (35 of
``mau_eco``) differ by up to 0.009 fF with no changed or coupled net on the
port's net (``pwdata[8]``, ``pclk``). Their ground capacitance in the
extraction changed, and the cause was not found, so the models do not meet
the rule that only arcs through changed nets differ, and the miss is listed.

5. Drop
=======

The sign-off runs and the drop-by-layer check give the figures below, at
the power of release 1.1 (52.97 mW at TT in both configurations).

=============================== ============ ============ ============ ============
Figure                          ``mau`` 1.2  ``mau`` 1.3  ``eco`` 1.2  ``eco`` 1.3
=============================== ============ ============ ============ ============
Whole drop, VDD                 1.39%        1.40%        1.40%        1.40%
Whole drop, VSS                 1.35%        1.35%        1.35%        1.35%
From M7 down, VDD               0.45%        0.45%        0.45%        0.45%
From M7 down, VSS               0.51%        0.51%        0.51%        0.51%
=============================== ============ ============ ============ ============

The worst point from M7 down stays at working bank T, so the feed that was
left out costs no margin there.

6. Test mode and checks
=======================

The test-mode bench, the macro window check and the enable paths were run on
both configurations as part of ``make signoff`` (section 7). The macro window
check now takes each configuration's design file and bench folder. On
``mau_eco`` the three runs that read foreign slots pass, and the grant run's
reads in test mode accept the inverted held word under the window model,
which inverts any macro output older than its window. It passes 11 of 11
runs on ``mau`` and 12 of 12 on ``mau_eco``, and ``macro-window-fails`` fails
on both configurations.

7. Release run
==============

release-6 is ``make signoff`` of commit 34a5cb2 in a clean clone with the
locked copy beside it, from an empty build folder, at 8 threads. It started
at 07:32. Its results are added below when the run ends.

8. Not checked
==============

- The sign-off DRC reads sampled windows, so the splices and feeds are
  checked by the router against the held shapes and by those windows only.
- The held clock trunk with a double-spacing rule is checked against new
  wires at the technology's spacing only (review row H9).
- The kit has no antenna rules, and no diode can be added in metal.
- OpenSTA has no crosstalk analysis. Coupling enters the timing as load.
