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

============ ========================== ================================
Inverter     Input                      Clusters served
============ ========================== ================================
channel_1    ``net6255``                channel_1, channel_3
channel_2    ``net6255``                channel_2, channel_7
channel_0    ``load_store_test_mode``   channel_0, channel_5
channel_4    ``load_store_test_mode``   channel_4, channel_6
load_store   ``load_store_test_mode``   load_store
============ ========================== ================================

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
port's net (``pwdata[8]``, ``pclk``). The models therefore do not meet the
rule that only arcs through changed nets differ, and the miss is listed.

The cause was found at commit 88062d3, which changes no layout, with
``make metal-context-caps``. It extracts two more databases of each
configuration: release 1.1's final layout with only the 170 metal shapes of
the feeds added, and the final layout of release 1.3 with those shapes
removed. The first gives the feeds' part of each port's change, the second
the part of the rerouted wires. On all 38 differing port capacitances of
``mau`` and 39 of ``mau_eco`` (the ones above and those through a changed
or coupled net) the two parts add up to the whole change within 0.00001 fF,
so nothing else moves them. The feeds give 0.0071 fF of ``pclk``'s
0.0072 fF on ``mau`` and part of ``pwdata[8]`` and ``pwdata[13]``, and the
rerouted wires give the rest, although on the 36 ports named above (35 on
``mau_eco``) no coupling entry joins the port net to a changed net. The extraction reads the shapes
over, under and beside each wire as its context, so a changed wire or a new
feed near a held net moves that net's ground capacitance and its coupling
to other held nets: ``pwdata[10]``'s coupling to the held net ``net8445``
rose by 0.002 fF, 6%. A comparison that counts only coupling entries to
changed nets cannot see this, which is why model_classes.py and the
endpoint comparison name these ports as untouched.
``make metal-context-caps-fails`` gives release 1.1's extraction in place
of the layout without feeds and fails, as it must.

============================= ============ ============
Ports whose capacitance moved ``mau``      ``mau_eco``
============================= ============ ============
Differing ports               38           39
  moved by the feeds          3            3
  moved by rerouted wires     38           39
Parts not adding up           0            0
Largest change                0.0130 fF    0.0130 fF
============================= ============ ============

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

Two release runs were made, each one ``make signoff`` in a clean clone with
the locked copy beside it, from an empty build folder, with the thread
counts of the makefile (8 for the flow, 1 and 5 for the two metal stages).

release-6, of commit 34a5cb2, ran for 3 h 14 min. It rebuilt route-12 and
late-7 as route-16 and late-10, and metal-7 and metal-8 as metal-9 and
metal-10, each database equal byte for byte (the GDS files differ only in
their time stamps, and ``make metal-check-masks`` finds no mask changed
between them). ``signoff run --release`` gave SIGNOFF PASS for ``mau``
(signoff-48) and ``mau_eco`` (signoff-49), with 32 checks passed and
antenna and levels not applicable. Every project check passed but one: the
bank clock gate check of ``mau_eco`` stopped in compilation, because its
bench had no port for the late change's read grant, and ``make signoff``
exited 2 (Plan review findings, row H18). Release 1.2's release run had
stopped on the same step, which was not listed then.

Commit 383949b gives the bench the grant, driven at random where the bank
has one, with the reference gated by it, and adds ``make
bank-gate-grant-fails``, which fails on the late change's bank without its
grant term. The check passes on the RTL of ``mau``, of ``mau``'s metal
change and of the late change. Nothing that the layouts or the sign-off
runs read changed.

release-7, of commit 383949b, is the release run of release 1.3. It ran for
2 h 45 min and exited 0. It rebuilt route-12 and late-7 as route-17 and
late-11, and metal-7 and metal-8 as metal-11 and metal-12, each final
database equal byte for byte to those of the development runs and of
release-6. ``signoff run --release`` gave ``SIGNOFF PASS mau: 32 passed``
(signoff-50) and ``SIGNOFF PASS mau_eco: 32 passed`` (signoff-51), with
antenna and levels not applicable. Their ``record`` check compared the
figures with runs/signoff.csv, which signoff-46 and signoff-47 wrote with
``--record`` on metal-7 and metal-8, and passed. The figures of sections 2 to 6, taken
from metal-7 and metal-8, are those of the release. Every project check
passed on both configurations, as excerpted below.

.. code-block:: text

   PASS  bank_gate: read register equals the ungated reference (2 s)
   PASS  macro_window: 12 of 12 runs of .../metal/mau_eco/design.json pass with read data valid for one cycle (699 s)
   PASS  testmode_gates: 1 of 1 seeds keep every bank and expose no word on build/testmode/gates/build_metal_mau_eco_layout_mau_6_final.odb/mau_6_final.v
   PASS  mask_changes: 11 masks changed, as expected
   PASS  net_changes: 202 signal nets changed, 202 of them in metal, as expected in .../metal/mau_eco/layout/mau/5_metal_changed.txt
   PASS  slack_changes: each of the 14166 changed endpoint checks passes a changed net or a neighbour of one
   PASS  ir_layers: VSS M7 to the rails, worst anywhere (u_working_t/u_macro) 0.51% (bound 0.7%)
   make signoff exit 0 at Mon Dec 28 17:31:10 UTC 2026

8. Not checked
==============

- The sign-off DRC reads sampled windows, so the splices and feeds are
  checked by the router against the held shapes and by those windows only.
- The held clock trunk with a double-spacing rule is checked against new
  wires at the technology's spacing only (review row H9).
- The kit has no antenna rules, and no diode can be added in metal.
- OpenSTA has no crosstalk analysis. Coupling enters the timing as load.
