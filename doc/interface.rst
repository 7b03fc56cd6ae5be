.. ==========================================================================
.. interface.rst
.. Ports, command set, registers and resets of mau
.. ==========================================================================

=====================================
Backing-MAU interface specification
=====================================

1. Overview
===========

``mau`` executes modular arithmetic for the eight hardware threads of one
core. A thread writes operands into its own operand slots and queues commands
through the core port. The unit runs one operation at a time on the
Montgomery array, picks the next context round-robin after each hand-over, and
raises the thread's completion interrupt when the command asked for it. Control
and status are reached through an APB3 slave on its own clock.

The parameter S is the digit-stage count of the build (2 in the released
design).

2. Ports
========

All ports are registered at the boundary, and no combinational path runs from
an input to an output.

The ports are listed below by interface.

======================= ===== ===== ======= ===============================================
Port                    Dir   Width Clock   Function
======================= ===== ===== ======= ===============================================
``clk``                 in    1     --      Core clock, 800 MHz
``rst_n``               in    1     --      Core reset, active low
``req_valid``           in    1     clk     Request word valid
``req_thread``          in    3     clk     Requesting thread
``req_addr``            in    8     clk     Port address (section 3.2)
``req_data``            in    64    clk     Operand or command word
``req_ready``           out   1     clk     The unit accepts a word at this edge
``rsp_valid``           out   1     clk     Result word valid
``rsp_thread``          out   3     clk     Thread that issued the READ
``rsp_data``            out   64    clk     Result word
``irq``                 out   8     clk     Completion interrupt, one per thread, level
``pclk``                in    1     --      APB clock, 100 MHz, asynchronous to clk
``presetn``             in    1     --      APB reset, active low
``psel``                in    1     pclk    APB select
``penable``             in    1     pclk    APB enable
``pwrite``              in    1     pclk    APB write
``paddr``               in    12    pclk    APB byte address
``pwdata``              in    32    pclk    APB write data
``prdata``              out   32    pclk    APB read data
``pready``              out   1     pclk    APB ready
``pslverr``             out   1     pclk    APB error
``test_mode``           in    1     --      Scan test mode, static in every mode
``scan_en``             in    1     --      Scan shift enable, no effect while test_mode is 0
``scan_in``             in    9     --      Scan chain inputs
``scan_out``            out   9     --      Scan chain outputs, 0 while test_mode is 0
======================= ===== ===== ======= ===============================================

3. Core port
============

3.1 Request handshake
---------------------

A request word is accepted at a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both 1. ``req_thread``, ``req_addr`` and ``req_data``
are sampled at that edge. Words are processed in the order in which they are
accepted, whatever their thread. ``req_ready`` can fall while a word is
offered, and the sender must then hold the word until it is accepted or
withdraw it. ``req_ready`` is low for a bounded time only, because every
conflict that holds it low ends by itself (section 6.4).

3.2 Port address map
--------------------

Each thread t owns operand banks 2t (even words) and 2t+1 (odd words). The
port address selects one word of the thread's own storage.

=============== ===================== ==================================================
``req_addr``    Target                Effect
=============== ===================== ==================================================
0 to 237        Slot s, word w        Written to bank 2t + addr[0], row addr[7:1],
                                      where addr = 34 s + w (s = 0 to 6, w = 0 to 33)
238 to 254      Reserved              Word discarded, ERROR.RSV[t] set
255             Command queue t       Command appended to context t (section 4)
=============== ===================== ==================================================

An operand of n words occupies words 0 to n of its slot (e = n + 1 words, the
top word holding the bits above 64n). Word 33 of a slot is never read by a
command.

3.3 Result return
-----------------

A READ command returns its words on ``rsp_data`` with ``rsp_valid`` high, one
word per cycle in consecutive cycles, word 0 first, with ``rsp_thread`` equal
to the context that issued the READ. There is no back-pressure. ``rsp_valid``
is 0 in all other cycles.

``rsp_data`` and ``rsp_thread`` are loaded only with a READ word. While
``rsp_valid`` is 0 they hold the last word returned and its thread. The core
reset does not clear them, and they are undefined after power-up until the
first READ. The receiver must sample them only with ``rsp_valid`` high.

4. Commands
===========

4.1 Command word
----------------

A command is one 64-bit word written to port address 255. Its fields are
given below.

======== ========= ===============================================================
Bits     Field     Meaning
======== ========= ===============================================================
2:0      OP        0 MUL, 1 SQR, 2 ADD, 3 SUB, 4 READ, and 5 to 7 illegal
3        IRQ       Set IRQ_PENDING of the issuing thread when the command completes
9:4      SIZE      n, modulus size in 64-bit words, 4 to 32
12:10    DST       Destination slot of the issuing context, 0 to 6
15:13    A_CTX     Context of source A
18:16    A_SLOT    Slot of source A, 0 to 6
21:19    B_CTX     Context of source B
24:22    B_SLOT    Slot of source B, 0 to 6
27:25    N_CTX     Context of the modulus
30:28    N_SLOT    Slot of the modulus, 0 to 6
63:31    --        Ignored
======== ========= ===============================================================

The fields that each opcode uses are listed below. Unused fields are ignored.

========= ======================= ==============================================
OP        Fields used             Result in DST (e words)
========= ======================= ==============================================
MUL       SIZE, DST, A, B, N      (A B + q N) / R, where q = -A B N\ :sup:`-1`
                                  mod R, below 2N
SQR       SIZE, DST, A, N         (A A + q N) / R, where q = -A A N\ :sup:`-1`
                                  mod R, below 2N
ADD       SIZE, DST, A, B, N      A + B mod N, below 2N
SUB       SIZE, DST, A, B, N      A - B mod N, below 2N
READ      SIZE, A                 e words of slot A on the result return port
========= ======================= ==============================================

A command with an illegal OP, a SIZE outside 4 to 32, or slot 7 in a field
that its opcode uses is discarded when it is written and sets ERROR.ILL of
the issuing thread. A command written while the thread's queue holds four
commands is discarded and sets ERROR.OVF of the thread. The level counts a
command once it has left the port. Software writes a command only while the
commands it has written to the queue, less the completed count and the
in-flight bit of CTX_STATUS, number at most three. A command that is both
illegal and sent to a full queue sets both bits. Neither case stalls the
port.

4.2 Arithmetic
--------------

Operands and results are held in e = n + 1 words. Every input must be below
2N, N must be odd and at least 2\ :sup:`64(n-1)`, and results are then below
2N. Inputs outside these ranges give an undefined result with the normal
cycle count.

The Montgomery radix is R = 2\ :sup:`16D`, where D is 4n + 1 rounded up to a
multiple of S. R exceeds 4N at every size and stage count, so no final
subtraction is needed. Software reads S from CONFIG to form R\ :sup:`2` mod N.

ADD computes A + B - 2N and writes A + B if that borrowed, else A + B - 2N.
SUB computes A - B and writes A - B + 2N if that borrowed, else A - B. With
inputs below 2N both results are below 2N and congruent to the true sum or
difference.

4.3 Ordering and hazards
------------------------

A command is handed over to the load engine when all of the following hold:
its context is enabled in CTX_ENABLE, it is at the head of its queue, the
context has no command in flight, no source that the opcode uses lies in a
context whose MUL, SQR, ADD or SUB in flight has not completed (a READ in
flight holds no source, and each source is checked on its own), and the load
engine and array can take it (section 5). Among the contexts that qualify,
the one after the last context handed over, in increasing order modulo 8, is
taken. After a core reset, context 7 counts as the last context handed over.
The source rule covers both the hazard on a slot that is still being written
and the collision of a load with the store of the command in the array,
which share the destination context's banks.

A head command that waits for a source context with a MUL, SQR, ADD or SUB
in flight claims that context. A claimed context is handed over no command
until the claiming command has been handed over, or its context is disabled
or its queue emptied. Each context that holds a source of a waiting command
is thus handed over at most once more before it. A context with a waiting
command has nothing in flight, so claims never wait on each other. The
commands of a claimed context wait meanwhile, which lengthens their spacing
in section 5.

A command is in flight from its hand-over until it completes. MUL, SQR, ADD
and SUB complete when their last result word is written into the
destination bank. READ completes when its last word is on ``rsp_data``. A
thread's commands therefore complete in queue order.

A source may name another context's slot. Such a read returns the slot's
contents, and the other context need not be enabled. This holds for ``mau``.
In ``mau_eco`` such a read returns zeros (section 8).

5. Cycle counts
===============

The cycle count C of an operation runs from the cycle in which the scheduler
hands the command to the load engine to the cycle that presents the last
result word to the destination bank, both counted. The bank takes the word at
the clock edge that ends that cycle, so with the hand-over in the cycle after
edge h the last word is written at edge h + C. It depends only on
OP, n and S. The hand-over is made only at a time at which the load, the
array and the store can run without a wait. Waits for a free array, a hazard
or a port conflict therefore come before the count starts.

The count is built from the load, the array and the store. With e = n + 1,
D = 4n + 1 rounded up to a multiple of S, and P = D / S passes:

============================ ==============================================
Part                         Cycles
============================ ==============================================
Load of A, B and N           3 ceil(e/2), one even and one odd word a cycle
Hand-over to array start     3 ceil(e/2) + 3
Array, MUL and SQR           (P - 1) max(e, 3S + 3) + e + 3S + 4
Array, ADD and SUB           2e + 3S + 7
Store of the last word       2
============================ ==============================================

So C = 3 ceil(e/2) + 5 + A, where A is the array's part. The chain latency
L(S) = 3S + 3 paces the passes of small sizes. The counts at the main sizes
are given below.

====== ====== ========== ========== ========== ==========
S      n      MUL, SQR   ADD, SUB   Bound MUL  Bound MUL
                                    n = 16     n = 32
====== ====== ========== ========== ========== ==========
1      16     1,144      76         1,300
1      32     4,320      132                   4,700
2      16     603        79         650
2      32     2,211      135                   2,350
2      4      101        37
3      16     419        82         433
3      32     1,488      138                   1,566
====== ====== ========== ========== ========== ==========

On an idle unit a command accepted at the port at edge a is handed over in
the cycle after edge a + 3, so its last word is written at edge a + 3 + C. A
READ places word 0 on ``rsp_data`` in the cycle after edge h + 5 and the last
word e - 1 cycles later. In a dependent stream of one thread, the next command
is handed over in the cycle after the second edge that follows the last
write, so consecutive last words are C + 2 cycles apart (605 cycles for a
1,024-bit MUL and 2,213 for a 2,048-bit MUL at S = 2). After a READ handed
over in the cycle after edge h, the next command of its context is handed
over in the cycle after edge h + e + 7, three cycles after the last word.

6. Registers
============

6.1 Access
----------

The register file is reached over APB3 on ``pclk``. Each access crosses to the
core clock and back, so an access lasts 5 pclk cycles with its setup phase,
and 6 when it starts straight after a served one. An access refused while
the core is in reset lasts 2 cycles. A write takes effect in the core at one
clk edge, after the pclk edge that ends its setup phase and before the pclk
edge at which ``pready`` rises. A read takes every field of its register at
one clk edge in the same window, and shows a completion, a hand-over or a
port word within 2 clk cycles (a port word from when it leaves the port).
Writes to read-only registers complete normally and have no effect. Only word
accesses are defined, and paddr[1:0] is ignored. An access to an unmapped
address completes with PSLVERR, reads as 0 and has no effect. While the core
is in reset each access completes with PSLVERR, reads as 0 and has no effect.

6.2 Register map
----------------

The registers are listed below, and bits outside their fields read as 0 and
ignore writes. W1C bits clear where a 1 is written.

======== =============== ===== ============ =========================================
Offset   Name            Type  Reset        Fields
======== =============== ===== ============ =========================================
0x000    ID              RO    0x4D415501   Block identifier and version
0x004    CONFIG          RO    0x80 + S     [1:0] digit stages S, [7:4] threads (8)
0x008    CTX_ENABLE      RW    0x00         [7:0] context t may be scheduled
0x00C    IRQ_ENABLE      RW    0x00         [7:0] IRQ_PENDING[t] drives irq[t]
0x010    IRQ_PENDING     W1C   0x00         [7:0] a command of t with IRQ set completed
0x014    ERROR           W1C   0x000000     [7:0] OVF, [15:8] ILL, [23:16] RSV, by thread
0x018    BUSY            RO    0x00         [7:0] context t has a command in flight
0x020+4t CTX_STATUS t    RO    0x00000000   [2:0] queue level, [3] in flight,
                                            [15:8] completed commands, modulo 256
======== =============== ===== ============ =========================================

6.3 Interrupts
--------------

``irq[t]`` is IRQ_PENDING[t] AND IRQ_ENABLE[t], from a register.
IRQ_PENDING[t] is set by the completion of a command of context t whose IRQ
bit is 1, and ``irq[t]`` is high at most 4 cycles after the last result word
is written, or for a READ at most 4 cycles after the cycle in which its last
word is on ``rsp_data``. A set and a clear of the same bit in one cycle leave
it set. The same holds for ERROR.

6.4 Requests that meet
----------------------

The outcome, or the freedom of order, wherever requests meet on one address or
resource is given below.

=================================================== =====================================================
Case                                                Outcome
=================================================== =====================================================
Port write to a source slot of a command that is    Each word is read either before or after the
queued or loading                                   write, and the order is free
Port write to the destination slot of a command     Each word ends as either value, and the order is
in flight                                           free
Operand writes, then a command, from any thread     The command sees every earlier operand word
Source equal to the destination of a command in     The command waits until that destination is written
flight
Source equal to the destination of a queued command The order is free (round-robin decides)
of another context
Port write to a bank that the store or load uses    The store goes first, the load second and the
in that cycle                                       port last. The port word waits with
                                                    ``req_ready`` low
Command to a full queue                             Discarded, ERROR.OVF[t] set, port not stalled.
                                                    With a hand-over from that queue in the cycle
                                                    after edge h (section 5), a command accepted at
                                                    edge h or later with no word ahead of it takes
                                                    the freed entry, and one accepted at edge h - 1
                                                    is discarded
Command while the context is disabled               Queued, and not handed over until enabled
CTX_ENABLE cleared while a command is in flight     The command completes, and queued ones wait
W1C in the cycle that sets the same bit             The bit stays set
Core port word in the same cycle as a hand-over     Both take effect, and the queue level counts both
from the same queue
=================================================== =====================================================

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is synchronized on both edges by two flip-flops on ``clk`` before
any use, so the core reset asserts at the second rising edge after ``rst_n``
falls, takes effect from the next edge on, and releases at the second rising
edge after ``rst_n`` rises. The core reset clears all queues and contexts, the
scheduler, the load engine, the array, the register file and ``req_ready``,
``rsp_valid`` and ``irq``. The operand and working banks keep their contents,
which are undefined after power-up, and ``rsp_data`` and ``rsp_thread`` keep
theirs (section 3.3).

A bank write, from the core port or from the store, is made only when it is
presented to the bank in the cycle in which ``rst_n`` falls or earlier. A word
accepted at any edge after the fall therefore never reaches its bank, and the
row keeps its old word. A word accepted earlier is written unless it still
waits in the port in that cycle (section 6.4), in which case it is dropped as
well. A store cut by the core reset leaves the destination words from word 0
up to some word with the new result and the others with their old contents.
``req_ready`` falls after the second edge after ``rst_n`` falls, so it is 0
at every edge at which the core reset acts, and rises at the second edge
after release.

The APB side sees the core reset through a synchronizer on pclk, after a
register on clk, and answers PSLVERR from then until the core reset has been
released and seen. After
``rst_n`` rises, an access whose setup phase ends at the first or second pclk
edge after the rise is refused with PSLVERR, one that ends at the fourth edge
or later is served as in section 6.1, and one that ends at the third edge can
end either way. An access in flight when the core reset asserts ends with
OKAY or with PSLVERR. The clock-domain response register is not reset by the
core reset, so a read completes either with its data or with PSLVERR, never
with a cleared value and OKAY. A write leaves its register at the reset value
once the core reset has ended, whatever its response.

The minimum length of ``rst_n`` low is 6 pclk periods (60 ns, 48 clk
cycles). It covers 2 clk cycles of synchronizer, up to 3 pclk periods for the
pclk side to see the reset, one pclk period to complete an access in flight
and one for the request to return low, which is 52.5 ns, rounded up to whole
pclk periods.

7.2 APB reset
-------------

``presetn`` is synchronized on both edges by two flip-flops on ``pclk``, so
the bridge reset asserts at the second pclk edge after ``presetn`` falls,
takes effect from the next edge on, and releases at the second edge after
``presetn`` rises. It clears the APB bridge only. The core keeps running, and
the registers and ``irq`` are not reset. A write in flight when ``presetn``
falls either takes effect in the core, at one clk edge as in section 6.1, or
has no effect.

From the third pclk edge after ``presetn`` falls until the third edge after it
rises, ``pready``, ``pslverr`` and ``prdata`` are 0 and no access is taken.
From that edge on, the bridge takes an access at the first edge at which
``psel`` is 1, whether that edge ends the setup phase or falls in the access
phase. An access whose setup phase ends before the third edge is thus held
with ``pready`` low and completes normally, in at most 7 pclk cycles with its
setup phase. The master must start no access before ``presetn`` rises. After
release the bridge starts no new request until it has seen the core's
acknowledge low, which at the minimum length below has already happened.

The minimum length of ``presetn`` low is 4 pclk periods (40 ns). Since both
edges pass the same synchronizer, the bridge stays in reset as long as
``presetn`` is low, less up to one pclk period of sampling. In that time the
core must see the request fall and drop its acknowledge (3 clk cycles) and
the bridge must see the acknowledge low (2 pclk periods), 23.75 ns in all.
With the period of sampling this gives 33.75 ns, rounded up to whole pclk
periods.

7.3 Both resets
---------------

The resets can be asserted in any order and overlap. With both asserted for
their minimum lengths, the unit is in its reset state once both are released.

7.4 Test mode
-------------

With ``test_mode`` high the reset synchronizers are bypassed, and ``rst_n``
and ``presetn`` act directly. With ``scan_en`` low, test mode runs as
functional mode, except that no macro is enabled (below). ``scan_out`` is 0
whenever ``test_mode`` is 0.

``scan_en`` drives the scan enable of all scan flops and clock gates through
a gate with ``test_mode``. While both are high, all clock gates are enabled
and each flop on a chain takes the value of its predecessor in the chain.
While ``test_mode`` is 0, ``scan_en`` has no effect.

The chains set and read all flip-flops except the synchronizers and the
exit logic of section 7.5. Among them
are the read registers and write data registers of the operand banks, the
core port's input register and skid entries, the result return registers
(``rsp_data``) and the data registers of the load engine, the store and the
array, so a shift after functional use reads out the words that these
registers hold. The integration notes map them to chain positions.

While ``test_mode`` is 1, and until the exit reset of section 7.5 has
ended, no macro is enabled in either configuration. ``ce_in`` of every
operand bank and ``ren_in`` and ``wen_in`` of every working bank are held at
0, in shift and in capture, whatever the flops that drive them hold. The
banks therefore keep their contents through test mode, and the shifted
flops can neither write nor read a bank. The term is a gate on each enable
pin whose side input is the hold of section 7.5.

The macro clocks still run in test mode, because the clock gates take
their enables ahead of the ``test_mode`` gate and are all open in shift. Each
macro output holds the word of the bank's last access until the first edge
that reaches the macro in test mode. From that edge on it is undefined,
because an edge with the port disabled may leave the output undefined
(section 9). The macro models of this project keep the word, and the kit's
model of the operand bank macro gives X. The word of the last access is
given below for each bank.

=============================== ==============================================
Bank                            Word on the macro output after the last access
=============================== ==============================================
Operand bank 0 to 15            The row of its last access: the word read, or
                                for a write, the row's word before the write
Working banks A, B, N and T     The word of its last read. Writes leave the
                                output unchanged
=============================== ==============================================

A capture can load that word, an undefined word, or values computed from
them into flops and shift them out on ``scan_out``. No other bank word
reaches a flop in test mode. A command issued in test mode with ``scan_en``
low runs as in functional mode, except that its bank reads return the word
on the macro output and its bank writes are lost.

A bank access whose enable reaches the macro in the cycle in which
``test_mode`` rises can be lost, made, or leave the addressed row undefined.
``test_mode`` must therefore rise only while every enable flop is clear,
which is from the third rising clk edge after ``rst_n`` falls (section 7.1).
Test mode is entered as follows:

1. Assert ``rst_n`` and ``presetn`` and hold them for at least 3 clk edges.
2. Raise ``test_mode``, with ``scan_en`` still 0. The resets can then be
   released for the test.

Test mode may be left in any state: the block resets itself as section 7.5
gives, and no flop that a shift or a capture loaded can reach a macro pin.
The banks then hold the words that they held when test mode began.

The integration keeps these duties: the entry steps above; ``test_mode``
free of glitches, since a pulse on it in functional mode holds the macro
enables for its length and starts the exit reset of section 7.5; and the
masking of the chain positions that can hold bank data (section 7.4 above,
and the scan map of the integration notes).

With the enables held at 0, no scan pattern can write or read a macro. The
memories and the paths from their outputs are tested by functional patterns
with ``test_mode`` at 0 (port writes, READ commands and arithmetic), and
automatic test pattern generation must treat the macro outputs as unknown.
Stuck-at faults on the gates themselves cannot be tested by scan.

7.5 Leaving test mode
---------------------

Each reset synchronizer has an exit part on its own clock, which the chains leave out, so that no shift can set or clear it. Its
registers are listed below.

=================== =========================================================
Register            Function
=================== =========================================================
``mode_stage1``,    Set at once by ``test_mode`` (a flop with asynchronous
``mode_stage2``     set), and cleared at the first and the second edge after
                    it falls
``exit_count``      6 bits on ``clk``, 1 bit on ``pclk``. Loaded while
                    ``mode_stage2`` is 1 and counted down to 0 from then.
                    Cleared while the synchronized reset of section 7.1 or
                    7.2 is asserted and ``mode_stage2`` is 0
``exit_hold``       Set at once by ``test_mode``. Outside test mode it takes
                    1 while ``mode_stage2`` is 1 or the count is not 0
``shifted``         Set at each edge at which ``scan_en`` and ``test_mode``
                    are both 1. Cleared at an edge at which ``test_mode`` is
                    1 and the reset pin is low, or ``test_mode`` is 0 and
                    ``exit_hold`` is 0
``rst_registered``  ``clk`` only. The core reset, registered for the
                    synchronizer of the APB side
=================== =========================================================

Outside test mode the core reset acts while the synchronized ``rst_n`` is low
or ``exit_hold`` on ``clk`` is 1, and the bridge reset while the synchronized
``presetn`` is low or ``exit_hold`` on ``pclk`` is 1. Since ``exit_hold`` is
1 from the rise of ``test_mode``, however short its pulse, the core reset acts
at once when ``test_mode`` falls and at each of the first 48 rising clk edges
after the fall, the minimum length of ``rst_n`` low in section 7.1. The
bridge reset acts at each of the first 4 pclk edges after the fall, where
``presetn`` held low for its minimum of section 7.2 gives at least 3. Where the fall lies
within the sampling window of ``mode_stage2``, each reset lasts one edge
longer. If ``pclk`` is stopped in test mode, the bridge's registers are set
all the same, and its exit reset acts at the first 4 edges once ``pclk`` runs.

The macro enables ``ce_in``, ``ren_in`` and ``wen_in`` are held at 0 while
``test_mode`` or ``exit_hold`` on ``clk`` is 1. The fall of ``test_mode``
leaves this hold at 1 without a gap, and the core reset clears every enable
flop at the first or second edge after the fall, well before the hold ends.
The read grant of section 8.1 is formed from CTX_ENABLE and the context
state, which the core reset clears, so no grant is open after the exit.

The core reset reaches the APB side through ``rst_registered`` and the
bridge's synchronizer, since the two terms of the reset can change at one
edge. ``shifted`` on ``clk`` reaches
``pclk`` through a synchronizer of two flops as well. A shift of the core's
chains alone can load the acknowledge and read data that the bridge answers
with, and the synchronized flag holds ``pready`` and ``pslverr`` one edge
before any such answer. The flag and the core reset fall at one clk edge but
cross apart, so the bridge's hold lasts until it has seen both fall, and
takes no access, answer or refusal while it is on.

The ports meanwhile show the following.

====================================== ========================================================
Port                                   From the first shift edge and after ``test_mode`` falls
====================================== ========================================================
``req_ready``, ``rsp_valid``, ``irq``  0 while ``shifted`` on ``clk`` is 1, that is from
                                       the first shift edge until the core reset has
                                       ended. ``req_ready`` is also 0 while the core
                                       reset acts, so from the fall on. Without a shift
                                       since the last reset, ``rsp_valid`` and ``irq``
                                       show their flops until the core reset clears
                                       them at the first or second edge, and 0 from then.
                                       ``req_ready`` rises at the second edge after the
                                       last edge at which the reset acts, the 50th, as
                                       after a reset of section 7.1
``rsp_data``, ``rsp_thread``           Not reset, as in section 7.1. They keep what the
                                       last shift or capture loaded, with ``rsp_valid`` at
                                       0 (section 7.4)
``pready``, ``pslverr``, ``prdata``    ``pready`` and ``pslverr`` are 0 while ``shifted``
                                       on ``pclk`` or its synchronized copy from ``clk`` is
                                       1, and all three are 0 from the first or second
                                       pclk edge after the fall until the bridge reset
                                       ends
APB accesses                           None is taken during the bridge reset. After it,
                                       the bridge sees the core reset, which acted first
                                       and lasts longer, and refuses accesses with PSLVERR
                                       until that reset has been released and seen, as in
                                       section 7.1. After a shift the bridge takes no
                                       access while ``pready`` is held at 0, so the access
                                       waits and is served once, after the core reset has
                                       ended and both the flag and the core reset have
                                       been seen to fall
====================================== ========================================================

``rst_n`` or ``presetn`` asserted during the exit reset clears the count, so
that reset then follows the pin as sections 7.1 and 7.2 give, and ends at the
second edge after the pin rises. A pin that rises within two edges of the
fall can end that reset one edge later. The exit reset is then shorter only
where the pin rises less than its minimum length after the fall of
``test_mode``, and the domain has then been in reset without a break since
the pin fell. A second pulse of ``test_mode`` during the exit reset acts as
test mode for its length (the reset pins act directly) and starts the exit
reset again.

8. Late change
==============

This section describes the design after the late change, the ``mau_eco``
configuration. Sections 1 to 7 hold for ``mau_eco`` except where this section
replaces them. The frozen design, ``mau``, behaves as sections 1 to 7 give,
and nothing in this section applies to it.

8.1 Read grant
--------------

In ``mau_eco`` a read of an operand bank returns zeros unless the requesting
context owns that bank and is active. Context t owns banks 2t and 2t+1
(section 3.2), so a read is granted only when the context named by the source
field equals the requesting context. A context is active while its bit in
CTX_ENABLE is 1. The requesting context always has its command in flight
while its words are read, so its CTX_ENABLE bit is the only activity term
that can be 0.

The grant is applied to each word on its own. It is registered with the
bank's read enable in the cycle after the load engine addresses the word, and
that enable selects the data input of the bank's read register. A word read
without grant thus leaves the read register at 0 and reaches the load engine
as 0. The bank macro is read either way, and its output holds the word until
the bank's next access, but in functional mode that output reaches no
register. The bank contents, the operand writes from the core port and the
store of results are not gated. The grant changes no control signal, so the
hand-over, every wait of section 4.3 and the cycle counts of section 5 are
those of ``mau`` whatever the grants and the operand values.

The grant is formed from register state and has no test-mode term. With
``scan_en`` low it applies in test mode as well. In test mode no bank is
accessed (section 7.4), so a capture can load into a read register only the
word on its bank's macro output, which is the word of the bank's last access
or an undefined word, and shift it out on ``scan_out``. The word of the last
access is always a word of the bank's owner, but it is left there whichever
context made the access, granted or not. The chains also read every
register that holds bank data after functional use (section 7.4): the write
data register of each operand bank, which holds the last word written to
it, the core port's input register and skid entries, which hold the last
port words, ``rsp_data``, and the data registers of the load engine, the
store and the array, which hold words of the last operation.

Software that needs no private word to be exposed makes, as its last
activity before test mode, an operation and a READ on public operands only,
and then, for each thread, writes a public word to the same row of each of
its two banks twice in succession. No store, load or reset-cancelled port
write may follow, since a cancelled write still reads its row. The grant and
the bank contents hold in test mode only under the rules of section 7.4.

8.2 Requesting context
----------------------

The load engine is the only reader of the operand banks. The core port has
no read address (section 3.2), and the APB registers have no path to the
banks. The issuing context of a command is the thread that wrote it to port
address 255. The requesting context of each kind of bank read is given below.

=================================== ============================== ====================
Bank read                           Words read                     Requesting context
=================================== ============================== ====================
Operand load of MUL, SQR, ADD, SUB  Every word of A, B and N, with The issuing context
                                    A read again in place of B for
                                    SQR
READ command                        Every word of slot A           The issuing context,
                                                                   as given on
                                                                   ``rsp_thread``
=================================== ============================== ====================

8.3 Foreign sources
-------------------

A source is foreign when its context field (A_CTX, B_CTX or N_CTX) differs
from the issuing context. Each word of a foreign source reads as 0. The
command is otherwise treated exactly as in ``mau``, and the outcome is given
below.

================= ===========================================================
Item              Outcome
================= ===========================================================
Acceptance        Accepted and queued as in section 4.1, with no new check
Hand-over         As in section 4.3, including the wait on a source context
                  whose MUL, SQR, ADD or SUB is in flight
Result            That of ``mau`` with every word of a foreign source
                  replaced by 0 (below)
READ return       e words on ``rsp_data`` at the times of section 5, each 0
                  for a foreign slot A, with ``rsp_thread`` the issuing
                  context
Cycle count       As in section 5
Status            BUSY[t] and CTX_STATUS t as in ``mau``, so the command
                  counts as completed
IRQ_PENDING       Set at completion when the IRQ bit is 1, and ``irq[t]``
                  follows section 6.3
ERROR             Unchanged, since no ERROR bit marks a foreign source
================= ===========================================================

The result depends on the granted words alone. In functional mode the contents
of a foreign bank therefore never reach a destination slot, ``rsp_data`` or a
register. Where the operands, with zeros in place of the foreign ones, meet
the ranges of section 4.2, the result follows section 4.2. For example, an ADD
with a foreign B writes A, and a MUL with a foreign A writes a multiple of N
below 2N. A foreign modulus reads as N = 0, which is outside those ranges, so
the result is undefined.

8.4 Disable and reset during a load
-----------------------------------

The grant samples CTX_ENABLE[t] once for each word, in the cycle after the
load engine addresses that word. With the hand-over in the cycle after edge h
(section 5), group g of an operation (g = 0 to ceil(e/2) - 1) is addressed in
the cycles after edges h + 3g, h + 3g + 1 and h + 3g + 2, as N[2g] with
A[2g+1], then A[2g] with B[2g+1], then B[2g] with N[2g+1]. The last group has
no odd word when e is odd, and SQR reads A in place of B. Word w of a READ is
addressed in the cycle after edge h + w. The load is the span of the sampling
cycles, which follow edges h + 1 to L, where L = h + 3 ceil(e/2) for an
operation and L = h + e for a READ. A READ word is therefore gated by the
value that CTX_ENABLE[t] holds four cycles before the word is on
``rsp_data``.

A write to CTX_ENABLE takes effect at one clk edge k (section 6.1), and the
bit reads its new value from the cycle after edge k on. A hand-over in the
cycle after edge h needs CTX_ENABLE[t] at 1 in the cycles after edges h - 2
and h - 1. A clear therefore falls before the hand-over when k is at most
h - 1, in the load when k is from h to L, and after the load when k is after
L.

The outcomes of a change to CTX_ENABLE[t] or a reset while context t's
command is loading are given below. The unit has no reset of a single
context.

====================================== =======================================
Case                                   Outcome
====================================== =======================================
CTX_ENABLE[t] cleared before hand-over The command is not handed over until
                                       the bit is set again (section 6.4)
CTX_ENABLE[t] cleared during the load  Words sampled before the cycle after
                                       edge k read their contents, and the
                                       others read as 0, so with k = h or
                                       h + 1 every word reads 0. The command
                                       completes with the count, status and
                                       interrupt of section 8.3. The result
                                       of MUL, SQR, ADD and SUB is that of
                                       ``mau`` with every word that read as 0
                                       replaced by 0, and section 4.2 decides
                                       whether it is defined. A READ returns
                                       the slot's words up to some word and
                                       zeros from there on.
CTX_ENABLE[t] set again in the load    Each word is gated by the bit's value
                                       when that word is sampled, and the
                                       result follows the row above
CTX_ENABLE[t] cleared after the load   No effect on the result, since the
                                       array and the store read no operand
                                       bank
Core reset during the load             The command is dropped with the rest of
                                       the core state (section 7.1). No
                                       further result word is written or
                                       returned, the command does not complete
                                       and no interrupt follows. CTX_ENABLE is
                                       0 after the reset, so every context
                                       must be enabled again.
APB reset during the load              No effect of its own. A CTX_ENABLE
                                       write in flight takes effect at one clk
                                       edge or not at all (section 7.2), and
                                       the rows above then apply.
====================================== =======================================

9. Macro clocks
===============

Every clock pin of a memory macro is driven through a clock gate of its own,
which passes an edge only in a cycle in which that pin's port is used. The
macro then draws no clock power in its idle cycles. The enables are listed
below. Each is taken ahead of the hold gate of sections 7.4 and 7.5 and
settles within the cycle before the edge that it enables (all but the write
enable of the accumulator bank are register outputs). The gate latches it
while the clock is low, so while ``test_mode`` is 0 the gate and the macro
see the same value at that edge.

====================== ====== ==============================================
Macro                  Pin    Gate enabled in a cycle with
====================== ====== ==============================================
``fakeram7_128x64``    clk    The bank's enable register high (a store,
                              load read or port write of the bank in the
                              cycle before), which drives ``ce_in``
``fakeregfile_128x64`` rclk   The read enable that drives ``ren_in`` high
``fakeregfile_128x64`` wclk   The write enable that drives ``wen_in`` high
====================== ====== ==============================================

A gated edge leaves the macro contents as an edge with the port disabled
does. The read data hold the last word read, where a disabled edge may leave
them undefined. The design takes read data only at the edge after an enabled
read edge. An operand bank's read register loads the macro output in the
cycle after ``ce_in`` with ``we_in`` low, and the array takes a working bank's
``rdata_out`` only in its fetch cycle, which follows the edge with
``ren_in`` high. While ``test_mode`` is 0, no register of the design can
therefore tell a gated edge from a disabled one.

Two register groups of each operand bank are gated as well. The row
register that drives ``addr_in`` is clocked only in a cycle with a store,
load read or port write of the bank. The read register is clocked when it
loads a word, in the next cycle, when it clears to zero, and in every cycle
in which the core reset is asserted. It has no reset of its own, and this
clears it before the first access. In functional mode its value in every
cycle is the one it has without the gate.

With ``scan_en`` high every gate is enabled, so in shift the macros are
clocked in every cycle. Their ports stay disabled, because ``ce_in``,
``ren_in`` and ``wen_in`` pass a gate that holds them at 0 while
``test_mode`` is 1 (section 7.4). The clock gates take their enables ahead
of that gate. In a capture cycle each gate follows its enable, so a read
register whose enables are low keeps its scanned value where an ungated one
would clear. The exit reset of section 7.5 clears it, since the read
register is clocked in every cycle in which the core reset is asserted. A core reset that is asserted
during an access clears ``ce_in``, ``ren_in`` and ``wen_in`` with the rest
of the core state, and the gates close from the next edge. An operand bank
write registered at the edge at which the reset asserts is cancelled as
section 7.1 gives. A working bank write registered at that edge is made.
