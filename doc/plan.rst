.. ==========================================================================
.. plan.rst
.. Units, floorplan and clocking of mau
.. ==========================================================================

==========================
Backing-MAU implementation
==========================

1. Design
=========

Backing-MAU (``mau``) is the modular arithmetic unit of one core of a 16-core
server processor, shared by the core's eight hardware threads. It is one flat
block in ASAP7 at 800 MHz, with about 48,000 standard cells and 20 SRAM
macros. The behaviour at the ports and registers is given in the
Backing-MAU interface specification.

There is no hardened partition, so ``mau`` is the only sign-off level. The
late security change is a second configuration of the same level,
``mau_eco``.

2. Units
========

The units are listed below, one module per file. S is the digit-stage count,
a parameter of ``mau`` (1 to 3, released at 2).

============================ ========================== ===============================================
Unit                         Module                     Contents
============================ ========================== ===============================================
Core port                    ``mau_core_port``          Boundary registers, two-entry skid buffer,
                                                        decode, command checks, bank arbitration
Thread context, x8           ``mau_context``            Four-entry command queue, level, in-flight flag
Scheduler                    ``mau_scheduler``          Round-robin hand-over, source and timing rules
Operand bank, x16            ``mau_operand_bank``       ``fakeram7_128x64``, write multiplexer, read
                                                        register
Load and store engine        ``mau_load_store``         Load into the working banks, n', store, READ
Working bank, x4             ``mau_working_bank``       ``fakeregfile_128x64`` (A, B, N, T)
Montgomery array             ``mau_array``,             Pass and word sequencer, quotient digit, S
                             ``mau_array_quotient``,    chained 16 x 64 stages, add and subtract passes
                             ``mau_digit_stage``
APB side                     ``mau_apb_bridge``,        APB3 slave on pclk, four-phase crossing,
                             ``mau_regfile``            registers and interrupts on clk
Library                      ``mau_clock_gate``,        ICG, two-flop synchronizer, reset synchronizer
                             ``mau_sync``,
                             ``mau_reset_sync``
============================ ========================== ===============================================

3. Datapath
===========

3.1 Digit stage
---------------

A stage takes one 16-bit digit b\ :sub:`i` and runs over the words j of A, N
and T, one word a cycle:

    u\ :sub:`j` = t\ :sub:`j` + a\ :sub:`j` b\ :sub:`i` + n\ :sub:`j` m\ :sub:`i` + c\ :sub:`j`,
    t'\ :sub:`j-1` = { u\ :sub:`j`\ [15:0], u\ :sub:`j-1`\ [63:16] }

The stage has three register levels. The word inputs are registered first. The
product level builds the 33 partial-product rows of the two 16 x 64 products
and t\ :sub:`j` and reduces them with a 3:2 tree to carry-save form, so the
loop level holds only a 3:2 compressor with the incoming carry, the 82-bit
carry-propagate adder and the carry register. The rows are written as plain
logic because synthesis turns a ``*`` into a binary product, which would
put the carry-propagate adder of each product into the cycle. The output level
forms the shifted word for the next stage.

One quotient unit serves all stages, because no two stages need a quotient
digit in the same cycle. The product a\ :sub:`0` b\ :sub:`i` is formed one
cycle ahead, so the next pass's digit is ready when its first word arrives
and passes run back to back.

3.2 Passes and cycle counts
---------------------------

A MUL runs P = D / S passes of S digits. A T word read by stage 1 is written
by stage S 3S + 2 edges later, so the chain latency is L(S) = 3S + 3 and
passes are spaced max(e, L(S)). Sizes with e below 3S + 3 are paced by L(S).
ADD and SUB run two passes of e + 3 cycles through the first stage's word
adder, the second waiting for the borrow of the first.

The load reads one even and one odd word a cycle through the two lanes and
sends them to different working banks. It takes 3 ceil(e/2) cycles, one
more than 1.5e rounded up when e is odd. The counts of each opcode are given
in the Backing-MAU interface specification (section 5). At S = 2 a 1,024-bit
MUL takes 603 cycles and a 2,048-bit MUL 2,211, against bounds of 650 and
2,350.

3.3 Hand-over rule
------------------

The scheduler registers each context's eligibility and hands over one cycle
later, with no pick in a hand-over cycle. An array command is handed over only
when the array's remaining busy time (``free_in``) is at most the load length,
so the array always takes the start in the cycle that the load ends. A
command whose source lies in a context with a MUL, SQR, ADD or SUB in flight
waits, which also keeps a load off the banks that the store of that command
writes. A READ in flight holds no source, since it writes no bank. The count
from hand-over to the last word is thus a constant of the opcode, n and S.
A waiting command claims each source context with a store pending, and the
claim clears that context's eligibility register until the waiting command
has been handed over (``mau_scheduler_claim``, 56 flops), so that a source
context cannot win the round-robin each time it completes.

4. Memories
===========

The memories are kit macros behind wrappers. Their Liberty views are typical
only. They carry a 10% derate, and any figure that rests on them is an
estimate. Both simulation models are written from the LEF pins, because the
kit ships no usable model of either. The macros are listed below.

================ ====================== ===== =============== ===========================
Use              Macro                  Count Size (um)       Pins
================ ====================== ===== =============== ===========================
Operand banks    ``fakeram7_128x64``    16    16.72 x 21.60   West edge, M4, one port
Working banks    ``fakeregfile_128x64`` 4     8.36 x 33.60    West edge, M4, read + write
================ ====================== ===== =============== ===========================

Each operand bank's read register loads when its bank is read and clears to
zero otherwise, and the load engine ORs the registers of each lane, so the
sixteen read buses converge as an AND-OR tree. The read-register load
condition has a separate enable term, which the late change extends with a
grant.

The macro views charge 1.345 pJ on each edge of every clock pin, whether the
port is enabled or not, so each of the 24 clock pins draws 2.15 mW at
800 MHz. From release 1.1 every clock pin has a clock gate of its own in its
wrapper, enabled by the port's enable (``ce_in``, ``ren_in`` or ``wen_in``)
with ``scan_en`` as test enable. The design takes macro read data only in
the cycle after an enabled read edge, so a gated edge and a disabled one
cannot be told apart (Backing-MAU interface specification, section 9). The
operand banks are used in at most 1.5% of the workload's cycles, so the
gates remove about 43 mW of the 97.7 mW of release 1.0 (Power recovery at
the SRAM clocks, section 1). The row and read registers of each operand
bank are gated to their access cycles as well.

5. Clocks, resets and modes
===========================

The clocks are listed below.

======== ====== ============ ============= ====================
Clock    Port   Func period  Shift period  Setup / hold unc.
======== ====== ============ ============= ====================
``clk``  clk    1.25 ns      10 ns         40 / 8 ps
``pclk`` pclk   10 ns        10 ns         300 / 8 ps
======== ====== ============ ============= ====================

The clocks are asynchronous. Every crossing is a two-flop synchronizer or a
bus held stable behind one, bounded by set_max_delay of one core period with
the hold check removed. Derates are 5% early and late on cells and nets, and
10% on the SRAMs.

Both resets are synchronized on both edges before any use, so that assertion
reaches every register on the same edge. ``req_ready`` and the operand-bank
write enables are cleared by the synchronized core reset. The reset lengths
and their derivation are in the Backing-MAU interface specification
(section 7).

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1, both clocks at 100 MHz). Clock gates take scan_en as their test
enable. Scan is full. Each flop except the synchronizer and
reset-synchronizer flops (and, from release 1.4, the exit flops of section
11, which must not be set or cleared by a shift) is swapped for SDFH after
the floorplan, and nine
chains are stitched by location after global placement, chains 0 to 7 on clk
and chain 8 on pclk. Each scan_out is the last flop of its chain ANDed with
test_mode.

6. Floorplan
============

6.1 Outline
-----------

The core area follows from the cells after scan, the macros and the 24 x
24 um keep-out, which holds the core's thermal diode and ring-oscillator
monitor:

    A = (6,673 + 6,902) / 0.52 + 576 = 26,682 um\ :sup:`2`

The operand zone must hold two facing pairs and their halos, so W is at least
(2 (2 x 16.72 + 16) + 3 x 1.08) / 0.58 = 176 um. The working-bank column needs
a height of at least 138 um. At an aspect ratio near 1.25, rounded up to the
site and row grid, the core is 182.736 x 146.880 um (26,840 um\ :sup:`2`,
aspect 1.24) inside a die of 187.056 x 151.200 um. The starting utilization
is (6,673 + 6,902) / (26,840 - 576) = 51.7%.

This outline, with its pins and macro places, is kept by later releases.
The clock gates of release 1.1 add 40.6 um2 of cells, so the core is no
longer derived but set to 182.736 x 146.880 um, and the floorplan checks
that the cells still fill it to 52% within one point (51.8%). The scan
ports, which release 1.0 put above the ends of its chains, keep their
places from release 1.0's pin order.

6.2 Zones
---------

The zones below run from west to east, in fractions of the core width W.

================ ============= ==================================================
Zone             x (of W)      Contents
================ ============= ==================================================
Operand banks    0 to 0.58     Threads 0 to 3 south of the keep-out, 4 to 7
                               north, each group two rows of two facing pairs
Keep-out         centre 1/3    24 x 24 um, placement blockage and M1 to M7
                               obstructions, centred north to south
Load and store   0.42 to 0.58  Band between the groups, east of the keep-out
Working banks    0.58 to 0.64  One column of four, pins facing east
Array            0.64 to 0.91  Stage 1 against the working banks
Control          0.91 to 1.0   Contexts, scheduler, register file, APB bridge
================ ============= ==================================================

A pair is a thread's two banks, mirrored so that their pins face a 16 um
channel, which holds both read registers, the write multiplexers and the
macro hold buffers. The SRAM inputs are estimated to need about 7,400 hold
buffers, and each pair channel is sized for 730 of them. The core-port
registers sit along the south edge under their pins, between 0.55 W and
0.85 W.

6.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps over the macros to reach their
M4 pins, M7 straps, and M8 and M9 straps with the block's supply pins on M9.
The 3% static drop is shared out as 2.0% in M8 and M9, 0.7% from M7 down to
the rails and 0.3% of margin. M1 to M7 are cut around the keep-out, and M8
and M9 pass over it. Sign-off feeds each rail at both ends of every M9 strap.

The table below gives the straps. The M8 and M9 straps take a third of each
layer, because the workload draws about 98 mW. Wider straps would break the
technology LEF, which allows 2.0 um at most on M8 and asks 1.0 um of spacing
beside any strap over 1 um wide.

===== ========== ========== ========== ===================
Layer Width (um) Pitch (um) Direction  Purpose
===== ========== ========== ========== ===================
M1    0.018      0.54       horizontal rails
M2    0.018      0.54       horizontal rails
M5    0.12       5.4        vertical   rails
M5    0.12       1.8        vertical   macro pins, over
                                       each macro
M6    0.288      5.4        horizontal
M7    0.544      10.8       vertical
M8    2.0        6.0        horizontal
M9    2.0        6.0        vertical   supply pins
===== ========== ========== ========== ===================

The M1 and M2 rails are 18 nm wide, 28 ohm/um together, so a rail span
from a stack to two tree buffers takes several millivolts. On route-12 the
VSS rail that two BUFx16f on adjacent rows share in the channel between
banks 2 and 3, fed by one stack 3.4 um away, took 0.68% in M1 and M2 alone
and 1.02% from M7 down, over the 0.7% share. M5 pairs every 2.7 um would
give 0.52% there, but the layout built with them (route-13) lost timing
and port skew in routing, so the 5.4 um pitch stays and the miss is listed
(Hand-off checks of release 1.1, section 8).

Over each macro the macro grid's own M5 pairs, one every 1.8 um, take the
place of the core's and land on the macro's M4 pins. With the core's pitch
of 5.4 um, working bank T, 8.36 um wide and clocked in 92% of cycles, had
two straps a rail and took 0.73% from M7 down, over the 0.7% share.

The grid's halo around each macro is 0.81 um on the north and south sides,
one row less than the placement halo. The rail on the placement halo's edge
then has its stacks to M5 every 5.4 um like any other rail, where a halo of
1.08 um would leave it 24 um between stacks over each operand bank.

6.4 Clock trees
---------------

The clk tree starts at the south pin and runs a trunk of two BUFx24 buffers
to the centre of the array's registers. The trunk net has a non-default rule
of double spacing at the default width, because twice the width is not a
legal M4 width. It aims at 30 ps of skew at the port registers and 300 ps of
insertion at each corner.

Each clock gate is cloned after placement once for every 16 flops, grouped
by location, and each clone is placed at the centre of its group and drives
it directly. The clones share the enable and test enable of their gate, so
each is the same enable for equivalence. A single register tree is then
built from the trunk, with the clones as sinks beside the ungated flops.
With one gate per enable, a digit stage's 725 flops sat three levels below
an ICGx1, and the tree builder delayed every other branch to match it by up
to seven buffers.

The trunk, tree buffers, clock gates and SRAM clock buffers are SLVT. With
the same structure in LVT, the insertion at the slow corner was about 35 ps
over the target at placement estimate, before routing adds to it. These
cells are about 1% of the cells, against the 32% SLVT cap.

The SRAM clock gates are taken off the clock net before the tree is built,
to avoid a separate macro tree clocked ahead of the flops, and each gate is
placed beside its macro's clock pin. Each macro is clocked 30 ps ahead of
the mean of the registers that write and read it. Its inputs need 50 ps of
hold while its outputs have about 200 ps of clock-to-output, so the lead
saves hold buffers at the inputs and costs no path. Each gate is fed by a
BUFx12f of its own, joined to the ungated net whose arrival, plus about
70 ps for the buffer and gate and 0.3 ps/um of wire, comes nearest 25 ps
ahead of the target, and any tap estimated at least 15 ps ahead is taken
before a later one. The 15 ps are kept for routing, which brought one
bank's registers 10.6 ps earlier than the estimate on route-10. The nets
beside the north banks are leaves that arrive too late, so a net up to
150 um away can serve, and the buffer keeps the long wire off the tree. A
choice whose arrival falls outside the window from 35 to 15 ps before the
target is made again from the arrival that it gave, up to six times, and a
gate that the final set of choices leaves late is chosen again in up to
four more rounds. Each buffer stands up to 10 um from its tap towards its
gate, so that the buffers of one tap net do not share the rails beside it.
In release 1.0 each SRAM had one BUFx12f on a tap within 60 um, and four
north-row SRAMs were clocked after their registers.

The gated row and read registers of the operand banks put a fifth level
under the gates, and the tree builder added no delay to the register tree,
so the ungated flops came about 20 to 35 ps ahead of the gated ones. Tree
buffers are inserted at the root of the register tree until the two means
agree within 8 ps. The worst setup paths run from the gated sum registers
of a stage to the ungated quotient digit registers, which were clocked
37 ps ahead of the launch. Each clock net of the quotient registers gets a
buffer that drives them alone, widened until it delays them by at most
25 ps, because the paths that leave them have over 200 ps of slack. The
pclk tree stays in the control zone.

Routing can move a branch of the tree. The ECO stage therefore measures the
port registers' latencies on the extracted wires, and where they spread over
22 ps, it puts up to three BUFx2 buffers ahead of the clock pin of each
group of port registers, the registers behind one driver, whose earliest
arrives more than 22 ps before the latest. The new buffers are placed and
routed with the stage's other changes.

On route-3, rebuilt from a clean checkout at commit a25e719, the clk
insertion is 257.9 ps at the slow corner and 189.7 ps at the fast corner,
with 18.3 ps of skew at the port registers (Clock tree and insertion,
section 4). On route-12, the layout of release 1.1, the clk insertion is
295.7 ps at SS and 216.9 ps at FF, with 15.1 ps of skew at the port
registers, and every SRAM clock pin leads its registers by 49.7 ps or more
at SS (Hand-off checks of release 1.1, section 8).

7. Cell budget
==============

The budgets of the main units at S = 2 are given below.

============================== ============
Unit                           Cells
============================== ============
Digit stages                   22,000
Operand bank slices            6,500
Contexts and scheduler         7,000
Core port                      2,000
APB register file and bridge   3,000
============================== ============

The synthesized cells at S = 2, counted as the sign-off size check counts
them, are recorded by unit in the run records. The stage count was chosen
from those counts (Cell counts by stage count, section 2).

8. Late change
==============

The change makes each bank's read register load only when the requesting
context owns the bank and is enabled. A foreign or disabled source then reads
as zeros, and the operation completes with its normal cycle count and an
undefined result. It adds one term to each read register's load condition, a
grant for each bank formed from the requesting context and its enable bit,
and the nets that carry them from the load engine and the register file. The
channels stay below 60% density and keep room for spare cells, so that the
change moves no existing cell.

The change was made on route-3's final database. It copied 28 cells, 12 of
them onto spare cells, removed the 16 load gates that it left dead, and
added 24 slew buffers on the grant nets. One inverter that slew repair
widened was moved by legalization, and no other existing cell moved
(Late change layout and sign-off, section 4).

9. RTL freeze
=============

The RTL of rtl/ and the SRAM models of models/ are frozen at commit f7b6499.
The whole sign-off runs (signoff-1 on route-1, signoff-2 on route-2,
signoff-3 after its ECO stage, signoff-6 on the clean rebuild route-3 and
signoff-18 on route-7 of the release run) called for no RTL change. Each
miss they found was in the constraints, the flow or the power grid. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The late change is made as a patch on a
copy of the frozen RTL and leaves these files as they are.

The power report of signoff-18 gave the reason for the one change after the
freeze. The macro clock pins drew 51.6 mW of the 97.7 mW whether their ports
were used or not, so release 1.1 gates them and the row and read registers
of the operand banks (Power recovery at the SRAM clocks). The RTL of release
1.1 is frozen at commit 96eeeac, and eco/rtl.patch was rebased on it with
the grant's logic unchanged. The bench of release 1.0 passes on it
unchanged. The whole sign-off runs of release 1.1 (signoff-27 on route-12
and signoff-31 on route-14 of its release run) called for no further RTL
change.

Review rows G2 and G3 (Plan review findings, section 1.2) gave the reason
for the RTL change of release 1.2. In shift the macro pins followed the
shifted flops, so a shift cycle could write any bank, and a capture could
load any bank word into a read register and shift it out, past the read
grant of ``mau_eco``. Release 1.2 holds every macro enable low while
``test_mode`` is 1 (interface specification, section 7.4). The change is
metal_eco/rtl.patch on the RTL of release 1.1, which stays as it is in rtl/
so that the layouts of release 1.1 are rebuilt from it byte for byte. For
``mau_eco`` the patch is applied after eco/rtl.patch. The layout takes the
change as a metal-only ECO on the final layouts of release 1.1, from the
spare cells (Release 1.2 metal change).

10. Metal change
================

Release 1.2 takes its change on release 1.1's final layouts as a metal-only
ECO. Spare inverters give ``test_mode`` low-active in each cluster that is
used, and 24 spare AND2 gate the 24 macro enables. Rail
feeds on M2 to M6 feed the open rail ends beside the large clock buffers
(section 6.3), 68 in release 1.2. Release 1.2 relaid every signal wire, so
that M1 to M7 and V1 to V6 changed. Release 1.3 keeps the same cells and
function, and only the nets that the change touches get new wires.

10.1 Masks
----------

The table below gives the masks that release 1.3 changes and the reason for
each. Every other mask keeps release 1.1's shapes and is held by the
``layers`` of the [frozen] check of both configurations.

===== ======= ============================================================
Mask  Changed Reason
===== ======= ============================================================
M1    yes     The M1 pads of the V1 vias on the pins of the rerouted nets,
              new and removed. The cell pins are on M1, and no signal wire
              runs on it.
V1    yes     Pin access of every rerouted net
M2    yes     Routing of the changed nets, and the feeds' V2 landings on the
              M2 rails
V2    yes     Routing and the feeds' stacks
M3    yes     Routing and the feeds' M3 pads
V3    yes     Routing and the feeds' stacks
M4    yes     Routing, and the macro enable pins, which are on M4
V4    yes     Routing and the feeds' stacks to M5
M5    yes     Routing and the feeds' M5 straps
V5    yes     The feeds' V5 arrays to the M6 straps, and routing
M6    yes     24 feeds extend an M6 strap by up to 5.4 um, and the long
              ``test_mode`` fan-out can use M6
V6    no      Held
M7    no      Held
V7    no      Held
M8    no      Held
V8    no      Held
M9    no      Held
===== ======= ============================================================

The open rail ends lie past the last M5 strap of their row, so the nearest
metal of lower resistance above them is an M6 strap within 3 um. The feeds
therefore keep V5 and M6. A join down to the last M5 strap would need an M4
bar along each rail through the signal tracks, and was not tried. Rerouted
nets are limited to M2 to M6, which the feeds change anyway. A net that
reaches M7 or uses a V6 cut can't be rerouted without changing a held mask,
so it takes no new pin and no feed is placed where it crowds such a net.
Clock nets are held in the same way, so that the tree keeps its skew.

In release 1.1 the ``test_mode`` net from the buffer that feeds the reset
synchronizers reaches M7, so only the net from the port buffer (a BUFx4 on
the north edge) takes new pins. With nine inverters on it, as in release
1.2, its slew reached 0.49 ns at SS against the limit of 0.32 ns. Release
1.3 therefore takes one more spare AND2 in the load engine's cluster, with
both inputs on that net, as a repeater for the southern clusters, and each
inverter serves its own cluster and the one beside it, 26 um away. The
change uses 30 spares (25 AND2 and 5 inverters) against 33 in release 1.2,
and the enable function is unchanged.

10.2 Held-wire routing
----------------------

The detailed router reads the kept wires of other nets as obstacles only
when they are special wires. The change is therefore routed in a scratch
session:

1. The final database of release 1.1 is read. The spares are connected and
   the feeds are drawn, and the wires of the changed nets are removed: the
   enables and their gated copies, the ``test_mode`` net and its repeated
   copy, the inverter outputs, the tie nets of the used spares and the nets
   that the feeds crowd.
2. The patched layout is written as DEF, and a second session reads it
   with the technology and cell LEFs. Every other signal net is made special,
   with each wire segment, via and patch as a special shape.
3. The detailed router routes only the changed nets, on M2 to M6, along
   guides from an incremental global route of the first session, in which
   the held wires count as usage. Guides that the global route leaves on
   M7 are moved to M5.
4. The routed wires of the changed nets are written step by step and built
   again in the first session with the wire encoder, so that the database
   of release 1.1 keeps everything else as it was, including fill, blockages,
   pins, non-default rules and the clock wires.
5. The database is extracted and timed as before, and the finish stage
   writes the GDS.

Splices need no cut, because a changed net is rerouted from pin to pin.
Spacing between new wires and held shapes is checked by the detailed router
against the special shapes, and by sign-off's DRC on the GDS. The list of
rerouted nets is written in the change report, and the nets whose wires
differ from release 1.1 are counted again from the two databases.

11. Exit change
===============

Release 1.4 adds the exit reset of the interface specification, section
7.5, to release 1.3's final layouts of both configurations. It needs new
flops, so it is made with new cells, and every cell of release 1.3 keeps its
place, master and orientation. The RTL is release 1.3's with
exit_eco/rtl.patch on top. The layout stage (exit_eco/exit_layout.tcl)
makes these edits on the final database:

1. The two reset synchronizers, whose modules synthesis keeps whole, are
   replaced by their new synthesis. Their synchronizer flops keep name,
   master and place, their old gates are removed, and the new cells start at
   the centre of the old ones. The bridge gains a synchronizer of two flops
   for the core's shift flag beside its reset synchronizer.
2. An AND2 at the first buffer of the ``scan_en`` tree gates every scan
   enable with ``test_mode``.
3. The spare repeater and the two spare inverters that took ``test_mode``
   for the macro enable gates of release 1.3 take the hold instead.
4. An AND2 ahead of the port buffer of each of ``req_ready``, ``rsp_valid``,
   ``irq`` (8 bits), ``pready`` and ``pslverr`` holds it at 0 while its
   domain's flag is set, from one inverter a domain.
5. The bridge's synchronizer of the core reset takes the registered core
   reset.

The new flops join the clock leaf of the kept synchronizer flops beside
them. Fill is taken out, the new cells are legalized into the nearest gaps
with every start cell locked, and fill is put back with its names wherever
no new cell landed. Repair runs on the changed nets alone. The changed nets,
and the held nets whose wires on M1 and M2 lie over a new cell, are then
routed with every other wire held, by the method of section 10.2. Each later
round of timing repair is routed and extracted again.

11.1 Masks and held items
-------------------------

The table below gives the masks that release 1.4 changes against release
1.3 and the reason for each. The [frozen] check of both configurations
holds ports, pins, pin order, outline, placement and clock tree against
release 1.3's final database, with the removed cells and the new clock
sinks excepted, and the layers V7, M8, V8 and M9.

=============== ======= ======================================================
Mask            Changed Reason
=============== ======= ======================================================
Base layers     yes     102 new cells, 8 removed and the fill around them
                        (GCut, Active, LIG, LISD, SDT and the threshold
                        layers). Well, fin, gate and select keep their shapes.
V0              yes     Contacts of the new cells
M1              yes     Pins of the new cells and the V1 pads of new pin access
V1 to V6        yes     Routing of the changed nets
M2 to M6        yes     Routing of the changed nets
M7              yes     Nets that the change touches reached M7 in release
                        1.3 (``req_ready``'s buffer input, the ``test_mode``
                        net of the synchronizers and, on ``mau``, one crowded
                        net), and they are routed again below M7
V7, M8, V8, M9  no      Held, with the supply straps and pins
=============== ======= ======================================================

The change needs new cells, so the base layers and V0 change whatever the
routing does. M7 and V6 change because the nets that reached M7 take new pins
or lie over a new cell, and the stage routes them again on M2 to M6 rather
than holding them, which [frozen] permits since it holds V7 and above.

12. Port change
===============

Release 1.5 mends four faults at the ports on release 1.4's final layouts of
both configurations (interface specification, sections 3.3, 4.3, 7.1 and
7.5). It needs new flops, so it is made with new cells, and every cell of
release 1.4 keeps its place, master and orientation. The RTL is release
1.4's with port_eco/rtl.patch on top, which puts the new state in two
modules of its own, ``mau_scheduler_claim`` and ``mau_core_wait``, so that
synthesis keeps them whole. The layout stage (port_eco/port_layout.tcl)
makes these edits on the final database:

1. The two new modules are placed from their new synthesis, their ports
   bound to the layout nets that their parent's cells hold. The layout's
   cells carry the names of the synthesis of the first layout, which every
   later change kept, so a parent net is looked up through that synthesis,
   and the stage stops if under 90% of the parent's cells match the layout
   by name and function.
2. An AND2 at the D pin of each of the 8 eligibility flops takes the
   unclaimed context bit of the source claims.
3. An OR2 adds the wait flop to the bridge's hold, and an AND2 with the open
   hold gates ``psel``, the synchronized acknowledge and the synchronized
   core reset where they enter the bridge's transfer control, which gives
   the RTL's gating of its issue, answer and refusal terms.
4. An inverter of the nearest branch of the core reset and an AND2 gate the
   input of ``req_ready``'s port buffer and the enable of the read return's
   clock gate and of its clones.

The synthesized logic of the scheduler and the bridge is kept, so sign-off's
equivalence check with the new synthesis judges the edits. The new cells
start at their module's centre and move, a few times over, to the centre of
the cells that share their signal nets, so that they spread over the gaps
of the logic that they read. Each new flop then joins the leaf whose buffer
is nearest to it among the leaves of the tree that clocks the nearest flop
of its level, at most four new flops a leaf and no more sinks than the
fullest leaf of that tree had, and moves beside that buffer, since the
logic that it reads can lie where no register leaf runs. The other new
cells spread around the flops once more, and all are legalized into the
nearest gaps with every start cell locked. Repair then runs on the changed nets alone, with a
changed net held where a held cell loads it. Fill comes back where no new
cell landed.

A route of the changed nets among the held wires of every other net, as in
the exit change, did not converge here, because the new cells fill gaps
under wires of every layer. Every signal and clock net is therefore routed
again along its global route on M2 to M7, the global routes of unchanged
nets kept. V7 and every mask above it keep release 1.4's shapes, and every
mask from the base layers to M7 is new.
