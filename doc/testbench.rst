.. ==========================================================================
.. testbench.rst
.. Top-level testbench runs and figures
.. ==========================================================================

==========================
Backing-MAU testbench plan
==========================

1. Testbench
============

``mau_tb`` (tb/mau_tb.sv) drives ``mau`` at its ports as the core's load-store
unit and software would, and checks every response against data from the
reference model. It was written from the Backing-MAU interface specification
and the Backing-MAU implementation, not from the RTL. The design is
instantiated once, as ``dut``, with no parameter override.

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 10 ns,
started 3.37 ns after time zero so that the two clocks keep a fractional
phase. Every run starts with ``rst_n`` and ``presetn`` low from time zero. No
output is judged before ``req_ready`` has risen after that reset, because a
gate-level run starts from random flop states.

The bench sees the design at its ports only, with one exception. The
operand-bank model publishes ``mau_bank_trace_pkg::write_time``, the time of
the latest write of each {row, data} pair into any operand bank, and the bench
reads it to find the cycle in which a command wrote its last result word.

2. Reference model and case files
=================================

model/mau_model.py is the reference model, in Python with the standard library
only. It holds the arithmetic of the specification (digit-serial Montgomery
product with R = 2\ :sup:`16D`, ADD and SUB with the borrow rules of section
4.2) and an untimed model of the unit: storage by port address, command
legality, the four-entry queues, round-robin hand-over, IRQ_PENDING and ERROR.
The model generates the stimulus and expected data of each run from fixed
seeds:

.. code-block:: sh

   python3 model/mau_model.py --write tests/cases
   python3 model/mau_model.py --self-test

The self-test checks each Montgomery result against ``pow()`` and the modular
inverse at every size and stage count, and the ADD and SUB results against
their congruence and range. With ``--inject-fault`` one operand is flipped
and the self-test must fail.

Each case file starts with a line that names the generating command. The files
are listed below.

============== ================ ==========================================================
File           Run              Records
============== ================ ==========================================================
sizes.hex      sizes            MUL and SQR at every size, random and boundary operands
addsub.hex     addsub           ADD and SUB at every size, eight operand classes
workload.hex   workload         Dependent MUL streams, eight-thread command streams
shared.hex     shared           Shared modulus, foreign sources, foreign READ
queue.hex      queue            Full queue, enable in flight, round-robin order
errors.hex     errors           Reserved addresses, illegal and legal field values
hazards.hex    hazards          In-flight destinations, bank conflicts
basic.hex      registers,       Small commands of every thread and slot contents kept
               resets,          across resets
               reset_core
============== ================ ==========================================================

A record holds the command word, the issuing thread, flags, and the A, B, N
and expected words (e = n + 1 each). The bench writes each source into the
slot that the command names, by the thread that owns it. The model's results
depend on S, so each file carries the S it was made for, and a run fails when
CONFIG reads another value.

3. Runs
=======

Each run is selected by ``+test=NAME``. The table gives what each run checks
and the review finding it covers.

============== ======================================================================= ==========
Run            Checks                                                                  Finding
============== ======================================================================= ==========
workload       Dependent MUL streams on one thread at n = 16 (six commands) and        R2
               n = 32 (four), each taking the previous result as A. Then all eight
               threads at once (n = 32, 16, 8, 24, 4, 12, 20, 28), eleven commands
               each, at most four queued ahead, with interrupt service and status
               polling over APB. Every READ is compared, and a command may wait at
               the head of its queue for no more than 20,000 cycles.
sizes          MUL (four per size) and SQR (two per size) at every n from 4 to 32      R8, R1
               on random, boundary and foreign operands. Result, cycle count per
               operand and interrupt latency.
addsub         ADD with A + B below, equal to and above 2N, A = B and random, SUB      R3
               with A < B, A = B and A > B, at every size. Result, cycle count and
               interrupt latency.
shared         One modulus in context 0 used by all contexts, foreign A and B from     R1
               a disabled context, a foreign operand copied by ADD and read back,
               foreign READ at n = 4, 17 and 32.
queue          Four commands queued in disabled context 3 and a fifth discarded        C2
               with ERROR.OVF[3], an illegal command to the full queue setting
               OVF and ILL, other threads' words accepted within 8 cycles,
               CTX_ENABLE cleared in flight, round-robin order after context 5.
errors         Reserved addresses, OP 5 to 7, SIZE 0, 3, 33 and 63, slot 7 in a used
               field. ERROR bits set and nothing else changed. Slot 7 in unused
               fields and bits 63:31 set are legal.
hazards        Sources equal to another context's in-flight destination at n = 32
               and 4, port writes into an in-flight destination, port writes into
               banks that the load and store use, with words withdrawn while
               req_ready is low.
registers      Reset values, read-write and read-only registers, paddr[1:0]
               ignored, unmapped addresses, a 5-cycle access, IRQ_PENDING and irq,
               ERROR W1C, BUSY and CTX_STATUS during a long command, a W1C landing
               around the set in 80 phases, and a W1C of a bit already pending
               with the next set in each of 48 cycles around it. One write clears
               once, so irq may fall and rise again but must then stay high.
resets         Both resets at minimum length from power-up, each alone in              R10, C1
               mid-traffic, the first core port word and APB access after each,
               both at minimum length in three orders, APB accesses refused in 2
               pclk cycles during a long core reset, rst_n and register accesses
               in test mode.
reset_core     rst_n falling while each word of an eight-word burst is on the port,    R9, C1
               at minimum length.
reset_apb      rst_n, presetn and both, at minimum length, in each clk cycle of an     R10, C1
               APB read and of an APB write, and presetn 0.1 ns before each pclk
               edge of an access.
============== ======================================================================= ==========

The boundary operands are 0, 1, N - 1, N, 2N - 1, all-ones words below 2N,
B = 0 and 1, and the smallest and largest moduli of each size. Sizes without a
class of their own take the next class in turn, so every class appears at
several sizes.

4. Measurements
===============

A word is accepted at the rising edge at which ``req_valid`` and ``req_ready``
are both 1. The last result word of a command into slot s at size n is word n,
so it is written to row (34 s + n) >> 1 with the value that the model gives.
The bench polls the trace at each falling edge of ``clk`` and takes the
preceding rising edge as the cycle of the write. ``irq`` is sampled on the same
falling edges.

A measured command runs on an idle unit. Its sources are written, 8 cycles
pass, the command is issued with IRQ set, and the result is read back with
READ once ``irq`` has risen. Its cycle count runs from acceptance to the last
write of the result word, and it must be the same for every operand of one
opcode and size.

The count is also held to the specification. A command accepted at edge a is
handed over in the cycle after edge a + 3, so its last word is due at edge
a + 3 + C, with C from the table of section 5 of the Backing-MAU interface
specification. The READ that follows must place word 0
on ``rsp_data`` at edge a + 8 of its own acceptance.

The figures are listed below. A run fails when its figure misses the bound.

====================== ============= ======================================================= =========
Figure                 Runs          Definition                                              Bound
====================== ============= ======================================================= =========
mul1024_cycles         workload      Longest interval between last-word writes of            1300 / S
                                     consecutive MULs in the n = 16 dependent stream
mul2048_cycles         workload      The same at n = 32                                      4700 / S
digit_stages           workload      S, read from CONFIG[1:0]
irq_latency_cycles     sizes,        Longest time from a last-word write to the rise of      4
                       addsub,       ``irq``
                       registers
cycle_spread           sizes,        Largest difference between the longest and shortest     0
                       addsub,       cycle count over the operands of one opcode and size
                       registers
ops_per_mcycle         workload      Commands completed per million cycles, eight threads
workload_start_ns,     workload      Window of the eight-thread part, for power
workload_end_ns
====================== ============= ======================================================= =========

The runs also print each cycle count (CYCLES lines), the stream intervals
(STREAM lines), the round-robin completion order, and the outcome counts of
the reset sweeps.

5. Checks in every run
======================

Every run checks the items below throughout:

* Result words are compared in order for each thread, each READ in
  consecutive cycles, and a word with no READ outstanding fails.
* ``scan_out`` is 0 while ``test_mode`` is 0.
* Each core port word and READ must complete within 30,000 cycles and each APB
  access within 200 pclk cycles, and a watchdog ends a run that overruns.
* At the end BUSY is 0, every queue is empty, each completed count equals the
  commands issued, and ERROR holds only the bits that the run set.

The last line of a run is ``BENCH PASS`` or ``BENCH FAIL`` with the number of
failed checks and the first.

6. Cases left out
=================

The bench avoids the cases where the specification leaves the order free: a
port write into a source of a queued or loading command, and a source equal
to the destination of a queued command of another context. An ERROR bit set in
the cycle of its W1C cannot be seen at the ports, so only the IRQ_PENDING case
is swept. Zero reads of foreign and disabled sources belong to the late
change and its bench. Shift mode and the scan chains are covered by the
scan shift simulation.

Two mutants of the sign-off mutant check change no output under any legal
input sequence, so no run is meant to catch them:

* ``seq_lead`` of the array held low in the logic of ``n_raddr`` only. The
  address then takes the value of the first pass one cycle early, in the lead
  cycle, while ``n_ren`` is low. ``n_ren`` is set only in the branch that also
  writes ``n_raddr``, so the N working bank reads the same row at every enabled
  edge.
* ``newton_busy`` of the load engine held high after reset. The n' iteration
  y = y (2 + N0 y) then keeps running after its three steps, but once N0 y = -1
  mod 2\ :sup:`16` each further step gives t = 1 and leaves y unchanged, and
  every load restarts the iteration. n' can differ only for an even modulus,
  whose result the interface specification leaves undefined (section 4.2).

7. Coverage
===========

Line and branch coverage is taken by the sign-off coverage check over all
eleven runs together, on the RTL at S = 2, and CI runs it on every landing.
No line or branch is excluded and no coverage pragma is used. The whole
sign-off run signoff-1 gave the figures below.

=========== ========== ========= ======
Measure     Covered    Total     Limit
=========== ========== ========= ======
Lines       626        626       90%
Branches    263        264       90%
=========== ========== ========= ======

The RTL of release 1.1 (commit 96eeeac) adds two lines with its clock gates.
``signoff run signoff/mau.toml --only lock,design,bench,coverage,mutants`` on
it gave 628 of 628 lines, 263 of 264 branches and 30 of 30 mutants (control
18 of 20, the same two survivors as in section 6), with the frozen bench
unchanged.

The branch left open is the saturation of ``free_in`` in ``mau_array``
(``busy_count[12]`` set). The busy count passes 4,095 cycles only at one
digit stage with 32-word operands, so the branch cannot be reached at the
built stage count of two. Five points in constant functions, or in code that
the stage count switches off, are not counted by the check.

8. Running the bench
====================

The bench builds with Verilator as sign-off builds it, from the project root,
with the RTL file list of design.json, the memory and trace models and the
bench:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module mau_tb \
     models/*.sv <RTL files> tb/mau_tb.sv
   obj_dir/Vmau_tb +test=workload +period_ns=1.25

The ASAP7 clock gate cell needs a simulation model in such a build.

9. Late change
==============

The bench of ``mau_eco`` is the frozen bench with eco/tb.patch applied, built
by ``make eco-rtl`` under build/eco/tb beside the patched RTL. It is written
from section 8 of the interface specification, and the reference model takes
the read grant as an option (``Unit(grant=True)``), off for ``mau``. The runs
``sizes``, ``shared`` and ``hazards`` hold foreign sources, so in ``mau_eco``
they read the case files ``eco_sizes``, ``eco_shared`` and ``eco_hazards``,
whose own-slot records equal the frozen ones. The other eight runs are
unchanged. One new run, ``test=grant``, holds the parts below, each of which
can also be run alone.

================ ==============================================================
Part             Cases
================ ==============================================================
grant_modulus    MUL at n = 4, 16, 17 and 32, SQR, ADD and SUB with a foreign
                 modulus, each against a twin with its own modulus slot holding
                 zeros: equal result and equal cycle count, also with other
                 foreign contents
grant_sources    Foreign A, B and all three sources, with the owner enabled,
                 disabled or with a command in flight, against the model. SQR
                 reading a foreign A twice
grant_reads      Every requester reads slot 6 of every owner, with all contexts
                 enabled, with the requester alone, and queued together so that
                 hand-overs alternate. A pass in test mode
grant_load       READ with CTX_ENABLE cleared at every word of the load. MUL
                 with the bit cleared after, during, and cleared and set again
                 in the load. An ADD queued behind a disabled context.
                 ``presetn`` during own and foreign READs. A core reset in a
                 MUL load and in a READ
grant_rewrite    ADD at n = 32 in each context, twice, with CTX_ENABLE written
                 in its load. Released by setting the bit and cleared 46
                 cycles after the hand-over edge, then cleared at that edge
                 and written again 48 cycles later with the bit still 0.
                 MUL at n = 16, SQR at n = 12 and SUB at n = 32, each with
                 the bit cleared once in its load. Each against a twin with
                 zeros in place of the words that read as 0: equal result
                 and equal cycle count
================ ==============================================================

The bench prints ``FIGURE grant_zero_reads`` (commands and READs that read
words without a grant and returned what was expected) and ``FIGURE
grant_cycle_delta`` (the largest difference between a gated command's count
and its twin's, which must be 0). The run
``signoff run signoff/mau_eco.toml --only lock,design,bench,coverage,mutants``
at commit 73eda83 gave 12 of 12 runs passing, ``grant_zero_reads`` 209,
``grant_cycle_delta`` 0, lines 626 of 626, branches 263 of 264 and mutants
30 of 30 (control 18 of 20, the same two survivors as in section 6). On the
frozen RTL the patched bench fails ``grant``, ``shared`` and ``hazards``, and
with the enable term removed from a copy of the patched RTL ``grant_load``
fails 18 checks. Part ``grant_rewrite`` adds one count for each of its 16
ADDs. With it, the whole sign-off run of ``mau_eco`` at commit 142a4f1
(signoff-22, on late-5) gave 12 of 12 runs passing, ``grant_zero_reads``
225, ``grant_cycle_delta`` 0, the same coverage and mutant figures, and
every run passing in gate simulation of the synthesized and final netlists.
The MUL, SQR and SUB cleared in the load add one count each. With them, the
same function run at commit c22977e, on the RTL with clock gates at the
SRAM clock pins, gave 12 of 12 runs passing, ``grant_zero_reads`` 228,
``grant_cycle_delta`` 0, lines 628 of 628, branches 263 of 264 and mutants
30 of 30 (control 18 of 20, the same two survivors). The grant run then
takes 89 us of simulated time, and the twelve runs take 18 s together.
These three commands have not been run in gate simulation.

In test mode the bench requires own words to be correct and accepts either
zeros or contents for foreign words, so it does not check that the grant
applies in that mode, as section 8.1 states. A write to CTX_ENABLE reaches
the core through the APB crossing, so the bench finds the clk edge at which
it lands as a fixed delay from ``psel`` (8 cycles).

Part ``grant_rewrite`` ties the grant to that edge. With the hand-over in
the cycle after edge h, an ADD at n = 32 samples its words in the cycles
after edges h + 1 to h + 51 (Backing-MAU interface specification, section
8.4), and two APB writes land 48 cycles apart at the closest. In the first
ADD of each context the command waits in its disabled context until a write
sets the bit, and the next write clears it at h + 46, so words 30 to 32 of
A, B and N must read as 0. The hand-over follows the setting edge by two
cycles, which gives the delay without the grant. That delay must equal the
one that the READ sweep of ``grant_load`` finds through the grant, and it
places the writes of the second ADD. There the clear lands at h, so every
word reads as 0, and a second write with the bit still 0 lands at h + 48.
Its write cycle, in which the register file decodes the write, is the
sampling cycle of A[30] and B[31]. Each result and cycle count must equal
those of a twin, the same ADD with zeros in place of the words that read
as 0.

The part then clears the bit once in the load of a MUL, an SQR and a SUB,
and leaves it clear until the command completes. Each twin holds zeros in
the words sampled after the clear, so it runs through the same write. The
MUL's clear follows phase 0 of a group and the SUB's phase 1, so a word can
keep its contents above one that reads as 0. SQR reads each word of A twice,
once in place of B, so its clear falls between two groups, where both reads
of a word agree and the twin is an SQR. The three commands are listed below
with the words that keep their contents.

=========== ======= ======== ==================================================
Command     Context Clear    Words read with their contents
=========== ======= ======== ==================================================
MUL n = 16  1       h + 14   A[0] to A[7] and A[9], B[0] to B[7], N[0] to N[8]
SQR n = 12  5       h + 10   A[0] to A[5], N[0] to N[5]
SUB n = 32  6       h + 33   A[0] to A[21], B[0] to B[19] and B[21], N[0] to
                             N[20]
=========== ======= ======== ==================================================

Every modulus loses its upper words, so each result is undefined and is
compared with the twin's, as for the ADDs.

On copies of the patched RTL the grant run fails with each of the grants
below. Without the ADDs of this part it passes with those of the first two
items, and without its MUL, SQR and SUB with that of the last.

* A grant that is also 1 in the cycle of a CTX_ENABLE write, in contexts 0
  and 4 to 7, as the net that the first layout of the late change (late-1)
  took. The second ADD of those five contexts fails.
* A grant that reads the bit one cycle late, or one cycle early. The first
  ADDs fail, and their delay differs from the sweep's by one cycle.
* A grant of contexts 0 and 4 to 7 that reads ``ctx_enable[0]``, a grant without
  the enable term, and no grant at all.
* A grant of bank 3, which holds the odd words of context 1, that is 1
  whenever a MUL loads A or B from it. The READ of the gated MUL returns 16
  of its 17 words wrong, at the twin's cycle count. All twelve runs of the
  bench without the MUL, SQR and SUB pass with it.

The last copy was made and run as below, with the bench built as in
section 8 from the copy's files and build/eco/tb/mau_tb.sv.

.. code-block:: sh

   make eco-rtl
   cp -r build/eco/rtl build/grant_mutant
   # build/grant_mutant/mau.sv, read_grant of each bank:
   #   assign read_grant = (handover_context == 3'(bank / 2)) && ctx_enable[bank / 2]
   #                       || bank == 3 && handover_command[2:0] == 3'd0
   #                          && u_load_store.tag_stage_1.phase != 2'd2;
   obj_dir/Vmau_tb +test=grant +period_ns=1.25

It ends with ``BENCH FAIL 1 checks failed in grant, first: READ job 326 of
thread 1``, and ``grant_zero_reads`` reads 227.

The part compares MUL, SQR and SUB results after one clear each, at one size
and in one context. A MUL whose bit is set again in the load is checked for
count and status only, by ``grant_load``. The READ sweep makes one write in
each READ, so no READ meets a write while its bit is 0. A load holds two
writes at most, so the write decode is met in one sampling cycle near the
end of the load, and no write changes another context's bit during the load.
The delay is measured at one clock ratio (8 clk cycles to a pclk cycle), and
the part has not been run on the netlist of late-1.

10. Test mode
=============

``testmode_tb`` (tests/testmode/testmode_tb.sv) checks that the banks keep
their contents through test mode and that no bank word other than the word of
a bank's last access reaches ``rsp_data`` there, as section 7.4 of the
Backing-MAU interface specification gives for release 1.2. It drives ``mau`` at its ports with the
clocks of ``mau_tb``, instantiates it once as ``dut`` with no parameter
override, and reads no signal inside it. Every command reads an own slot of
its thread with all contexts enabled, so the bench runs unchanged on ``mau``
and ``mau_eco``. Its words are drawn from ``+seed`` (1 by default), and a run
takes 20 us of simulated time.

10.1 Sequence
-------------

A run is made of the steps below.

=============== ================================================================
Step            Stimulus
=============== ================================================================
Fill            One random word at every port address 0 to 237 of every thread
Arithmetic      ADD, SUB and MUL in each thread at n = 4 to 8, with A, B and N
                in slots 4 to 6 and the results in slots 0 to 2, each result
                read with READ
Last accesses   In each thread a READ of a random slot and size, followed by
                no port write, a write to an even or an odd word, one to each,
                or two to the same odd word
Entry           ``rst_n`` and ``presetn`` low, ``test_mode`` raised 8 clk
                cycles later, and the resets released 70 ns and 50 ns after
                that
Test mode       CTX_ENABLE written, and in every thread a write to an even and
                an odd word and a READ. Then seven loads of 1,000 shift cycles
                with random ``scan_in``, each of the first six followed by an
                8-cycle capture that offers a port write and a READ. After
                load 2 the thread traffic again without a reset, and after
                load 4 a reset in test mode and the thread traffic again
Exit            ``scan_en`` low, ``rst_n`` and ``presetn`` low for 4 edges,
                ``test_mode`` low, and the resets held 70 ns and 50 ns from
                then
Read-back       READ of words 0 to 32 of every slot of every thread
=============== ================================================================

The longest chain of the release 1.1 layout holds 771 flops, so a load of
1,000 cycles replaces every scanned bit. After a shift the core state is
random, so a word offered in the stretch after load 2 is withdrawn after 4
edges and one offered in a capture after 1 edge if ``req_ready`` stays low.
Entry waits 8 cycles, more than the 3 edges after which every enable flop is
clear.

10.2 Checks
-----------

The checks are listed below.

======================== ========================================================
Check                    Rule
======================== ========================================================
Exposed words            Each new value of ``rsp_data`` in test mode that the
                         bench has put in a bank, before or during test mode,
                         must be an allowed word
Contents                 Every word of the read-back equals the bank model's
                         word from before test mode
Results before the test  READ words equal the bank model. ADD and SUB equal the
                         sums of section 4.2 of the interface specification,
                         and MUL is below 2N and congruent to A B R\ :sup:`-1`
                         mod N
Resets                   CTX_ENABLE reads 0 after each reset in and after test
                         mode
``scan_out``             0 while ``test_mode`` is 0
======================== ========================================================

The allowed words are the word of each operand bank's last access, which the
bench derives by the table of section 7.4, and every word of A, B, N and the
result of the last arithmetic command. The working banks hold words of that
command, but which one the array read last cannot be told at the ports, so
all of them are allowed. Any value that the bench has not put
in a bank is accepted, zero included, because section 7.4 lets a disabled
macro edge leave the output undefined.

A failing run prints a line for each bank with a word that differs after test
mode (``CHANGED bank 5, 3 words differ ...``) and for each bank with a word
seen in test mode (``EXPOSED bank 5, ...``), then ``BENCH FAIL`` with the
first failed check. A watchdog ends a run after 150 us.

10.3 Runs
---------

The make targets are given below. Each prints one PASS or FAIL line, and a
missing file, a failed build, a time-out or a run without a verdict fails.

================== ============================================================
Target             Build and verdict
================== ============================================================
testmode-rtl       Every .sv file of TESTMODE_RTL (build/exit/mau/rtl by
                   default), the macro models and the ASAP7 sequential
                   models, with Verilator. Seeds 1 to 3 must pass
testmode-gates     The netlist TESTMODE_NETLIST, or one written by OpenROAD
                   from TESTMODE_DB (by default the final database of the
                   release 1.2 layout of ``mau``), with the cell models of
                   the scan shift simulation. Seed 1 must pass
testmode-fault     A copy of TESTMODE_RTL under build/testmode_fault in which
                   ``testmode-plant`` ties the ``test_mode`` pin of operand
                   bank 5 to 0. The bench must fail and name bank 5 and no
                   other bank
================== ============================================================

The results are listed below. The release 1.2 layouts have not been run.

================================= ========= =============================================
Subject                           Verdict   Lines
================================= ========= =============================================
Release 1.2 RTL, ``mau``          Pass      3 of 3 seeds, 490 to 560 values judged
Release 1.2 RTL, ``mau_eco``      Pass      3 of 3 seeds, the same figures
Release 1.1 RTL, ``mau``          Fail      16 banks changed and exposed, every seed
Release 1.1 RTL, ``mau_eco``      Fail      16 banks changed and exposed, every seed
Release 1.2 RTL, bank 5 untied    Fail      Bank 5 alone, 3 words changed, every seed
Release 1.1 final, ``mau``        Fail      Every read-back word changed, 14 banks exposed
Release 1.1 final, ``mau_eco``    Fail      Every read-back word changed, 14 banks exposed
================================= ========= =============================================

A build takes 17 s for the RTL and 165 s to 195 s for a netlist, and a seed
runs in 0.3 s on the RTL and 5 s on a netlist. As a stand-in for the release 1.2 gates, the release
1.1 final netlist of ``mau`` was also run with each ``ce_in``, ``ren_in`` and
``wen_in`` connection ANDed with the inverse of ``test_mode`` in the netlist
text. It passes seeds 1 to 4 with about 7,300 values judged each, since
shifting moves ``rsp_data`` in every cycle. With the AND left out at operand
bank 5 alone, it fails on bank 5 only, with all 112 of its read-back words
changed and 8 words exposed.

10.4 Cases not seen
-------------------

* ``scan_out`` is not judged in test mode, because its bits are not mapped to
  registers. A bank word that a capture loads and the chains shift out is
  seen only if it passes ``rsp_data`` whole, and no other output is watched.
  Words that flops already hold when test mode begins, such as ``rsp_data``
  and the write data register of each operand bank, leave through the chains
  unchecked.
* The RTL has no chains, so its shift cycles run the functional logic with
  every clock gate open. Writes made by shifted enable flops are found in
  gate simulation only.
* Word 33 of each slot (row 17 s + 16 of each odd bank), rows 119 to 127 of
  every bank and the four working banks cannot be read with a command and
  are not checked.
* The word of a bank's last access is not required on ``rsp_data``, since
  the specification lets it become undefined at the first macro edge in test
  mode. The macro models keep it.
* The chains shift at the functional clock period, which a zero-delay
  simulation does not distinguish from the 100 MHz limit of the Backing-MAU
  integration notes (section 8).
* The bench raises ``test_mode`` 8 cycles after ``rst_n`` falls and does
  not test the limit of 3 edges.
* The ``resets`` run of ``mau_tb`` raises ``test_mode`` with ``rst_n``
  high, which the entry steps of section 7.4 do not allow. It passes on the
  RTL of every release.

10.5 Exit cases
---------------

From release 1.4 a run goes on after the read-back of section 10.1 with nine
cases of the exit reset (interface specification, section 7.5) and a case of
back-to-back APB transfers over resets. Each ends
with both resets held for their minimum lengths and a read-back that counts
the changed words by bank and case, and then takes the words read as the
banks' contents. Each case prints ``CASE name: pass`` or ``CASE name:
FAIL``. The cases are listed below.

=================================== ============================================
Case                                Stimulus
=================================== ============================================
exit after shift                    A load of 1,000 shift cycles, with
                                    ``scan_en`` falling together with
                                    ``test_mode`` and both resets high
exit after capture                  The same load and an 8-cycle capture before
                                    the fall
exit with ``scan_en`` high          ``scan_en`` falling 16 edges after
                                    ``test_mode``
exit without shift                  Test-mode traffic and no shift before the
                                    fall
``scan_en`` pulses                  24 pulses of one cycle with ``test_mode`` at
                                    0, while every thread runs ADD, SUB and MUL
                                    with READs
``scan_en`` held                    One pulse of 1,000 cycles in the same
                                    traffic
clk shift with APB waiting          The ``clk`` chains alone shift for 320
                                    cycles in test mode with both resets high,
                                    ``scan_en`` low at every pclk edge, while an
                                    APB read of ID waits in its access phase;
                                    then the direct reset in test mode and the
                                    exit
short ``test_mode`` pulse           In functional mode with both resets high,
                                    while every thread has a READ and a MUL in
                                    flight and an APB read of ID waits,
                                    ``test_mode`` and ``scan_en`` high for a
                                    quarter of a clk period inside a low clk
                                    phase, meeting no clk or pclk edge
``test_mode`` pulse over a clk edge The same with a pulse of half a clk period
                                    over one rising clk edge and no pclk edge
back-to-back APB over resets        Bursts of APB reads and writes over the
                                    release of ``rst_n``, of an exit reset and
                                    of both pins, with 16 release times each
=================================== ============================================

The exit cases check ``req_ready``, ``rsp_valid`` and ``irq`` at 0 from the
fall after a shift and from the second edge without one, ``req_ready`` high
at edge 50, and ``pready``, ``pslverr`` and ``prdata`` at 0 up to pclk edge 4.
ID reads start at the fall. Without a shift, one whose setup phase ends up to
2 pclk edges after the core reset's release must end with PSLVERR. After a
shift it may instead be held and served, no earlier than 3 edges after the
release. Every read whose setup phase ends 4 edges or more after the release
must be served. CTX_ENABLE must then read 0, and an ADD must give the right
result in every thread. The ``scan_en`` cases require CTX_ENABLE at 0xFF and
every result and READ word right. The case with APB waiting requires
``pready`` at 0 from pclk edge 3 after the first shift edge (the two flops
of the bridge's synchronizer of the core's shift flag, and one more) until
the reset, and the read to end after the reset, with PSLVERR or with the ID
value. Outside test mode every new ``rsp_data``
value that the bench put in a bank must be a READ word that the bench waits
for, and no ``prdata`` value may be half of such a word.

The two pulse cases are judged by the same rules, with ``req_ready``,
``rsp_valid`` and ``irq`` at 0 from the first edge after the fall, because
the pulse has already set ``exit_hold``, or from the fall after the pulse
over a clk edge, which is a shift edge. The read of ID that waits during the
pulse is the first of the ID reads, the words of the READs cut by the reset
may reach ``rsp_data`` in the first 3 edges, and the destination slots of the
MULs are taken as read in the read-back.

The APB case runs bursts of 18 transfers, each starting straight after the
previous one. A round of six is a write of CTX_ENABLE, a read of ID, a write
of IRQ_ENABLE and reads of CTX_ENABLE, CONFIG and IRQ_ENABLE, and every
written value is new within the burst. The release of the core reset falls
inside the burst and moves by one clk period from step to step, so that the
16 steps cover two pclk periods and the last refused transfer meets both
phases of the bridge's synchronizer. The three parts are listed below.

==================== ==========================================================
Part                 Stimulus
==================== ==========================================================
``rst_n`` alone      ``rst_n`` low with ``presetn`` high. The burst starts at
                     the fourth falling pclk edge after the fall, and ``rst_n``
                     rises 30 ns to 48.75 ns after the burst starts
exit reset           ``test_mode`` high for 8 to 15 clk cycles with both resets
                     high. The burst starts in the low pclk phase after edge
                     0 to 7 from the fall, in or after the bridge reset
``presetn`` then     Both pins low. ``presetn`` rises after 50 ns and the burst
``rst_n``            starts at once, and ``rst_n`` rises 30 ns to 48.75 ns
                     after ``presetn``
==================== ==========================================================

Each transfer is judged against a model in which the core reset leaves both
registers at 0 (interface specification, sections 6.1, 7.1 and 7.5). A
transfer that ends with PSLVERR must read 0, last 2 pclk cycles unless it
waited for the bridge reset, and leave its register unchanged. Once a
transfer of the burst has been served, no later one may be refused. A
transfer whose setup phase ends up to 2 pclk edges after the release must be
refused, and one that ends 4 or more edges after it must be served. A served
read must return ID, CONFIG or the model's value. A transfer that ends with
the response of its neighbour, a lost write and a refused write that still
lands therefore each fail a read. Each part prints a line ``APB BURSTS``
with its transfers, refusals and failed checks.

In gate simulation the shifts carry a pattern derived from the netlist's
chains. It sets the flops behind every operand bank's ``ce_in`` and
``we_in``, the bank's row (8 + 3b for bank b) and its write data, and the
flops behind ``req_ready``, ``rsp_valid``, ``irq``, ``pready`` and
``pslverr``. The RTL has no chains, so a READ and a port write offered before
the fall stand in there for set enable flops, and the pulses only open the
clock gates. ``TESTMODE_CASES=basic`` runs the sequence of section 10.1
alone. The targets of the exit cases are listed below.

==================== ==========================================================
Target               Build and verdict
==================== ==========================================================
testmode-exit-fault  A copy of TESTMODE_RTL under build/testmode_exit_fault
                     whose exit count is loaded with 0. The bench must fail on
                     ``req_ready`` rising within the 48 edges
testmode-shift-fault A copy of TESTMODE_RTL under build/testmode_shift_fault
                     whose bridge synchronizer of the core's shift flag has
                     its first stage stuck at 0. The bench must fail on
                     ``pready`` rising while the read waits
testmode-pulse-fault A copy of TESTMODE_RTL under build/testmode_pulse_fault
                     whose exit registers are set at a clock edge instead of
                     at once by ``test_mode``. The short ``test_mode`` pulse
                     must fail on ``req_ready`` at the first clk edge
testmode-exit-fails  Every exit case must fail on release 1.3's RTL and final
                     layout of the configuration
apb-start-fault      A copy of TESTMODE_APB_RTL (build/exit/mau/rtl by default)
                     under build/apb_start_fault, in which the bridge's
                     ``start`` term has ``!(penable && pready)`` replaced by 1.
                     The copy must differ from the original in that line
                     alone, the APB case must fail with a read or a refusal
                     of a burst, and the other cases must pass
==================== ==========================================================

The results of the exit cases are listed below.

================================= ========= =============================================
Subject                           Verdict   Lines
================================= ========= =============================================
Release 1.4 RTL, ``mau``          Pass      3 of 3 seeds, all ten cases
Release 1.4 RTL, ``mau_eco``      Pass      3 of 3 seeds, all ten cases
Release 1.3 RTL, ``mau``          Fail      3 of 3 seeds, ``req_ready`` 1 at the first
                                            edge of the exit reset, banks changed. The
                                            short ``test_mode`` pulse fails at edge 1.
                                            The APB case fails in its exit part alone,
                                            where no transfer is refused
Release 1.3 RTL, ``mau_eco``      Fail      The same
Release 1.4 final, ``mau``        Pass      1 of 1 seed in gate simulation, all ten cases
Release 1.4 final, ``mau_eco``    Pass      The same
Release 1.3 final, ``mau``        Fail      All nine exit cases, all 16 banks changed
Release 1.3 final, ``mau_eco``    Fail      The same
Exit count loaded with 0          Fail      ``req_ready`` 1 at edge 5 of the exit reset
Shift flag stage stuck at 0       Fail      ``pready`` 1 while the read of ID waits, in
                                            the clk shift with APB waiting
Exit registers set at a clk edge  Fail      The short ``test_mode`` pulse alone,
                                            ``req_ready`` 1 at edge 1 of the exit reset
Start term stuck at 1             Fail      The APB case alone, 22 checks in seed 1: 8
                                            over ``rst_n`` alone, 6 over the exit reset
                                            and 8 over ``presetn`` then ``rst_n``
Release 1.3 RTL, start term       Fail      8 and 8 checks in the parts over ``rst_n``,
stuck at 1                                  which pass on release 1.3 without the change,
                                            and the exit part as without it
================================= ========= =============================================

An RTL build takes about 25 s and a seed about 1 s. A netlist build takes
210 s to 265 s and its seed about 22 s. The exit cases are run in zero-delay
simulation, so the extra edge of section 7.5 when the fall meets a
synchronizer's window never occurs. A reset pin asserted during the exit
reset, a second ``test_mode`` pulse and a stopped ``pclk`` are not exercised.
The APB case does not judge ``pready`` outside an access phase, which the APB
protocol leaves free, and starts its bursts after the bridge has seen the core
reset, so transfers cut by the assertion of a reset are not covered. In zero-delay simulation a pulse of any length
sets the exit registers, so the minimum pulse width of a real asynchronous
set is not checked. The gate runs above are those of exit-1 and exit-2, the
final layouts that the release run release-8 rebuilt (Release 1.4 exit change,
section 7).

11. Port cases
==============

The port bench (tests/ports/ports_tb.sv) drives ``mau`` at its ports and
registers, as the core and its software do, and checks the hand-over bound of
section 4.3, the edges of ``req_ready`` at a core reset, APB accesses over
the end of the exit reset and the outputs of the read return through a reset
(interface specification, sections 3.3, 4.3, 7.1 and 7.5). Each case is built
with Verilator at S = 2 and at S = 1 and prints ``CASE PASS`` or ``CASE
FAIL:`` with its first failed check, whose first word tags the fault. The
cases are listed below.

========================== =====================================================
Case                       Stimulus and check
========================== =====================================================
``source_a``               Contexts 5 and 6 stream MULs on their own slots, four
                           queued each. Context 1 writes an ADD with A in
                           context 6. The ADD must leave its queue before
                           context 6 completes two more MULs (``starved``)
``source_b``,              The same with B, or N, in context 6
``source_n``
``source_both``            The same with A in context 6 and B in context 5
``mutual_sources``         Contexts 2 and 3 stream MULs whose A lies in the
                           other context, both heads first waiting with
                           neither in flight. Both must keep completing
``disabled_waiter``        Context 1's waiting ADD is disabled. Contexts 5 and
                           6 must go on, and the ADD must complete once enabled
``ready_reset``            A word offered in every cycle, ``rst_n`` falling at
                           16 phases of clk. ``req_ready`` must be 0 at every
                           edge at which the core reset acts (``ready``)
``ready_exit``             Test mode by the steps of section 7.4, no shift,
                           words offered in every cycle, ``test_mode`` falling
                           at 16 phases. The same check over the exit reset
``apb_exit_read``          20 shift cycles, a capture, and ``test_mode``
                           falling at 24 phases of pclk. A read of ID from pclk
                           edge 4 to 7 after the fall, held until ``pready``,
                           must end OKAY with the ID (``refused``)
``apb_exit_write``         The same with a write of IRQ_ENABLE, also started
                           before the fall. It must end OKAY, keep its value
                           and be taken by the register file exactly once
``apb_exit_shift_first``   The reads and writes of the two cases above, with
                           the bridge's core reset synchronizer one pclk edge
                           late, so that the shift flag is seen to fall first.
                           The same checks
``apb_exit_reset_first``   The same with the shift flag's synchronizer one pclk
                           edge late, so that the core reset is seen to fall
                           first
``apb_reset_after_shift``  A shift under both resets, then ``presetn``
                           released with ``rst_n`` low. A read of ID must be
                           refused with PSLVERR within 16 pclk cycles
                           (``held``)
``rsp_hold``               A READ of 32 words cut by ``rst_n`` at 25 times in
                           its return. With ``rsp_valid`` at 0, ``rsp_data``
                           and ``rsp_thread`` must keep the last word returned
                           and its thread (``loaded``)
========================== =====================================================

The write cases count the register file's write accesses, since a repeated
write of one value cannot be told at the ports, and the order cases force a
synchronizer of the bridge. These are the bench's only looks inside the
design. ``make ports-rtl PORTS_RTL=DIR`` runs every case on an RTL folder,
and ``make ports-fails`` runs them on release 1.4's RTL, where every fault
case must fail on its own tag at both stage counts and the other three must
pass. ``make ports-wait-fault`` plants the bridge's wait flop
cleared by the bridge reset only after a shift, in place of only without
one, which sign-off's mutation run leaves alive, and the reset case must
then fail with ``held``. A build takes about 50 s and the cases about 10 s
at each stage count.

The results are listed below.

================================= ========= =============================================
RTL                               Verdict   Detail
================================= ========= =============================================
Release 1.5, ``mau`` and          Pass      Every case at S = 2 and S = 1
``mau_eco``
Release 1.4, ``mau`` and          Fail      Every fault case on its own tag at S = 2
``mau_eco``                                 and S = 1, the other cases pass. The ADD
                                            waits past the bound in the first trial,
                                            a word is taken at edge 3 of the core
                                            reset and edge 1 of the exit reset at all
                                            16 phases, 48 of 96 reads and 49 of 120
                                            writes end with PSLVERR, 15 writes started
                                            before the fall are taken more than once,
                                            and 21 of 25 cut READs change ``rsp_data``.
                                            With the shift flag seen first every read
                                            and write ends with PSLVERR. With the core
                                            reset seen first every read passes and 16
                                            writes started before the fall are taken
                                            more than once
Wait flop cleared after a shift   Fail      ``apb_reset_after_shift`` alone, ``held``
================================= ========= =============================================

The cases run in zero-delay simulation, so the two synchronizers of the
bridge always see the shift flag and the core reset fall at the same pclk
edge. In silicon they can resolve one pclk edge apart in either order
(section 7.5). The two order cases therefore force the first stage of one
synchronizer (``u_core_rst_sync`` or ``u_shifted_sync`` in the bridge) to
keep its 1 over the first pclk edge after its input falls, as a flop that
resolves late would, and each trial must see that copy fall one edge after
the other.
