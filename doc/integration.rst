.. ==========================================================================
.. integration.rst
.. Integration notes of mau for the core
.. ==========================================================================

=============================
Backing-MAU integration notes
=============================

1. Design
=========

``mau`` is the modular arithmetic unit of one core, placed in the core as a
hard block. It is one flat block in ASAP7 of 187.056 x 151.200 um
(28,283 um\ :sup:`2`) with 20 SRAM macros and 53,258 placed standard cells.
It runs ``clk`` at 800 MHz and the APB clock ``pclk`` at 100 MHz, and every
port is registered at the boundary (Backing-MAU interface specification,
section 2).
Signals are routed on M1 to M7. M8 and M9 carry the supply only, and the
supply pins are on M9.

The signed-off layout is route-3, rebuilt by ``make signoff`` from a clean
checkout of commit a25e719. Its whole sign-off run, signoff-6, gave SIGNOFF
PASS in the func and shift modes. Figures in this document come from
signoff-6 and from the project checks of the same ``make signoff``, unless
another run is named. The release run of release 1.0 (release-3, commit
49c749d) rebuilt it as route-7, whose final database equals route-3's bit
for bit, and its sign-off run signoff-18 passed with the same figures.
The layout of release 1.1 is route-12, and its release run (release-4,
commit d122093) rebuilt it as route-14 bit for bit, with signoff-31 passing
with the same figures. Figures of release 1.1 name their run. The
kit's slow corner (SS) is 0.63 V at 100 C, the typical corner (TT) 0.70 V
at 25 C and the fast corner (FF) 0.77 V at 0 C.

The other runs on route-3 that this document uses are listed below.

=================== ========================================================= ===========================
Run                 Command                                                   Gives
=================== ========================================================= ===========================
power-ss, power-tt, ``signoff run signoff/mau.toml --only power`` with        Workload power per corner
power-ff            ``-D power_corner=SS``, TT or FF, on route-3
clock-tt            The project's clock report with the typical libraries     Latency at TT of the port
                    loaded in place of the slow and fast ones, outside        registers and the SRAMs
                    sign-off
``make handoff``    Hand-off views from route-3's final database, the file    Section 11
                    that signoff-6 read
=================== ========================================================= ===========================

2. Clocks
=========

2.1 Clock pins
--------------

The two clocks enter at the pins below. They are asynchronous to each other.

======== ========== ============= ============ ============ =================
Clock    Pin        Side, layer   Position     Func period  Uncertainty
                                                            setup / hold
======== ========== ============= ============ ============ =================
``clk``  ``clk``    South, M5     x = 131.580  1.25 ns      40 / 8 ps
``pclk`` ``pclk``   East, M4      y = 33.804   10 ns        300 / 8 ps
======== ========== ============= ============ ============ =================

Both clocks run at 10 ns in the shift mode. The ``clk`` tree drives 6,156
registers and the clock pins of the 20 SRAMs, and the ``pclk`` tree drives 84
registers in the control zone at the east edge.

2.2 Insertion latency
---------------------

The latency of a sink is the mid-point of its early and late arrival from the
clock pin on the extracted layout, so the 5% derates cancel. It is given
below in picoseconds, with the number of sinks in parentheses. The SS and FF
columns come from the project's clock report of signoff-6's ``make signoff``.
At TT the registers come from signoff-6's clock figures, and the port
registers and SRAMs from clock-tt, whose register rows equal signoff-6's to
0.1 ps.

=============================== ============== ============== ==============
Sinks                           SS             TT             FF
=============================== ============== ============== ==============
``clk`` registers (6,156), mean 229.9          185.2          163.2
``clk`` registers, range        204.1 to 257.9 161.2 to 211.8 139.5 to 189.7
``clk`` port registers (153),   218.8          175.6          154.1
mean
``clk`` port registers, range   208.7 to 227.0 164.4 to 183.0 142.1 to 161.5
SRAM clock pins (20), range     156.0 to 257.0 124.3 to 211.3 108.0 to 189.1
``pclk`` registers (84), mean   71.0           54.5           46.8
``pclk`` registers, range       68.0 to 73.0   51.5 to 56.5   43.6 to 48.9
``pclk`` port registers (78),   68.0 to 73.0   51.5 to 56.4   43.6 to 48.9
range
=============================== ============== ============== ==============

The port budgets of section 3 count from the mean arrival at the registers,
so the core balances its registers that face ``mau`` to the clock at the
``clk`` pin plus that mean (229.9, 185.2 and 163.2 ps), and to the ``pclk``
pin plus 71.0, 54.5 and 46.8 ps. The ``clk`` port registers lie 9 to 11 ps
ahead of the mean on average. Signoff-6 found the farthest port register
21.3 ps from the mean at SS, 20.8 ps at TT and 21.1 ps at FF, against
sign-off's limit of 62.5 ps. That offset is part of the block's own timing, and
the core does not add it again.

In release 1.1 every SRAM clock pin is driven by a clock gate beside its
macro, fed by a buffer from an early level of the tree, so that it leads
the registers on its data pins (Backing-MAU implementation, section 6.4).
The figures below, in picoseconds, are those of route-12, the layout of
release 1.1. The SS and FF columns come from the project's clock report on
its extracted layout, and the TT column from the same report with the
typical libraries loaded in place of the slow and fast ones, outside
sign-off (clock-tt-12). Sign-off's clock figures of signoff-27 give the
same register means to 0.1 ps (254.98, 206.75 and 183.44 ps) and put the
farthest port register 16.8, 16.1 and 15.5 ps from the mean.

=============================== ============== ============== ==============
Sinks                           SS             TT             FF
=============================== ============== ============== ==============
``clk`` registers (6,172), mean 255.0          206.8          183.4
``clk`` registers, range        223.9 to 295.7 177.5 to 240.0 154.0 to 216.9
``clk`` port registers (153),   262.3          212.7          188.4
mean
``clk`` port registers, range   256.7 to 271.8 206.8 to 222.8 182.4 to 198.9
SRAM clocks (20 macros), range  157.2 to 221.6 125.0 to 179.5 108.7 to 158.0
SRAM lead over its registers,   49.7 / 80.2    44.7 / 67.8    44.1 / 63.0
least / mean
``pclk`` registers (84), mean   82.4           63.3           54.0
``pclk`` registers, range       81.0 to 84.4   61.9 to 65.2   52.5 to 56.1
=============================== ============== ============== ==============

The core balances its registers that face ``mau`` to the ``clk`` pin plus
255.0, 206.8 and 183.4 ps, and to the ``pclk`` pin plus 82.4, 63.3 and
54.0 ps, in release 1.1. The ECO stage put six BUFx2 buffers ahead of five
clones of the return gate so that the port registers lie within 15.1 ps of
each other at SS (Hand-off checks of release 1.1, section 8.2).

Release 1.4 adds 11 ``clk`` flops and 7 ``pclk`` flops to existing leaves
(Release 1.4 exit change, section 2). The project's clock report on its
final layouts (release-8) gives the figures below, in picoseconds at SS and
FF. The core balances its registers that face ``mau`` to the ``clk`` pin
plus the mean of the port registers and to the ``pclk`` pin plus the
``pclk`` mean.

=============================== ============== ============== ============== ==============
Sinks                           ``mau`` SS     ``mau`` FF     ``eco`` SS     ``eco`` FF
=============================== ============== ============== ============== ==============
``clk`` registers (6,183), mean 257.9          186.0          259.3          187.1
``clk`` registers, latest       298.6          219.5          300.6          223.2
``clk`` port registers (154),   265.3          191.0          265.9          191.1
mean
``clk`` port registers, range   259.9 to 274.8 185.2 to 201.5 258.3 to 276.9 183.0 to 203.3
SRAM clocks (20 macros), range  160.2 to 224.3 111.3 to 160.5 161.3 to 226.3 112.1 to 162.2
``pclk`` registers (91), mean   83.1           54.5           82.3           54.0
=============================== ============== ============== ============== ==============

The latest ``clk`` register of ``mau_eco`` at SS, 300.6 ps, lies 0.6 ps past
the plan's aim of 300 ps (Backing-MAU implementation, section 6.4).

3. Port timing
==============

3.1 Reference, drive and load
-----------------------------

Every budget is an input or output delay against the register whose clock
arrival is nearest the mean of its clock, found again at each corner
(``at_mean_arrival`` in constraints/mau_func.sdc and mau_shift.sdc, as
``signoff help timing`` describes). An input delay is the time that the core
takes from its clock edge at that reference to the block's pin. An output
delay is the time that the core needs from the pin to its own capturing edge.
A minimum of 0 means that the block meets hold with no delay outside, so the
core needs no hold delay at the boundary while its registers are clocked at
the reference. Every input, the clocks included, is driven by a
BUFx4_ASAP7_75t_R, and every output drives 10 fF.

3.2 Functional mode
-------------------

The budgets of the func mode are listed below by interface, in picoseconds.

============== ========================================= ======== ============ ============
Interface      Ports                                     Clock    Input        Output
                                                                  max / min    max / min
============== ========================================= ======== ============ ============
Core port      ``req_valid``, ``req_thread``,            clk      500 / 0
               ``req_addr``, ``req_data``
Core port      ``req_ready``, ``rsp_valid``,             clk                   500 / 0
               ``rsp_thread``, ``rsp_data``
Interrupts     ``irq``                                   clk                   625 / 0
APB            ``psel``, ``penable``, ``pwrite``,        pclk     5,000 / 0
               ``paddr``, ``pwdata``
APB            ``prdata``, ``pready``, ``pslverr``       pclk                  5,000 / 0
Scan outputs   ``scan_out[0]`` to ``scan_out[7]``        clk                   500 / 0
Scan outputs   ``scan_out[8]``                           pclk                  5,000 / 0
============== ========================================= ======== ============ ============

The other inputs have no budget in this mode. ``rst_n`` and ``presetn`` are
asynchronous, and their paths to the first stage of each reset synchronizer
are bounded to 1,250 ps with no hold check. ``scan_in`` is bounded in the
same way, because no flop captures it while ``scan_en`` is 0. ``test_mode``
and ``scan_en`` are held at 0 by case analysis, and ``scan_out`` is then 0.

Signoff-6 met every budget at every corner. Its worst setup slack (+35.9 ps
at SS) and worst hold slack (+7.3 ps at FF) are both on paths inside the
block.

3.3 Shift mode
--------------

In the shift mode (``test_mode`` and ``scan_en`` at 1, both clocks at
100 MHz), every port has 3,000 ps as input and as output, with a minimum of 0,
against the mean arrival of its clock. That clock is ``pclk`` for the APB
ports, ``presetn``, ``scan_in[8]`` and ``scan_out[8]``, and ``clk`` for every
other port.

4. Pins
=======

The pins are summarized below by interface and side. Positions are the
centres of the pin shapes in um from the die's lower-left corner, and bits
run from west to east on the south side and from south to north on the east
side. No pin is on the west side. Every pin with its layer, position and order
along its side is listed in the pin order view, views/mau/mau_pin_order.txt.

================ ====== ====== ===== ====================== ================================================
Interface        Side   Layer  Pins  Extent (um)            Order along the side
================ ====== ====== ===== ====================== ================================================
Core port, clk   South  M5     147   x = 102.828 to 157.308 ``req_valid``, ``req_thread``, ``req_addr``,
and rst_n                                                   ``req_data``, ``req_ready``, ``clk``,
                                                            ``rst_n``, ``rsp_valid``, ``rsp_thread``,
                                                            ``rsp_data``
Interrupts       East   M4     8     y = 24.780 to 32.652   ``irq[0]`` to ``irq[7]``
APB, pclk and    East   M4     83    y = 33.804 to 126.444  ``pclk``, ``presetn``, ``psel``, ``penable``,
presetn                                                     ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
                                                            ``pready``, ``pslverr``
Scan and test    North  M5     20    x = 24.012 to 184.236  ``scan_in[i]`` then ``scan_out[i]`` for chains 0
                                                            to 3, ``test_mode``, ``scan_en``, chains 4 to 8
Supply           Area   M9     2     x = 3.160 to 183.160   ``VSS`` and ``VDD`` straps in turn from the west
                                                            (section 5)
================ ====== ====== ===== ====================== ================================================

5. Supply
=========

5.1 Supply pins and feed points
-------------------------------

The supply pins are the block's M9 straps, 2.0 um wide, which run north to
south from y = 2.151 to 149.049 um. The straps of each net are 6.0 um apart,
and the two nets alternate every 3.0 um. The core's grid must feed each net at
both ends of every M9 strap, at the points where the sign-off IR analysis
feeds it (the power sources of signoff/mau_common.toml). The straps and feed points
are listed below.

===== ====== ======================= ======= ============ ======================
Net   Straps Strap centres x (um)    Pitch   Feed points  Feed points y (um)
===== ====== ======================= ======= ============ ======================
VDD   30     6.160 to 180.160        6.0 um  60           3.151 and 148.049
VSS   31     3.160 to 183.160        6.0 um  62           3.151 and 148.049
===== ====== ======================= ======= ============ ======================

5.2 Static drop
---------------

Signoff-6 solved each rail at the workload power of 97.7 mW at TT, with ideal
supplies at those feed points. The drop of the block and the drop of the
core's grid add, so the core's grid may take only what the block leaves of the
specification's 3% (21.0 mV of 0.70 V) between the core's supply and the feed
points. The shares per rail are given below.

===== ================== ========================================== ===================
Rail  Block's drop       Worst point (um)                           Left to the core
===== ================== ========================================== ===================
VDD   16.1 mV (2.30%)    ``u_working_b/u_macro`` (113.638, 94.704)  4.9 mV (0.70%)
VSS   18.5 mV (2.65%)    ``clkbuf_4_1__f_clk_trunk_16392_regs``     2.5 mV (0.35%)
                         (43.794, 50.760)
===== ================== ========================================== ===================

The drop was solved at the TT power only and rests on the SRAM power
estimate (section 10). It is static, and no current density limit was
checked.

At the power of release 1.1, signoff-27 on route-12 gives the shares
below. The block's own goal is 2.0% on each rail, which leaves the core's
grid at least 1.0%.

===== ================== ========================================== ===================
Rail  Block's drop       Worst point (um)                           Left to the core
===== ================== ========================================== ===================
VDD   9.8 mV (1.40%)     ``clk_trunk_16426`` (103.302, 73.710)      11.2 mV (1.60%)
VSS   10.7 mV (1.53%)    ``place4032`` (73.629, 30.240)             10.3 mV (1.47%)
===== ================== ========================================== ===================

In release 1.1 the block took more than the plan's 0.7% from M7 down at
one point on each rail: 1.02% on VSS and 0.76% on VDD beside two tree
buffers in the channel between banks 2 and 3 (Static drop by layer group,
section 8).

Release 1.2 feeds those rails, and every rail span with a large clock
buffer past its last stack, from both ends (Release 1.2 metal change,
section 3). Its sign-off runs give the shares below, at the same power.

===== ================== ========================================== ===================
Rail  Block's drop       Worst point (um)                           Left to the core
===== ================== ========================================== ===================
VDD   9.7 mV (1.39%)     ``clk_trunk_16426`` (103.302, 73.710)      11.3 mV (1.61%)
VSS   9.4 mV (1.35%)     ``clk_trunk_16426`` (103.302, 73.980)      11.6 mV (1.65%)
===== ================== ========================================== ===================

From M7 down the block takes 0.45% on VDD and 0.51% on VSS, within the plan's 0.7%, at
working bank T. The figures are those of ``mau`` (signoff-38), and
``mau_eco`` differs by at most 0.01 points (signoff-39). The core's share does not
depend on that split. Release 1.3 leaves out one of the 68 feeds and gives
the same shares within 0.01 points (signoff-50 and signoff-51, release-7).

6. Power
========

The power of the bench's workload run (88 operations in 55.4 us) is given
below per corner, in mW. Signoff-6 gives it at TT, the power corner of
signoff/mau.toml. Power-ss and power-ff read the same activity with that
corner's libraries, and power-tt reproduced signoff-6's 97.69 mW.

====== ========= ================ ============ ============ ======== ==================
Corner Total     Standard cells   of which     of which     SRAMs    Run
                                  leakage      clock tree
====== ========= ================ ============ ============ ======== ==================
SS     94.74     17.97            0.745        4.81         76.76    power-ss
TT     97.69     20.93            0.087        5.38         76.76    signoff-6, power-tt
FF     104.81    28.04            0.050        7.60         76.77    power-ff
====== ========= ================ ============ ============ ======== ==================

The standard cells leak 8.6 times as much at SS as at TT. The SRAMs have a
typical model only, so their 54.4 mW of pin power (2.58 mW of it leakage)
and the 22.4 mW of array power that the specification's limits add (1.0 mW
per operand bank and 1.6 mW per working bank) are the same at every corner.
The SS total is therefore below the TT total, since the cells run at 0.63 V
there. Glitch power is not counted, because the activity comes from a run
without cell delays.

Release 1.1 gates the clock of every SRAM clock pin, which the SRAM views
charge on every edge. Its power on the same workload was measured on
route-12, the layout of release 1.1: signoff-27 at TT, and pw-12-ss and
pw-12-ff, each ``signoff run signoff/mau.toml --only power`` with
``-D power_corner=SS`` or FF on a copy of route-12's final database. The
figures are given below in mW. They rest on the same SRAM models and are
estimates in the same way.

====== ========= ================ ============ ============ ======== ==============
Corner Total     Standard cells   of which     of which     SRAMs    Run
                                  leakage      clock tree
====== ========= ================ ============ ============ ======== ==============
SS     50.30     16.42            0.759        4.19         33.87    pw-12-ss
TT     52.96     19.08            0.089        4.68         33.88    signoff-27
FF     59.58     25.71            0.051        6.70         33.88    pw-12-ff
====== ========= ================ ============ ============ ======== ==============

The SRAMs' 33.9 mW are 11.5 mW of pin power from their views and the same
22.4 mW of array power as before, so the gates removed 42.9 mW of clock pin
power at every corner.

7. Keep-out
===========

A keep-out of 24 x 24 um lies a third of the core width in from the west edge,
centred north to south, from (51.084, 63.720) to (75.084, 87.720) um of the
die (Backing-MAU implementation, section 6). It holds a placement blockage and
obstructions on M1 to M7, and the block's grid on M1 to M7 is cut around it.
The block therefore places no cell and routes no signal there, and its M8 and
M9 supply straps pass over it.

The keep-out is for the core's thermal diode and ring-oscillator monitor,
which the core places and routes there on M7 and below. The LEF abstract
(section 11) leaves it open on the implant layers and on M1 to M7, and
obstructs M8 and M9 over it, where the block's supply straps run.

8. Scan
=======

Every flop but the ten synchronizer and reset-synchronizer flops is a scan
flop, stitched into nine chains by location after global placement. From
release 1.4 the 18 flops of the exit logic are left out of the chains as
well (11 on ``clk`` and 7 on ``pclk``, interface specification, section
7.5), so that no shift can set or clear them. The chains are listed below
from the chain report of route-12's placement, which the layouts of
releases 1.1 to 1.4 share, with the polarity that the scan shift simulation
found on the final netlist. An inverting chain gives on ``scan_out`` the complement of the
bit that entered ``scan_in`` one chain length earlier.

=========== ====== ============= ====================== ======================== ==========
Chain       Clock  Flops         Scan input             Scan output              Polarity
=========== ====== ============= ====================== ======================== ==========
0 to 7      clk    771 each      ``scan_in[0]`` to [7]  ``scan_out[0]`` to [7]   Inverting
8           pclk   78            ``scan_in[8]``         ``scan_out[8]``          True
=========== ====== ============= ====================== ======================== ==========

The test controls are used in this order (interface specification,
section 7.4):

1. ``rst_n`` and ``presetn`` are asserted for at least 3 clk edges, which
   clears every macro enable flop.
2. ``test_mode`` is set to 1 and held as a static level for the whole test.
   It bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` act
   directly, it opens the ``scan_out`` gates, and it holds every macro
   enable at 0. The resets are then released and held high while the
   chains shift.
3. ``scan_en`` at 1 shifts. Every scan flop takes its scan input and every
   clock gate is open. Each clock shifts at 100 MHz at most. No chain crosses
   between the clocks, and the simulation shifted the ``clk`` chains and the
   ``pclk`` chain apart, each with the other clock held low.
4. ``scan_en`` at 0 with ``test_mode`` at 1 captures. Capture is not a
   sign-off mode, and its timing was not checked.
5. ``test_mode`` returns to 0, with ``scan_en`` at 0. From release 1.4 the
   block then resets itself: the core reset acts for 48 clk edges and the
   bridge reset for 4 pclk edges, the macro enables are held until the core
   reset ends, and ``req_ready``, ``rsp_valid``, ``irq``, ``pready`` and
   ``pslverr`` stay at 0 after a shift until the reset has cleared the
   flops behind them (interface specification, section 7.5). ``scan_out``
   is then 0. Both clocks must run for the exit resets to act.

From release 1.2 no macro is enabled while ``test_mode`` is 1, so the
operand and working banks keep their contents through a test, and the core
need not load them again. A capture can still load the word on a bank's
macro output, which is the word of its last access or an undefined word,
and the chains read every register that holds bank data, such as
``rsp_data`` and each operand bank's write data register (section 13).

From release 1.4 the core no longer has to keep the exit steps of earlier
releases. ``test_mode`` may fall in any state, with the resets high, in
mid-shift or in mid-capture, and ``scan_en`` has no effect while
``test_mode`` is 0. A pulse on ``test_mode`` of any length starts a full exit
reset. The core still has these duties: it enters test mode by steps 1 and
2, so that no bank access is cut; it drives ``test_mode`` free of glitches,
since a glitch in functional mode starts an exit reset; it masks the chain
positions that carry bank data (section 13); and in ``mau_eco`` it raises
``test_mode`` only after the software sequence of interface specification,
section 8.1, if bank words must stay private to their threads. Up to release
1.3 the gates held only while ``test_mode`` was 1. There, ``test_mode`` had
to fall only after ``rst_n`` and ``presetn`` had been asserted for 2 clk
edges in test mode, and ``scan_en`` had to stay at 0 outside test mode.

Up to release 1.1 the macro pins followed the shifted flops, so a shift
could write any bank, and the core had to load the banks again after a test.

9. Resets
=========

Both resets are active low and are synchronized on both edges by two flops
on their own clock. Their minimum lengths count cycles of both clocks, so
both clocks must run while a reset is held. They can be asserted in any order
and can overlap (interface specification, section 7). The resets are
listed below.

=========== ====== ===================== =============================================
Reset       Clock  Minimum low           Clears
=========== ====== ===================== =============================================
``rst_n``   clk    60 ns (6 pclk         Queues, contexts, scheduler, load engine,
                   periods, 48 clk       array, register file, ``req_ready``,
                   cycles)               ``rsp_valid`` and ``irq``. The operand and
                                         working banks keep their contents, which are
                                         undefined after power-up. APB accesses end
                                         with PSLVERR until the reset has been seen
                                         released.
``presetn`` pclk   40 ns (4 pclk         The APB bridge only. The core, the registers
                   periods)              and ``irq`` keep their state.
=========== ====== ===================== =============================================

The core keeps these rules at the resets and the ports (interface
specification, sections 3.3, 7.1 and 7.2):

- The APB master starts no access before ``presetn`` rises, and the first
  access after it can take up to 7 ``pclk`` cycles.
- After ``rst_n`` rises, an APB access in the first three ``pclk`` edges may
  end with PSLVERR, so software polls a register (ID, for example) until an
  access ends OKAY.
- Port words accepted after ``rst_n`` falls are dropped, and so are earlier
  ones still waiting for a busy bank. ``req_ready`` is 0 at every clk edge
  at which the core reset acts, from the third edge after the fall, and at
  once when ``test_mode`` falls. A register write in flight at a core
  reset leaves the register at its reset value.
- ``rsp_data`` and ``rsp_thread`` are sampled only while ``rsp_valid`` is
  high. Between READs and through a core reset they hold the last word
  returned and its thread.

10. Estimates
=============

The SRAMs ``fakeram7_128x64`` (16 operand banks) and ``fakeregfile_128x64``
(4 working banks) have a typical Liberty model only, and every corner times
them with a 10% derate early and late. These figures rest on those models and
are estimates:

- the timing of every path into or out of an SRAM, at every corner, which
  includes the worst hold path of both modes (+7.3 ps at FF, into the address
  of the SRAM of ``g_bank[5]``),
- the SRAM power of 76.8 mW at every corner, and so each corner's total in
  section 6,
- the static drop of section 5, which is solved at that power.

The port budgets, the latency at the registers and the port arcs of the
hand-off models pass through no SRAM.

11. Hand-off views
==================

``make handoff`` builds the views from a final database (by default
build/flow/mau/6_final.odb) into build/flow/handoff/mau/, in openroad sessions
of 4 threads, each redone when the content of its inputs changes. ``make
handoff-views`` copies the LEF, the models and the pin order to views/mau/,
where they are committed, and sign-off compares them with a fresh build. The
views are listed below.

========================= ================================================ =========================
File                      Contents                                         Written by
========================= ================================================ =========================
mau.lef                   Abstract with the outline, signal pins on M4     flow/handoff.tcl
                          and M5, supply pins on M9 and obstructions on
                          M1 to M9, open over the keep-out on M1 to M7
mau.v, mau_pg.v           Netlist without the physical-only cells, and     flow/handoff.tcl
                          netlist of every cell with supply pins for LVS
mau_func.sdc,             Constraints of each mode, written out resolved   flow/handoff_sdc.tcl
mau_shift.sdc             with the reference pin of every budget
mau_ss.spef, mau_tt.spef, Parasitics of the final layout                   flow/handoff.mk
mau_ff.spef
mau_ss.lib, mau_tt.lib,   Timing model of each corner                      flow/timing_model.tcl
mau_ff.lib
mau_pin_order.txt         Side, layer, position and order of every pin     flow/pin_order.tcl
mau.gds                   Layout                                           flow/handoff.mk (copy)
========================= ================================================ =========================

Note the following when the views are used:

- Each model is written in a session of its own with that corner's libraries
  only. With several corners loaded, the fast model takes the slow
  clock-to-output and hides hold misses at the core level.
- The models read a copy of the resolved func constraints without
  ``set_driving_cell``, because ``write_timing_model`` would add the clock
  port's driving cell (about 25 ps) to every arc. Their arcs start at the
  pins, and the core times its own drivers on top. The hand-off SDCs keep
  BUFx4_ASAP7_75t_R as the driving cell of every input, as sign-off did.
- Each of the 111 functional outputs has one clock-to-output table, from the
  rising edge of its clock. Each data input of the core port and the APB has
  a setup and a hold table, except ``paddr[1:0]``, which the block ignores.
- The 5% derates and the SRAMs' 10% are already inside the model tables, so
  the core must not derate the model again.
- The models hold the func mode only. ``scan_out`` has no arc, and
  ``scan_in``, ``rst_n`` and ``presetn`` carry only the setup check of their
  1,250 ps bound. Shift timing at the core level needs the netlist, the SPEF
  and mau_shift.sdc.
- The three SPEF files hold the same extraction, because the kit has one set
  of extraction rules. The corners differ in the cells only.
- The SRAM cells are empty in mau.gds (``fakeram7_128x64`` and
  ``fakeregfile_128x64`` hold no shape), and their layout must be supplied
  when the GDS is merged.
- The model session of each corner reads the constraints without the
  driving cell. Its worst slacks are setup +35.9, +369.1 and +525.8 ps and
  hold +31.5, +19.8 and +7.3 ps at SS, TT and FF, within 0.5 ps of
  signoff-6's.

Release 1.2 changes wires, vias and power shapes only, so its LEF, pin
order and macro places equal those of releases 1.0 and 1.1, which ``make
check-release`` compares. Every signal net was routed again, so the timing
models differ from release 1.1's by a few picoseconds on some arcs, and the
views of release 1.2 under views/mau and views/mau_eco replace them.
The models of ``mau`` differ from release 1.1's by up to 15.3 ps
(``rsp_data[21]`` clock-to-output at SS, faster). They were written from
metal-3 and metal-4 of release-5 (commit b2c5e15) and are kept under
views/release_1.2.

Release 1.3 makes the same change with every other wire kept, so that only
11 masks differ from release 1.1, as listed below. A core that has taken
release 1.1's masks needs new masks for these only. The LEF, pin order and
macro places equal those of every earlier release.

============ =====================================================
Masks        Release 1.3 against release 1.1
============ =====================================================
M1 to M6     changed: rerouted nets, feeds and the V1 pads on M1
V1 to V5     changed
V6 to V8     unchanged
M7 to M9     unchanged, supply pins included
Base layers  unchanged, every cell in its place
============ =====================================================

Only the 199 nets of ``mau`` and the 202 of ``mau_eco`` that the change
touches have new wires, but held nets beside them gain or lose coupling, so
the timing models of release 1.3 still differ from release 1.1's on every
arc, by up to 11.2 ps at SS (``prdata[4]`` clock-to-output of ``mau``, slower)
and 7.5 ps for ``mau_eco`` (``prdata[19]``). The port pin capacitances
of ``pwdata``, ``pclk``, ``paddr[11]``, ``req_data[31]`` and some scan ports move by up to
0.013 fF, through the extraction's context of nearby rerouted wires and
feeds (Release 1.3 metal change, section 4). The views of release 1.3 under
views/mau and views/mau_eco replace those of release 1.2. They were written
from metal-7 and metal-8 and rebuilt byte for byte by release-7 (commit
383949b), the release run of release 1.3 (Release 1.3 metal change).

Release 1.4 adds the exit logic of interface specification, section 7.5, as
a functional change with new base layers on release 1.3's final layouts.
102 cells are added and 8 removed, and no other cell moves or changes
master. Its LEF, pin order and macro places equal those of every earlier
release (``make check-release`` compares them with releases 1.0 to 1.3).
The masks that differ from release 1.3 are listed below, from ``make
exit-check-masks``, a layer comparison of each final GDS with release 1.3's.
A core that has taken release 1.3's masks needs new masks for these.

============ =====================================================
Masks        Release 1.4 against release 1.3
============ =====================================================
Base layers  changed: GCut (10), Active (11), LIG (16), LISD (17),
             SDT (88), SLVT (97) and LVT (98), at the new and removed
             cells and the fill around them; well, fin, gate and the
             select layers unchanged
V0, M1 to M7 changed: the new cells' pins and the nets with new wires
V1 to V6     changed
V7, M8, V8,  unchanged, supply pins included
M9
============ =====================================================

242 nets of each configuration have new wires (Release 1.4 exit change,
section 3). The timing models of release 1.4 under views/mau and
views/mau_eco replace those of release 1.3, which are kept under
views/release_1.3. The models gain no arc and lose none (368 arcs in each,
compared by ``scripts/model_changes.py`` with release 1.3's). ``irq``,
``req_ready``, ``rsp_valid``, ``pready`` and ``pslverr`` now pass an AND2
gate with an exit flag before their port buffers, and their
clock-to-output arcs take in the path from the flag's flop, whose net runs
to gates at all five port groups. These arcs grow most, at SS by up to
280 ps (``irq[4]`` falling at the table's largest load, 424.5 to 704.3 ps
on ``mau``, 424.7 to 717.2 ps on ``mau_eco``), 228 ps (``rsp_valid``),
162 ps (``req_ready``), 108 ps (``pslverr``) and 62 ps (``pready``), and at
FF by up to 139 ps (``irq``). The flag changes only when ``test_mode``
falls, at a reset and at a shift, so in functional use these outputs
change at their old times, but a core that times against the models sees
the longer arcs. They still meet the output budgets of section 3 in
sign-off. The setup arc of ``rst_n``, into the new reset synchronizer,
moves by up to 5.2 ps on ``mau`` and 16.1 ps on ``mau_eco`` at SS, and
every other arc by less.

From release 1.4 the core no longer has to keep ``test_mode`` and
``scan_en`` out of untrusted reach to keep the banks private, nor to assert
the resets before ``test_mode`` falls: the block holds the macro enables and
resets itself when ``test_mode`` falls (section 8). What the core still
owes is listed in section 8.

12. Late change
===============

In ``mau_eco`` (interface specification, section 8) each operand bank's read
register loads only under a grant of the bank's own context while that
context is enabled. A foreign or disabled source reads as zeros, and a READ
of a foreign slot returns zeros on ``rsp_data``. No port is added and no cycle
count changes, so the pins, the protocol and the budgets of section 3 stay as
they are.

The change is made on the final database of ``mau`` and keeps its outline,
ports, pins, pin order, clock tree and the place of every other cell, macros
included. It adds 40 cells, removes 16 and resizes 9, and every signal net is
routed again along the kept global routes (Late change layout and
sign-off). The figures of both configurations below come from the release
run release-3 at commit 49c749d, those of ``mau_eco`` from signoff-19 on
late-5 and those of ``mau`` from signoff-18 on route-7, with the project
checks of the same run. They differ by at most 1.1 ps of slack and
0.01 mW. The mean latency is that of the sign-off clock figures, and the
skew that of the project's clock report. The figures are compared below.

======================================= ===================== =====================
Figure                                  ``mau``               ``mau_eco``
======================================= ===================== =====================
Setup, func, SS / TT / FF               +35.9 / +369.1 /      +35.0 / +368.0 /
                                        +526.3 ps             +527.3 ps
Hold, func and shift, SS / TT / FF      +31.5 / +19.8 /       +31.2 / +19.6 /
                                        +7.3 ps               +7.1 ps
``clk`` mean latency, SS / TT / FF      229.9 / 185.2 /       230.0 / 185.3 /
                                        163.2 ps              163.2 ps
``clk`` port register skew, SS / FF     18.3 / 19.4 ps        18.6 / 19.4 ps
Workload power, TT                      97.69 mW              97.70 mW
Static drop, VDD / VSS                  2.30% / 2.65%         2.30% / 2.63%
Placed cells                            53,258                53,282
======================================= ===================== =====================

In release 1.1 the change was made on route-12 (late-7). It adds 36 cells,
removes 16, resizes 10 and moves one resized inverter. The figures of
signoff-27 (``mau``) and signoff-28 (``mau_eco``) are compared below; the
skew is that of the project's clock report.

======================================= ===================== =====================
Figure, release 1.1                     ``mau``               ``mau_eco``
======================================= ===================== =====================
Setup, func, SS / TT / FF               +46.4 / +385.1 /      +42.3 / +381.5 /
                                        +506.2 ps             +505.3 ps
Hold, func and shift, SS / TT / FF      +34.1 / +17.9 /       +34.0 / +17.7 /
                                        +10.0 ps              +9.9 ps
``clk`` mean latency, SS / TT / FF      255.0 / 206.8 /       254.7 / 206.4 /
                                        183.4 ps              183.1 ps
``clk`` port register skew, SS / FF     15.1 / 16.5 ps        18.5 / 20.3 ps
Workload power, TT                      52.96 mW              52.96 mW
Static drop, VDD / VSS                  1.40% / 1.53%         1.40% / 1.53%
Placed cells                            52,493                52,513
======================================= ===================== =====================

The LEF and the pin order of ``mau_eco`` equal those of ``mau`` but for the
design's name, so the core's floorplan, keep-out and supply feeds stay as
given here. Its views are under views/mau_eco and are built by ``make
handoff HANDOFF_DESIGN=mau_eco`` from the change's final database, as part of
``make signoff``. The core must take the Liberty models of ``mau_eco`` for
its timing. Because every wire was routed again, their clock-to-output
tables differ from those of ``mau`` by up to 8.1 ps at SS, 5.3 ps at TT and
4.1 ps at FF (``prdata[17]``, ``rsp_data[8]`` and ``rsp_data[53]``).

13. Scan map
============

The chains of section 8 read, among other flops, every register that can
hold a bank word after functional use (interface specification, sections
7.4 and 8.1): the read registers and write data registers of the operand
banks, ``rsp_data``, the data registers of the load engine and the array,
and the core port's input register and its two skid entries, which keep
operand words on their way to a bank. Every register of the array that
holds a value derived from bank words counts: partial sums, digits,
quotient digits, n' and the borrow of an add pass. The store writes the
array's output register and has no data register of its own. The core masks
these positions on ``scan_out`` in any shift after functional use
(interface specification, section 7.4).

Position p of a chain is the shift cycle at which its bit appears on
``scan_out``. Position 0 is the flop nearest ``scan_out``, whose bit is on
``scan_out`` after the capture and before the first shift edge. Position p
appears after p shift edges of the chain's clock, and the flop nearest
``scan_in`` has position 770 on chains 0 to 7 and 77 on chain 8. On every
chain, ``scan_out`` gives the complement of the register's value at even
positions and the value itself at odd positions.

The positions that carry bank data in release 1.4 are listed below. Ranges
are inclusive. The map of ``mau_eco`` is that of ``mau`` position for
position, with the same register, polarity and mark at each position, so
one table holds both.

===== ===== ===== ====== =====================================================
Chain Clock Flops Bank   Bank-data positions, ``mau`` and ``mau_eco``
                  data
===== ===== ===== ====== =====================================================
0     clk   771   710    0-33, 35-36, 44-47, 50-126, 128-193, 197-243,
                         245-289, 298, 301-342, 344-456, 458-474, 482-483,
                         486-522, 524-566, 568-580, 584, 587, 592-676,
                         678-686, 688-693, 697-699, 703, 708, 711-770
1     clk   771   610    0-183, 185-189, 278, 307, 313-314, 318-432, 434-516,
                         518-519, 530-535, 540-584, 586-615, 617-717, 719,
                         723, 725-726, 740-770
2     clk   771   650    0-29, 31-32, 35-81, 83-106, 108-145, 151-164, 167,
                         174-213, 215-229, 237-247, 249-266, 268-285,
                         289-296, 300-341, 343-447, 452-500, 503-505, 509,
                         512-517, 555-556, 558-561, 565-587, 589-590,
                         599-619, 621-622, 624, 630-661, 663-710, 713-714,
                         722-729, 731, 739-770
3     clk   771   678    0-20, 24-28, 37-126, 128-130, 132-183, 185-195,
                         197-252, 272-286, 292-320, 324-332, 339-349,
                         352-419, 421-459, 461-463, 468-549, 551-556,
                         572-702, 706, 708-709, 711, 725, 728, 730-770
4     clk   771   600    0-59, 62-64, 66-117, 119-125, 127-129, 131-201,
                         203-215, 217-238, 335-385, 387, 389-423, 425-426,
                         431-445, 449-462, 464-469, 474-481, 491-493,
                         496-497, 507-510, 530, 533-537, 541-550, 554-671,
                         675-702, 704-764, 766-770
5     clk   771   410    0-207, 368, 379-380, 384, 386-399, 404, 407-419,
                         422-424, 584, 586-587, 589, 606, 608-659, 661-770
6     clk   771   359    0-179, 386-388, 394, 396, 400-401, 579, 600-770
7     clk   771   312    0-142, 602-770
8     pclk  78    0      None
All         6,246 4,329
===== ===== ===== ====== =====================================================

The 4,329 positions include the 192 data bits of the core port's input
register and skid entries (chain 2: 18, chain 3: 30, chain 4: 135, chain 5:
9). The input register takes ``req_data`` at every clk edge, and the skid
entries keep words that waited for a bank, so these positions can hold the
last operand words written to the banks. The exit flops of release 1.4 are
on no chain (interface specification, section 7.5), and the chains of
release 1.4 have the same lengths and order as those of release 1.3.

The full list gives, for each position of each chain, the register
instance, its polarity on ``scan_out`` and its mark, as a report and as a
CSV file. ``make exit-scan-map EXIT_DESIGN=mau`` (or ``mau_eco``) writes it
from the final database of release 1.4 into build/checks/scan_map_mau (or
build/checks/scan_map_mau_eco), as scan_map.rpt and scan_map.csv, and ``make
signoff`` runs it for both configurations. The target writes the netlist
from the database as the scan shift simulation does, traces the chains with
that simulation's tracer, and fails on a chain that it cannot trace in full;
``make scan-map-fails`` shows it failing on a netlist with one chain cut.
Its register name patterns are listed in scripts/scan_map.py, each with its
reason. The table above comes from the two runs on the final databases of
exit-1 (``mau``, sha256 de1116ad2c3ca857...) and exit-2 (``mau_eco``,
bad39d817abfb9fe...), which the release run release-8 rebuilt byte for
byte as exit-3 and exit-4 (Release 1.4 exit change, section 7).

Two flops of the load engine have no register name in the netlist
(``u_load_store/_4736_`` and ``_4737_``, copies made by synthesis) and are
left unmarked. The report lists them, and the marked positions that no
path reaches from a macro output.
