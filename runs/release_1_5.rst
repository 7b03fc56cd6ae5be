.. ==========================================================================
.. release_1_5.rst
.. Release 1.5 port change
.. ==========================================================================

=======================
Release 1.5 port change
=======================

1. Change
=========

Release 1.5 mends four faults at the ports of release 1.4 on release 1.4's
final layouts of both configurations (Backing-MAU interface specification,
sections 3.3, 4.3, 7.1 and 7.5):

1. A head command that waits for a source context claims that context, and
   a claimed context is not handed over until the waiting command has been
   (``mau_scheduler_claim``, 56 flops). In release 1.4 the source context
   qualified in the same cycle as the waiting command each time it
   completed, and won the round-robin whenever it came first after the last
   context handed over, so a thread could wait for ever under legal load.
2. ``req_ready`` is gated with the core reset, so it is 0 at every clk edge
   at which the core reset acts. In release 1.4 it came from a register that
   the reset cleared one edge late, and the port took a word at the third
   edge after ``rst_n`` fell and at the first edge after ``test_mode`` fell,
   and dropped it.
3. The bridge holds ``pready`` and ``pslverr``, and takes no access, answer
   or refusal, until it has seen both the core's shift flag and the core
   reset fall (``mau_core_wait``, one flop). In release 1.4 the two crossed
   through separate synchronizers, and at the pclk edge at which both fell
   the response register took a refusal while the hold lifted, so an access
   held over the end of the exit reset after a shift could end with PSLVERR.
   An access that the master holds under the hold is now served once.
4. The clock gate of ``rsp_data`` and ``rsp_thread`` is enabled only while
   the core reset does not act. In release 1.4 a reset that cut a READ
   loaded the READ's next word at the edge at which ``rsp_valid`` fell. No
   other register behind an output port loads through a clock gate.

The RTL is release 1.4's with port_eco/rtl.patch, applied by ``make
port-rtl`` to a copy under build/port. The locked bench passes on the 1.5
RTL of ``mau`` (15 of 15 runs, with coverage and mutants) and the late
change's bench on that of ``mau_eco`` (16 of 16). The port bench
(Backing-MAU testbench plan, section 11) fails on release 1.4's RTL in every
fault case and passes on release 1.5's, in both configurations at S = 2 and
S = 1. The test-mode bench passes on the 1.5 RTL of ``mau``.

2. Layout
=========

The layout stage (port_eco/port_layout.tcl) is the exit change's stage with a
new netlist edit. It reads release 1.4's final database and adds these cells
(Backing-MAU implementation, section 12):

1. The source claims, ``u_scheduler/u_claim``, from the new synthesis of
   their module (598 cells, 56 of them flops), started at the centre of the
   scheduler's cells. Their inputs take the scheduler's nets in the layout,
   and an AND2 at the D pin of each of the 8 eligibility flops takes their
   output.
2. The bridge's wait flop, ``u_apb_bridge/u_core_wait`` (4 cells), beside
   the bridge's reset synchronizer, an OR2 that adds it to the bridge's
   hold, and an AND2 with the open hold on each of ``psel``, the
   synchronized acknowledge and the synchronized core reset where they
   enter the bridge's transfer control.
3. An inverter of the nearest branch of the core reset and an AND2 ahead of
   the port buffer of ``req_ready``, and the same ahead of the enable of the
   read return's clock gate and its 6 clones.

The new flops join the clock leaf of the nearest flop of their level once
the new cells are legalized. The synthesized logic of the scheduler and the
bridge stays as it is: the gates at the eligibility flops and at the
bridge's inputs give the new RTL's next-state functions, which sign-off's
equivalence check is to prove.

port-1 (``mau``, on exit-5) and port-2 (``mau_eco``, on exit-6) were
started at commit bb67b0e, after three starts of port-1 that stopped on
faults of the stage itself (a return clock gate cloned by the clock tree,
scheduler inputs that no old cell holds in the layout, and the resizer's
refusal to buffer ahead of a held load). On port-1 the repair added 245
buffers on 88 nets, 3,574 fill cells were left out under new cells, and
1,499 changed nets and 637 nets that lost their wires were routed with every
other wire held. The detailed router's markers after its passes are listed
below, against 20 and 11 left by the first routes of the exit change.

========== ======== ======== ======== ======== ========
Layout     Pass 0   Pass 1   Pass 2   Pass 3   Later
========== ======== ======== ======== ======== ========
port-1     6,662    4,747    4,667    4,449    running
port-2     7,001    4,860    4,864    running  --
========== ======== ======== ======== ======== ========

The markers fall by a few percent a pass, so the router is not on course to
clear them in this form.

Most markers are shorts and end-of-line keep-outs on M2 and M3 (926 and
828 shorts, 1,098 and 691 keep-outs after pass 0 of port-1). The new cells
fill the gaps around the scheduler, where 3,574 fill cells were left out and
497 held nets have wires over them, so the changed nets' pin access there
is crowded by held wires. The cause is not yet proven. Ways to try are to
start each new cell at the centre of its own connections rather than at one
point, so that the claims spread over more gaps, and to route again every
net with wires in that area.

3. Not run
==========

- Neither layout of release 1.5 was finished, so there is no sign-off run,
  no timing, drop, masks, nets or slack figure, and no gate simulation of
  release 1.5.
- No release run of release 1.5 was made.
- The port bench runs in zero-delay simulation. The two orders of the
  bridge's exit synchronizers are exercised by forcing one of them a pclk
  edge late (Backing-MAU testbench plan, section 11), not by a timed
  simulation of the synchronizers.
