.. ==========================================================================
.. release_1_2.rst
.. Release 1.2 metal change
.. ==========================================================================

=========================
Release 1.2 metal change
=========================

1. Change
=========

Release 1.2 holds every macro enable at 0 while ``test_mode`` is 1
(Backing-MAU interface specification, section 7.4) and feeds the rails of
the drop hotspot from both ends. Both are made in metal on the final
layouts of release 1.1: route-12 for ``mau`` and late-7 for ``mau_eco``.
Every cell of release 1.1, spares and fill included, keeps its master,
place and orientation.

The RTL of release 1.2 is release 1.1's rtl/ with metal_eco/rtl.patch, and
for ``mau_eco`` with eco/rtl.patch before it. ``make metal-rtl`` writes the
patched copies and their design files under build/metal, and ``make
metal-synth`` synthesizes them as files.synth of sign-off, which the
equivalence check compares with the changed layout.

2. Enable gates
===============

Each enable pin gets an AND2x2 spare whose inputs are the existing enable
net and ``test_mode`` inverted by an INVx1 spare of the same cluster. The
AND2 of each operand bank sits in the pair channel beside the bank's pins,
and the working banks use the clusters of the east pair channels and of the
load engine, which lie beside their enable drivers. The inverter of each
cluster joins the nearer of the two buffered ``test_mode`` nets, the port
buffer's net along the north edge or the net of the buffer that feeds the
reset synchronizers. The assignment is listed below.

=========================== ================== =====================
Pins                        Cluster            Spares
=========================== ================== =====================
Banks 0 and 1 ``ce_in``     channel 0          INV, 2 AND2
Banks 2 and 3 ``ce_in``,    channel 4          INV, 4 AND2
working bank N enables
Banks 4 and 5               channel 5          INV, 2 AND2
Banks 6 and 7               channel 6          INV, 2 AND2
Banks 8 and 9               channel 7          INV, 2 AND2
Banks 10 and 11, working    channel 1          INV, 4 AND2
bank B enables
Banks 12 and 13             channel 2          INV, 2 AND2
Banks 14 and 15, working    channel 3          INV, 4 AND2
bank T enables
Working bank A enables      load engine        INV, 2 AND2
=========================== ================== =====================

Each cluster holds 4 AND2, 1 AND4, 2 NAND2, 2 NOR2, 2 inverters and 1
AO21. The spares left free in each cluster after the change are given
below for both configurations, from the change report of each layout. The
late change of ``mau_eco`` had already taken
the AND4 of nine clusters, one NOR2 of channel 0 and one inverter of
channels 2 and 4. The spares that remain are the budget of the next change.

============ ================================ ================================
Cluster      ``mau``: AND2, AND4, NAND2,      ``mau_eco``: AND2, AND4, NAND2,
             NOR2, INV, AO21 left             NOR2, INV, AO21 left
============ ================================ ================================
channel 0    2, 1, 2, 2, 1, 1                 2, 0, 2, 1, 1, 1
channel 1    0, 1, 2, 2, 1, 1                 0, 0, 2, 2, 1, 1
channel 2    2, 1, 2, 2, 1, 1                 2, 0, 2, 2, 0, 1
channel 3    0, 1, 2, 2, 1, 1                 0, 0, 2, 2, 1, 1
channel 4    0, 1, 2, 2, 1, 1                 0, 0, 2, 2, 0, 1
channel 5    2, 1, 2, 2, 1, 1                 2, 0, 2, 2, 1, 1
channel 6    2, 1, 2, 2, 1, 1                 2, 0, 2, 2, 1, 1
channel 7    2, 1, 2, 2, 1, 1                 2, 0, 2, 2, 1, 1
load engine  2, 1, 2, 2, 1, 1                 2, 0, 2, 2, 1, 1
control      4, 1, 2, 2, 2, 1 (unused)        4, 1, 2, 2, 2, 1 (unused)
============ ================================ ================================

Each change uses 33 spares, 24 AND2 and 9 inverters. ``mau`` keeps 87 of
its 120 spares and ``mau_eco`` 75. Channels 1, 3 and 4 have no AND2 left, so
a later two-input gate there must be built from a NAND2 and an inverter or
from the AO21 with one input tied low. Every macro was reached from a spare
within timing, so no enable is listed as unreachable.

3. Rail feeds
=============

The drop hotspot of release 1.1 lay at two BUFx16f tree buffers at
x = 74.57 um whose VSS rail at y = 30.24 um runs from 72.95 to 86.83 um
with its M2 to M5 stacks at 78.00 and 83.40 um only, so the buffers drew
83 uA through 3.4 um of rail from one side (Hand-off checks of release 1.1,
section 8.3). metal_eco/power.tcl finds every such span from the database:
a clock buffer of BUFx8 or larger past the last stack of an open rail end,
more than 1.35 um from that stack, where a rail fed from one side becomes
worse than the middle of a span between two stacks 5.4 um apart. Beside
each it adds a short M5 strap of each supply on a free M5 track, the grid's
own M2 to M5 stack down to the rails and a V5 array up to the nearest M6
strap of the same supply. Where no M6 strap passes over the spot (east of
x = 180.9 um and beside the keep-out), the nearest M6 strap that ends
within 5.4 um is extended to it. The track of each feed is the cheapest of
those that keep spacing to the other supply, the macros, the ports and the
keep-out, counting each crossed signal net once and each clock net ten
times.

On both layouts the script finds the same 43 buffers and adds 68 feeds of
488 shapes in about 20 s: 34 M5 straps, 12 M6 extensions, 41 M3 pads and
41 stacks of V2, V3 and V4 on each supply, and 34 V5 arrays. The new shapes
cross or crowd the wires of 145 signal nets of ``mau`` and 150 of
``mau_eco``, among them five clock nets of each, and the script lists them
for the routing ECO. At the hotspot the VSS feed of ``mau`` is the M5 strap
(75.456, 29.529) to (75.576, 30.263) um with its stack on the rail at
y = 30.24 um.

The drop by layer group was solved on route-12 with the feeds added, on
signoff-27's instance power (52.96 mW), by the project's drop-by-layer
script. Its comparison of the full solve with the sign-off figure had to be
left out there, since the sign-off figure of 10.7 mV was that of the grid
without the feeds. The worst figures of each case are given below.

=============================== ====== ============ ============ ============ ============
Case, ``mau``                   Bound  VDD before   VDD after    VSS before   VSS after
=============================== ====== ============ ============ ============ ============
Whole block                     2.0%   1.43%        1.43%        1.53%        1.36%
M7 down to the rails            0.7%   0.76%        0.45%        1.02%        0.51%
M5 down                         --     0.75%        0.41%        0.99%        0.41%
M3 down                         --     0.68%        0.33%        0.93%        0.32%
Rails M1, M2 and V1 alone       --     0.52%        0.21%        0.68%        0.20%
=============================== ====== ============ ============ ============ ============

The same solve on late-7 gives each figure within 0.02 mV. At the two tree
buffers the drop from M7 down falls from 7.06 to 2.61 mV on VSS and from
5.23 to 1.68 mV on VDD. The worst point from M7 down is now working bank T,
``u_working_t/u_macro`` at (113.64, 129.26) um, with 3.17 mV on VDD and
3.60 mV on VSS on its path down its M5 and M6 straps to its M4 pins. The
worst whole drop lies beside the clock root at (103.3, 73.7) um and is
mostly M8 and M9. ``check_power_grid`` finds every new shape connected on
both rails.

A run of the sign-off deck on windows around every new shape, with the
listed nets' wires taken out, found only stock rules that sign-off does not
judge (``V2.M3.AUX.2``, ``V4.M5.AUX.2`` and ``V5.M6.AUX.2``, which every
existing stack shows, and one ``M4.S.3`` pair a configuration, 42 nm apart
and legal by the LEF). Sign-off's own DRC of the routed layouts is the
check (section 6).

4. Routing and masks
====================

The metal change follows the routing ECO of a metal-only change: the
spares are reconnected and the power shapes added inside an incremental
global route, the wires of every touched net are destroyed, and the global
route is closed over the changed nets. This detailed router then reads the
kept wires of other nets as shorts and routes every net that has guides on
top of them, as the ECO stage of the flow found (Late change layout and
sign-off). Every signal wire is therefore taken up and routed again along
the kept guides, as in the ECO stage of release 1.1 and in the late change.
The masks that then change are the signal layers M1 to M7 with V1 to V6,
and of the power shapes M2 to M6 with V2 to V5. V7, M8, V8 and M9 stay
whole, and the sign-off configuration's [frozen] table holds them with
``base_layers``, ports, pins, pin order, outline and clock tree.

The development runs were made from the working tree before the release
run. metal-1 is the change on route-12 without the rail feeds, and metal-2
the whole change on late-7. Their figures are given below.

================================ ============== ==============
Figure                           metal-1        metal-2
================================ ============== ==============
Start                            route-12       late-7
Rail feeds                       no             yes
Nets changed                     68             218
Signal nets routed again         53,527         53,409
Router markers                   0              0
Detailed route, whole stage      27.1 min,      28.2 min,
                                 24.0 GB        24.2 GB
Setup WNS at SS, start / after   +46.4 /        +42.3 /
                                 +46.7 ps       +45.3 ps
Hold WNS at FF, start / after    +10.0 / +9.9   +9.9 / +9.7
Cells added, removed, resized,   0, 0, 0, 0     0, 0, 0, 0
moved
================================ ============== ==============

The slacks are the ECO stage's, on the flow constraints with both corners
loaded. Hold at FF lost 0.1 ps on metal-1 and 0.2 ps on metal-2. The worst
hold endpoints lie outside the changed nets, and the worst enable pin,
``ce_in`` of operand bank 12, keeps 28.1 ps at FF on metal-1, so the loss
comes from the rerouted wires of unchanged nets.

5. Timing, power and test mode
==============================

``test_mode`` is a static level, held at 0 in the func constraints and at 1
in the shift constraints. In func each enable passes its AND2 and is timed
to the macro pin, and in shift each enable is a constant 0 after its gate
and has no timing path. ``make enable-paths`` checks both on a final
layout: every enable pin must be driven by its spare gate and have a setup
path at SS and a hold path at FF with positive slack in func, and must be a
constant 0 with no path in shift. It passes on both layouts of release 1.2
(section 6) and fails on all 24 pins in both modes on release 1.1's layout
(``make enable-paths-fails``). On metal-2 the least setup slack of an
enable is 740.3 ps (working bank T's ``wen_in``, through the spare of
channel 3, 40 um from its driver) and the least hold slack 36.9 ps (operand
bank 12's ``ce_in``).

The margins of both configurations against release 1.1 are given below,
from the sign-off runs of the release run.

=========================== ============ ============ ============ ============
Figure                      ``mau`` 1.1  ``mau`` 1.2  ``mau_eco``  ``mau_eco``
                                                      1.1          1.2
=========================== ============ ============ ============ ============
Setup, func, SS             +46.4 ps     +43.9 ps     +42.3 ps     +45.3 ps
Hold, func, FF              +10.0 ps     +9.8 ps      +9.9 ps      +9.7 ps
Power, workload at TT       52.96 mW     52.96 mW     52.96 mW     52.97 mW
=========================== ============ ============ ============ ============

Setup of ``mau`` fell by 2.5 ps at SS. Its worst path is the quotient path
of the digit stages, from ``sum_first`` of stage 0 to ``quotient[13]`` of
stage 1, the path family that limits release 1.1. The change touches no
cell or pin of it, but its wires were laid again with every other signal
net, and the slower route took the 2.5 ps. Hold fell by 0.2 ps on ``mau``
at FF, at the same scan path as in release 1.1 (``rsp_data[30]`` to
``rsp_data[34]``), for the same reason. On ``mau_eco`` setup gained 3.0 ps on the same path family and hold lost 0.2 ps at the same scan path. The power at TT
stays within 0.1% of release 1.1's, since the gates sit on static
``test_mode`` nets and on enables that switched before.

The test-mode bench (Backing-MAU testbench plan, section 10) fills every
port word, runs arithmetic, enters test mode by the specification's steps,
shifts 1,000 cycles a load through all nine chains with captures and port
traffic between loads, checks every ``rsp_data`` value against the words
that a bank may still show, leaves test mode and reads every reachable word
back. Its runs are listed below.

=============================================== ======= =============================================
Input                                           Result  Last line
=============================================== ======= =============================================
Release 1.2 RTL, ``mau`` (3 seeds)              pass    3 of 3 seeds keep every bank and expose no word
Release 1.2 RTL, ``mau_eco`` (3 seeds)          pass    the same
Release 1.1 RTL, ``mau`` and ``mau_eco``        fail    566 checks failed: ``rsp_data`` shows the word
                                                        of bank 0 row 68 in test mode
Release 1.1 final netlists, route-12 and        fail    1,965 and 1,964 checks failed, every read-back
late-7, in gate simulation                              word changed
1.2 RTL with bank 5 ungated                     fail    only bank 5 changed and exposed
(``make testmode-fault``)
metal-1 final netlist, gate simulation          pass    7,335 ``rsp_data`` values judged, 2,022 words
                                                        compared (150 s)
metal-3 and metal-4 final netlists, gate        pass    every bank kept and no word exposed
simulation in release-5
=============================================== ======= =============================================

The grant run of ``mau_eco`` read own and foreign slots in test mode and
expected the bank words, as release 1.1 gave them. On metal-2 it failed in
the bench, coverage, mutants and gate simulation (signoff-36), because
release 1.2 reads no bank in test mode. metal_eco/tb.patch, applied after
eco/tb.patch, enters and leaves test mode under reset as the specification
now requires, makes thread 1's own READ of slot 6 the last access of banks
2 and 3, and expects each word of an own READ in test mode to be its bank's
held word and each word of a foreign READ to be 0. It passes with 228 zero
reads and no cycle delta.

6. Release run
==============

release-5 is the release run of release 1.2. It began as one ``make
signoff`` of commit 9971ead in a clean clone beside the locked copy, with an
empty build folder and 8 threads. It rebuilt route-12 as route-15 and
late-7 as late-9, whose final databases and DEF files equal those of
route-12 and late-7 byte for byte, and made metal-3, the change of ``mau``
on route-15. Its sign-off run of metal-3 gave SIGNOFF FAIL on ``rebuilt``
alone, because views/mau held release 1.1's timing models, and every
project check of ``mau`` passed. After 2 h 15 min it stopped in the RTL
copy of ``mau_eco``: under ``make -j2`` the RTL and bench patch steps of the
copy ran at once, and the first removed the staging folder that the second
was using.

.. code-block:: text

   mv: cannot stat '/work/rel12/build/metal/mau_eco/stage/tb': No such file or directory
   make[4]: *** [eco/eco.mk:67: /work/rel12/build/metal/mau_eco/tb.done] Error 1

Commit b2c5e15 runs each branch's steps one at a time and commits the
timing models of metal-3 and of metal-2, the development run of the
``mau_eco`` change on late-7. ``make signoff`` was then run again at
b2c5e15 in the same clone. It found every stage of release 1.1 and of
metal-3 up to date by content, ran the sign-off run and checks of ``mau``
again, and built metal-4, the change of ``mau_eco`` on late-9, with its
hand-off, sign-off run and checks. The second part took 68 min and gave SIGNOFF PASS for both configurations.
Every project check passed except the macro window check of ``mau_eco``,
which failed 3 of 11 runs, so ``make signoff`` exited with code 2. That
check is run on ``mau_eco`` for the first time in this release, and its
script always builds the frozen bench of ``mau`` with the root design file,
whose runs ``shared``, ``sizes`` and ``hazards`` read foreign slots that the
late change returns as zeros.

.. code-block:: text

   ERROR      866.875 ns  READ job 1 of thread 1: word 7aee6af9c4a57c7d, expected 60b9c233ead84c7b
   FAIL  macro_window: 3 of 11 runs failed with read data valid for one cycle (506 s)

The check stays listed as a miss for ``mau_eco`` until it takes the late
change's patched bench and design file.

The bank clock gate check of ``mau_eco`` failed in the same part as well:
its bench had no port for the late change's read grant and did not
compile. This record first gave it as passing. It was found in the
release run of release 1.3 and is mended at 383949b (Plan review
findings, row H18).

The results of both configurations are given below.

=================================== ======================= =======================
Check                               ``mau``, metal-3        ``mau_eco``, metal-4
=================================== ======================= =======================
Layout against its start            route-15 = route-12     late-9 = late-7,
                                                            metal-4 = metal-2
Sign-off run                        signoff-37 at 9971ead:  signoff-39 at b2c5e15: PASS, 32 passed
                                    FAIL on rebuilt alone;
                                    signoff-38 at b2c5e15:
                                    PASS, 32 passed
Frozen: base layers, ports, pins,   10 of 10, 0 cells       10 of 10, 0 cells
order, outline, tree, V7 to M9      added, moved, resized   added, moved, resized
                                    or removed              or removed
Nets rerouted (frozen check)        21,141                  21,061
Release comparison                  PASS, 260 pins, 20      PASS, 260 pins, 20
                                    macros                  macros
Scan shift, reset X, bank gate,     all pass                all pass but the bank
SLVT 1.36%, utilization 51.83%,                             gate, whose bench did
clock report                                                not compile (listed
                                                            later, Plan review
                                                            findings, row H18)
Macro window                        pass, 11 of 11 runs     FAIL, 3 of 11 runs
                                                            (frozen bench of
                                                            ``mau``)
Test-mode bench, RTL and gates      pass, pass              pass, pass
Enable paths, func and shift        pass, pass (run from    pass, pass
                                    the working tree)
Drop by layer, M7 down              VDD 0.45%, VSS 0.51%    VDD 0.45%, VSS 0.51%
Whole drop (sign-off)               VDD 1.39%, VSS 1.35%    VDD 1.40%, VSS 1.35%
Detailed route of the change        25.7 min, 24.2 GB       35.0 min, 23.9 GB
=================================== ======================= =======================

signoff-39 and signoff-41 are ``signoff run --record`` on metal-3 and
metal-4 from the working tree, which renewed runs/signoff.csv, and
signoff-40 and signoff-42 are ``signoff run --release`` on them.
All four passed, with the lock compared: signoff-40 and signoff-42 as ``SIGNOFF PASS: 31 passed``, their record being written, and signoff-41 and signoff-43 as ``SIGNOFF PASS: 32 passed``.


7. Not checked
==============

The feeds were judged by the static drop at TT only, and no current
density limit was checked. The windowed DRC of the feeds left out cell
layers, and sign-off's whole DRC is the check. Capture timing is not a
sign-off mode. The test-mode bench sees no ``scan_out`` bit as a register
and cannot read back word 33 of each slot, rows 119 to 127 or the working
banks. The held word of each macro is that of the project's macro models,
and the kit's model of the operand bank macro would give X after the
first edge in test mode. Holding other wires as special nets so that only
the changed nets are routed was not tried.
