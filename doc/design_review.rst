.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ==========================================================================

======================
Plan review findings
======================

1. Findings
===========

The plan was tested against concrete cases before design work, with only the
requirements and the plan at hand. Each row below gives the failing case, its
severity, the change made (or the reason for none) and the test or run that
covers it. Rows marked open have no covering result yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Thread 1 names context 0's slot as its modulus. After the late change
       that read returns zeros, n' becomes 0 and the result is a truncated
       product with the normal cycle count. Before the change, one thread can
       copy another's operand with ADD and READ it.
     - High
     - None in the frozen design, whose foreign read is the behaviour that the
       late change removes. The specification states both behaviours, and the
       floorplan keeps room for the grant nets and spare cells.
     - Bench run ``test=shared`` passes (frozen design). Spare clusters in
       every pair channel, beside the load engine and in the control zone
       (First placement runs, section 6). ECO bench run ``test=grant``, part
       ``grant_modulus``, on the patched RTL: a foreign modulus reads as
       zeros, the result equals that of the same command with its own
       modulus slot holding zeros, and the cycle count is the normal one
       (``grant_cycle_delta`` 0). The specification leaves that result
       undefined, since N = 0 is outside the ranges of its section 4.2.
       The same run passes in gate simulation of the late change's final
       netlist (signoff-8 on late-2, signoff-19 on late-5 of the release
       run, and signoff-11 and signoff-21 with ``--release``).
   * - R2
     - A dependent 1,024-bit stream on one thread completes every 656 to 665
       cycles against 650, while a count taken from dispatch to the array
       reports 639.
     - High
     - The count runs from hand-over to the load engine to the last result
       word, load included. The load pairs the even and odd lanes on
       different working banks, and passes run back to back.
     - Bench run ``test=workload``, dependent streams at n = 16 and 32:
       605 and 2,213 cycles between last words
   * - R3
     - SUB with N = 11, A = 20, B = 3 forms A - B + 2N = 39 and never borrows,
       so 39 is written where 17 is due. With A = 3, B = 20 the output wraps.
     - Medium
     - ADD forms A + B - 2N and keeps A + B on a borrow. SUB forms A - B and
       adds 2N on a borrow.
     - Bench run ``test=addsub``, every size, passes
   * - R4
     - A 2 x 2 working-bank group needs 16.7 um plus a pin channel in a zone
       10.6 um wide, so the banks overlap their neighbours.
     - High
     - One column of four with pins facing the array, core height at least
       138 um.
     - Floorplan check in CI, passes (one column of four facing east)
   * - R5
     - A 10 um pair channel holds the read registers, write multiplexers and up
       to 730 hold buffers at 61% before spares.
     - High
     - 16 um channels, operand zone widened to 0.58 W, load and store engine
       between the bank groups.
     - Routed run route-3, rebuilt from a clean checkout at a25e719, has
       1,514 hold buffers at the SRAM inputs, 57 to 281 for a pair and at
       most three ahead of one input, with the pair channels at 34.8% to
       51.4% density (Clean rebuild and sign-off (route-3), section 3)
   * - R6
     - The cell ceiling of 96,000 lets synthesis hold three times the planned
       48,000 cells.
     - Medium
     - None. The ceiling guards against a runaway netlist. The 48,000 target
       is held by the count at the first synthesis and the choice of S.
     - Cell counts by unit at S = 1, 2 and 3 (Cell counts by stage count,
       section 1)
   * - R7
     - The upper straps are pitched for the whole 3% drop while M7, the via
       stacks and the rails add drop in series, and feeding whole M9 straps
       hides it.
     - Medium
     - 2.0% in M8 and M9, 0.7% below, 0.3% margin. Sign-off feeds each rail at
       both ends of every M9 strap.
     - Whole sign-off run signoff-6 with those sources: VDD 2.30%, VSS
       2.65%. By layer (Static drop by layer group, section 6), M8 and M9
       take 1.57% and the layers below 0.79% on VDD, and 1.15% and 1.51% on
       VSS, where the rails under the SLVT clock buffers west of the array
       carry most of the lower share. In release 1.1 the grid's halo gives
       those rails their via stacks and each macro has M5 straps every
       1.8 um. On route-12 (signoff-27) the drop is 1.40% on VDD and 1.53%
       on VSS. From M7 down it is 0.76% and 1.02% at most, at two tree
       buffers whose shared rail is fed from one side, so the split still
       misses the plan there (Static drop by layer group, sections 7 and 8,
       and Hand-off checks of release 1.1, section 8).
   * - R8
     - At n = 4 and S = 2 the next pass reads T word 0 at cycle 7, before the
       last stage writes it at cycle 10.
     - High
     - Passes are spaced max(e, L(S)).
     - Bench run ``test=sizes``, every n from 4 to 32, passes with the exact
       count of the specification
   * - R9
     - req_valid and a registered req_ready are high when rst_n falls
       mid-cycle, and the next edge retires a word into a register being
       reset.
     - High
     - Superseded by C1 below. Both edges of rst_n are synchronized and
       req_ready comes from a register cleared by the synchronized reset.
     - Bench run ``test=reset_core``, rst_n falling in each cycle of a burst,
       passes
   * - R10
     - A core reset during an APB read clears the response before the APB side
       sees the acknowledge, so the read completes OKAY with zero data. A 20
       ns core reset lets a cancelled write take effect after PSLVERR.
     - High
     - Four-phase crossing, response register not cleared by the core reset,
       request taken only after it was seen low, rst_n of at least 6 pclk
       periods.
     - Bench run ``test=reset_apb``, resets in each cycle of an APB read and
       write at minimum length, passes
   * - R11
     - In the shift mode every boundary flop shifts with no output delay, and
       gates with SE held at 1 leave shift hold unrepaired in the flow.
     - Medium
     - Every port carries the 3.0 ns budget in shift. The flow repairs with
       scan_en and test_mode free, and sign-off modes apply case analysis.
     - Whole sign-off run signoff-6 in the shift mode on route-3: hold
       +31.5 ps at SS and +7.3 ps at FF, setup +6.21 ns. The scan shift
       simulation passes through all nine chains of the routed netlist
   * - C1
     - The core runs and presetn falls about 100 ps before the pclk edge that
       launches an APB write. A reset that is asserted asynchronously but
       used at the D inputs reaches some flops in time and misses others, so
       the request is captured with a partly cleared address and the wrong
       register is written. rst_n can also drop req_ready inside the load-store
       unit's setup window.
     - High
     - Both edges of each reset are synchronized in its own domain before any
       use, the req_ready gating included. The minimum lengths include the
       two synchronizer cycles.
     - Bench runs ``test=reset_apb`` (presetn 0.1 ns before each pclk edge)
       and ``test=reset_core``, pass
   * - C2
     - Context 3 is disabled and holds four commands. A fifth command held at
       the head of the shared skid buffer blocks the port for every thread
       until context 3 is enabled, and the unit hangs if that APB write waits
       behind a stalled store.
     - High
     - A command to a full queue is accepted and discarded, and sets
       ERROR.OVF of its thread. Software keeps count of the commands that
       it has written and writes one only while at most three of them are
       neither completed nor in flight in CTX_STATUS.
     - Bench run ``test=queue``, with a disabled context, passes

1.1 Late change
---------------

The specification of the late change (Backing-MAU interface specification,
section 8) was tested in the same way, with only the requirements and that
specification at hand. The cases covered disables, resets and APB writes at
each point of a load, foreign sources of each opcode, reads across contexts
and in flight, test mode and scan enable, the result port between READs, the
register crossing after each reset and its cycle arithmetic (section 5).
The findings are listed below with the sections of the specification that
were changed.

.. list-table:: Late change review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write of CTX_ENABLE = 0x00 is in its access phase when presetn
       falls, during the load of a MUL of context 2. The specification said
       both that an APB reset leaves the load alone and that the write can
       still land.
     - Medium
     - A write in flight lands at one clk edge or not at all, an APB reset
       has no effect of its own on a load, and the rows on CTX_ENABLE then
       apply (sections 7.2 and 8.4).
     - Bench run ``test=reset_apb`` on ``mau`` and ``mau_eco``, presetn in
       each cycle of an APB write: the register ends with its old or its new
       value, and the first read after presetn is correct. Open for a
       CTX_ENABLE write caught by presetn in a load, which no run makes.
   * - E2
     - Context 1 reads slot 3 of context 0. Whether the bank's read register
       then holds 0 or context 0's word was not stated, and the register can
       be shifted out.
     - Medium
     - The grant enters the bank's read enable, which selects the data input
       of the read register, so the register is loaded with 0. The macro
       output still holds the word but reaches no register in functional
       mode (section 8.1).
     - Open. No run observes the read register. ECO bench run
       ``test=grant``, part ``grant_reads``, checks only that such words
       reach ``rsp_data`` as 0.
   * - E3
     - A thread's word stays in its bank through rst_n. In test mode a
       capture with the read enable loaded by the chains puts any bank word
       on ``scan_out``, so the grant protects nothing there.
     - Medium
     - None in the design. The specification states that the requirement
       holds in functional mode only and that test_mode is raised only while
       no bank holds data private to a thread (sections 7.4 and 8.1).
     - Open. No run captures a bank word through the chains, and the scan
       shift simulation checks shifting only.
   * - E4
     - scan_en is high for one cycle with test_mode low during a load. Every
       scan flop and clock gate takes scan_en with no test_mode term, so
       every flop takes its predecessor's value and words move between
       contexts.
     - Medium
     - None in the design. scan_en held at 0 whenever test_mode is 0 is a
       rule of the port (ports table and section 7.4).
     - Open. The functional mode of sign-off holds scan_en at 0 by case
       analysis, and no bench run raises scan_en.
   * - E5
     - presetn rises and the master's setup phase ends while the bridge is
       still in reset, so the bridge first sees the access phase. The outputs
       during the bridge reset, the outcome of the access and its length were
       not given.
     - Medium
     - pready, pslverr and prdata are 0 from the third pclk edge after
       presetn falls to the third after it rises. The bridge then takes the
       access in its access phase, and it completes normally in at most 7
       pclk cycles (section 7.2).
     - Bench run ``test=reset_apb``, every step with presetn alone: the
       first read, started in the first pclk cycle after presetn rises,
       completes OKAY with the register's value. Open for the 7-cycle bound
       and the outputs during the bridge reset, which no run checks.
   * - E6
     - A clear of CTX_ENABLE[t] at the hand-over edge, a clear between the
       addressing and the sampling of a READ's last word, and the clk edge at
       which an APB write lands each had two readings.
     - Medium
     - A hand-over needs the bit in the two cycles before it, the load is
       the span of the sampling cycles, and a write lands at one clk edge
       between the end of its setup phase and the rise of pready (sections
       6.1 and 8.4).
     - ECO bench run ``test=grant``, part ``grant_load``: each READ of the
       sweep returns its words up to some word and zeros after it, every
       split at one delay from psel (8 cycles) and before the write
       completes, every kept count from 1 to e occurs, and a READ issued
       after the clear waits for the enable. Part ``grant_rewrite``: a
       hand-over follows the edge that sets the bit by two cycles, at the
       delay that the sweep finds. Open for the edge that stops a
       hand-over, which is not checked.
   * - E7
     - Context 0's MUL loads after thread 1's READ. What ``rsp_data`` and
       ``rsp_thread`` show while ``rsp_valid`` is 0 was not stated.
     - Medium
     - None in the design. They are loaded only with READ words and hold the
       last one and its thread, through a core reset too, and the receiver
       samples them only with ``rsp_valid`` (sections 3.3 and 7.1).
     - Open. No run looks at ``rsp_data`` or ``rsp_thread`` while
       ``rsp_valid`` is 0.
   * - E8
     - A MUL at n = 32 has CTX_ENABLE cleared in its load. Its result was
       undefined, with no statement of which words read as 0.
     - Low
     - The order in which the words are sampled is given, and the result is
       that of ``mau`` with every word that read as 0 replaced by 0 (section
       8.4).
     - ECO bench run ``test=grant``, part ``grant_rewrite``: ADDs at n = 32
       cleared 46 cycles after the hand-over edge, or at that edge and
       written again in the load with the bit still 0, return the results
       of twins with zeros in place of the words that read as 0. So do a
       MUL at n = 16, an SQR at n = 12 and a SUB at n = 32, each cleared
       once in its load (bench run on the RTL at commit c22977e). Part
       ``grant_load`` checks the count, BUSY, CTX_STATUS, IRQ_PENDING and
       ERROR of MULs cleared in the load. Open for a command whose bit is
       set again in its load, whose result no run compares.
   * - E9
     - A word accepted just after rst_n falls, a core reset during a store,
       and the latest edge at which req_ready rises had no stated outcome.
     - Low
     - A word accepted at any edge after the fall never reaches its bank, a
       cut store leaves words 0 up to some word new and the others old, and
       req_ready rises at the second edge after release (section 7.1).
     - Bench run ``test=reset_core`` on ``mau`` and ``mau_eco``, rst_n
       falling in each cycle of a burst: every word accepted after the fall
       reads back as the old word. Open for the cut store, which no run
       makes, and for the edge of req_ready, since ``test=resets`` checks
       only its earliest edge.
   * - E10
     - An APB access starting 1 to 3 pclk cycles after rst_n rises ends with
       PSLVERR or normally with no stated window, and the response to a
       write in flight at a core reset was not given.
     - Low
     - A setup phase that ends at the first or second pclk edge after the
       rise is refused, at the fourth or later served, at the third either.
       A write in flight ends with OKAY or PSLVERR and leaves its register at
       the reset value (section 7.1).
     - Bench run ``test=reset_apb``, rst_n in each cycle of an APB write:
       OKAY or PSLVERR, and the register reads its reset value afterwards.
       ``test=resets`` checks that the first write after rst_n rises takes
       effect exactly when it ends OKAY. Open for the window, which no run
       checks.
   * - E11
     - The derivation of the presetn minimum added up to 43.75 ns, which
       rounds up to 5 pclk periods, against the stated 4.
     - Low
     - The derivation was rewritten. The bridge reset lasts as long as
       presetn less one pclk period of sampling and must cover 3 clk cycles
       and 2 pclk periods, 33.75 ns in all (section 7.2).
     - Bench runs ``test=resets`` and ``test=reset_apb`` with presetn at 40
       ns, in each clk cycle of an access and 0.1 ns before each pclk edge:
       the first read after presetn returns the register's value.
   * - E12
     - The interrupt bound ran from the last result word written, which a
       READ does not have.
     - Low
     - For a READ the bound of 4 cycles runs from the cycle in which its last
       word is on ``rsp_data`` (section 6.3).
     - Open. The bench measures the interrupt delay of MUL, SQR, ADD and SUB
       only.

1.2 Macro clock gates
---------------------

The clock gates of release 1.1 at the macro clock pins and at the row and
read registers of each operand bank (Backing-MAU interface specification,
section 9) were tested in the same way, with only the requirements, the
specification and the change at hand. The cases covered the first access
after idle cycles, back-to-back accesses, read data taken after a gated
edge, scan shift and capture, a reset in each cycle of a load, a store and a
port write, the read grant of the late change and the enable timing of the
gates. No register was found to take macro read data after a gated edge.
The findings are listed below.

.. list-table:: Macro clock gate review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A load read sets ce_in at edge k, the read enable rises at k + 1, and
       the core reset is high at edge k + 2 only. The read register loads the
       word at k + 2, the reset clears its hold flag, and the gate never opens
       again, so the word stays in the lane OR and corrupts every later load
       of that lane (and in ``mau_eco`` passes to another thread).
     - Medium
     - The hold flag is not reset, so the register is clocked at k + 3 and
       clears. The minimum length of rst_n kept the fault out of every
       specified use.
     - Check ``make bank-gate``: the operand bank against an ungated
       reference over 3 x 20,000 random cycles with resets of one to three
       edges, passes at commit 96eeeac. ``make bank-gate-fails`` runs it on
       the first gated bank, which gives 33 mismatches.
   * - G2
     - A scan pattern leaves a read register nonzero with its enables low,
       and the capture edge is gated, so the register keeps its scanned value
       where the ungated design clears it.
     - Medium
     - None in the design. The exit of test mode asserts the core reset for
       2 edges while ``test_mode`` is still 1, which clears every read
       register before functional use (interface specification, section
       7.4, release 1.2).
     - The test-mode bench captures between its scan loads, leaves test
       mode by those steps and reads every reachable bank word back, in RTL
       and in gate simulation of each final netlist of release 1.2
       (Backing-MAU testbench plan, section 10).
   * - G3
     - In shift every gate is enabled and the macro pins follow the shifted
       flops, so a shift cycle with an enable and a write enable set writes a
       word, in the working banks even with rst_n low. Section 7.4 stated
       that the banks keep their contents through test mode. This holds for
       release 1.0 as well.
     - Medium
     - Release 1.1: section 7.4 stated that the banks must be loaded again
       after test mode. Release 1.2 holds ``ce_in``, ``ren_in`` and
       ``wen_in`` at 0 while ``test_mode`` is 1, by a gate on each pin made
       from spare cells in metal only, so the banks keep their contents
       (section 7.4 and rows T1 to T9).
     - Closed in release 1.2. The test-mode bench passes on its RTL and
       final netlists of both configurations, and fails on the RTL and the
       final netlists of release 1.1 and on a copy of the 1.2 RTL without
       the gate on operand bank 5.
   * - G4
     - Section 9 stated that every gate enable is a register output, but
       wen_in of the accumulator bank is an AND of two flops, one of them on
       a gated clock.
     - Low
     - Section 9 states that each enable settles within the cycle before its
       edge. The gate latches it while the clock is low.
     - Sign-off timing checks the setup and hold of every gate enable at
       each corner.
   * - G5
     - The bank's access signal was used before its declaration, section 9
       cited a value from the wrong section, and section 8.1 said that an
       ungranted word is loaded into the read register as 0 and that the
       macro output holds until the next read.
     - Low
     - Declaration moved ahead of its use. Sections 8.1 and 9 reworded (the
       register stays at 0, the output holds until the next access).
     - ``make reset-xprop`` compiles the RTL in Icarus again and passes.

1.3 Test-mode enables
---------------------

The test-mode gates of release 1.2 at the macro enables (Backing-MAU
interface specification, section 7.4) were tested in the same way, with
only the requirements, the specification and the change at hand. The cases
covered ``test_mode`` rising during a read and during a write, a shift with
every enable flop set, a capture after a shift, leaving test mode and the
first command after the reset, a reset held in test mode, the read grant of
``mau_eco`` in test mode and the word left on each macro output. The gate
holds every enable at 0 in shift and capture, the exit of section 7.4 clears
every enable flop before ``test_mode`` falls, and functional mode is
unchanged. The findings are listed below.

.. list-table:: Test-mode enable review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``test_mode`` falls with ``rst_n`` high after a shift that set the
       enable flops, or ``scan_en`` rises while ``test_mode`` is 0. The
       scanned enables then reach the macro pins at the next edge, and a
       read or write of any row follows, so in ``mau_eco`` a party that
       controls ``test_mode`` can still read or write a foreign bank word.
     - High
     - Section 7.4 gives the entry and exit steps, states that the bank
       contents and the read grant hold only if they are kept, and requires
       ``test_mode`` and ``scan_en`` to be driven by trusted logic. An RTL
       fix (two unscanned flops that hold the enables off and assert the
       core reset for two edges after ``test_mode`` falls) needs new flops,
       which a metal-only change cannot place. Release 1.4 adds them with
       new base layers: an exit reset of 48 clk and 4 pclk edges, a hold
       on the macro enables until it ends, and ``scan_en`` gated by
       ``test_mode`` (section 7.5 and rows X1 to X7).
     - Closed in release 1.4. The exit cases of the test-mode bench fail on
       the 1.3 RTL and final netlists of both configurations and pass on
       those of 1.4.
   * - T2
     - Section 8.1 counted at most 16 exposed operand words, but the chains
       also read each operand bank's write data register, ``rsp_data`` and
       the data registers of the load engine, the store and the array.
     - Medium
     - Sections 7.4 and 8.1 list every exposed register and give the
       software sequence that leaves only public words in them. A
       ``test_mode`` term on the read register's load select was not made,
       for the same reason as T1. Section 7.4 also lists the core port's
       input register and skid entries, which hold the last port words.
     - Open in the design. ``make scan-map`` lists every chain position
       with its register and marks those that can hold bank data, for the
       core's test controller to mask (integration notes, section 13), and
       ``make scan-map-fails`` fails on a netlist with one chain cut.
   * - T3
     - Section 7.4 called the word on each macro output held through test
       mode, but every edge that reaches a macro in test mode is a disabled
       edge, which may leave the output undefined (the kit's model gives X).
     - Medium
     - Section 7.4 states that the word holds until the first such edge and
       is undefined from then on, and that reads in test mode return it.
       Section 9 qualifies its claims with ``test_mode`` at 0.
     - The test-mode bench accepts the held word or any word that the
       bench did not write, and fails on any other bank word.
   * - T4
     - The entry rule allowed ``test_mode`` to rise 2 cycles after ``rst_n``
       fell, while an enable registered at the second edge was still set.
     - Medium
     - Section 7.4 allows a change from the third edge after ``rst_n``
       falls, or after 2 edges of direct reset in test mode.
     - The test-mode bench enters and leaves test mode by these steps.
   * - T5
     - Section 7.4 said that test mode with ``scan_en`` low runs as
       functional mode.
     - Low
     - It now says so except that no macro is enabled.
     - No run needed.
   * - T6
     - Section 9 said that a bank write registered at the edge at which the
       reset asserts is cancelled, which holds for operand banks only, and
       named the pins after the gate as the clock gates' enables.
     - Low
     - Section 9 reworded.
     - No run needed.
   * - T7
     - The software sequence of section 8.1 did not say that both writes go
       to the same row in succession and that no cancelled write may follow.
     - Low
     - Section 8.1 reworded.
     - No run needed.
   * - T8
     - The patch realigned every port connection of the working bank
       instances, and its comment said that the output holds the last word
       read.
     - Low
     - The patch adds one line for each connection, and the comment was
       corrected.
     - The patch applies to both configurations without fuzz in
       ``make metal-rtl``.
   * - T9
     - ``test_mode`` now reaches 24 macro pins across the core, and stuck-at
       faults on the new gates cannot be tested by scan.
     - Low
     - In release 1.2 each cluster's inverter joined the nearer of the
       two buffered ``test_mode`` nets. In release 1.3 the other net
       reaches M7, a held mask, so the port buffer's net feeds two
       inverters and a spare AND2 that repeats ``test_mode`` for three
       more, and each inverter serves two clusters. Section 7.4 states how
       the memories are tested.
     - The sign-off slew and capacitance checks of each mode.

1.4 Held-wire metal change
--------------------------

The method of release 1.3 (Backing-MAU implementation, section 10) was read
before its first layout, from the requirements, the plan and the scripts of
the metal stage, with release 1.1's layout of ``mau`` at hand. The cases
covered spacing at each splice, antennas on the cut enable nets, the DEF and
database round trip, extraction, LVS, hold on the changed nets and their
neighbours, and repeatability. The findings are listed below. Rows H17 to
H19 were found later, by a sign-off run of the layouts, by a release run and
by the comparison of the timing models.

.. list-table:: Held-wire metal change review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The wire transfer read the router's patches with a decoder call that
       this build of OpenROAD refuses, so the scratch session stopped at
       its last step.
     - High
     - Each patch is read from the wire's data, as the feed search does.
     - The metal stage transfers the wires of every changed net and stops
       on any step that it cannot write or build.
   * - H2
     - The scratch session's global route counts no special wire of a
       signal net as usage, so its guides ignored the held wires, and the
       first detailed pass had 1,160 markers.
     - High
     - The guides come from an incremental global route in the first
       session, where the held wires count, and only the changed nets'
       guides are passed on.
     - Router markers of the metal stage, which fails on any.
   * - H3
     - Router markers were counted but did not stop the stage, and
       sign-off's DRC samples windows of the layout.
     - High
     - The stage fails on any marker. The router checks every new wire
       against the held shapes.
     - Router markers of the metal stage and sign-off's DRC. The sampling
       of sign-off's DRC stays a listed weakness.
   * - H4
     - The [frozen] check held only V7 and above, and nothing checked the
       layers of the transferred wires.
     - High
     - [frozen] holds V6 and M7 as well, the stage fails on any changed
       wire above M6, and the masks are counted from the two GDS. M1 can't
       be held, since every V1 via has an M1 pad.
     - [frozen] of both configurations and ``make mask-changes``.
   * - H5
     - Held boxes without a shape type are drawn by the router half a
       width longer at each end, which adds false markers near wire ends.
     - Medium
     - Held boxes are typed as stripes.
     - Router markers of the metal stage.
   * - H6
     - The scratch session routes every unrouted net but returns only the
       listed ones, so a missing name would leave an open.
     - Medium
     - The scratch session fails on an unrouted net that is not listed.
     - The scratch session and sign-off's LVS.
   * - H7
     - With clock nets and nets on M7 held, one VSS feed, beside a trunk
       buffer at bank 12, has no legal place.
     - Medium
     - The feed is left out and the drop is measured again.
     - The drop by layer and sign-off's ``ir``.
   * - H8
     - Feeds and held nets are both fixed shapes, so the router does not
       check one against the other.
     - Medium
     - A feed is placed only where it crowds no held net by the rule table
       of the feed search, and every net it crowds is rerouted.
     - Sign-off's DRC, sampled.
   * - H9
     - The one clock trunk with a double-spacing rule is held, and new
       wires are checked against it at the technology's spacing only.
     - Medium
     - None in this release.
     - Sign-off's clock checks. Open. In release 1.4 the rerouted net
       ``n_rdata[5]`` of ``mau_eco`` runs beside the trunk and adds 3.9 fF
       of coupling, and the latest ``clk`` sink reaches 300.6 ps at SS,
       past the plan's 300 ps (Release 1.4 exit change, section 6).
   * - H10
     - The stage's digest left out the scratch session and the wire
       procedures, and its repeatability was unproven.
     - Medium
     - Both files join the digest, and the thread count is fixed.
     - The release run rebuilds the layouts of the development run.
   * - H11
     - The scratch session may need 30 GB beside the first session.
     - Medium
     - With guides from the first session the scratch session peaked at
       15 GB.
     - The stage's time log.
   * - H12
     - [frozen] compares databases, not the GDS.
     - Low
     - The masks are compared layer by layer on the GDS.
     - ``make mask-changes``.
   * - H13
     - The kit has no antenna rules, and no diode can be added in metal.
     - Low
     - None.
     - Sign-off reports antennas as not applicable.
   * - H14
     - Patches stay out of the extracted parasitics, as in every earlier
       layout.
     - Low
     - None.
     - Sign-off's parasitics check.
   * - H15
     - New neighbours add coupling to held nets, and OpenSTA has no
       crosstalk analysis.
     - Low
     - None.
     - ``make enable-paths`` and the endpoint comparison with release 1.1.
   * - H16
     - The plan, row T9 and the [frozen] reasons still described release
       1.2.
     - Low
     - Reworded.
     - No run needed.
   * - H17
     - With all nine inverters on the port buffer's ``test_mode`` net, its
       slew reached 0.49 ns at SS on ten pins, against 0.32 ns, in the
       first sign-off run of the held-wire layouts.
     - High
     - A spare AND2 repeats ``test_mode`` for the southern clusters, and
       each inverter serves two clusters (Backing-MAU implementation,
       section 10.1).
     - Sign-off's slew check of each mode and corner.
   * - H18
     - The bank clock gate bench had no port for the late change's read
       grant, so the bank-gate check of ``mau_eco`` stopped in compilation
       in the release runs of release 1.2 and of commit 34a5cb2, and
       ``make signoff`` exited 2 on it alone. Release 1.2's record did not
       list it.
     - High
     - The bench drives the grant at random where the bank has one and
       gates its reference with it. ``make bank-gate-grant-fails`` runs it
       on the late change's bank without its grant term.
     - The bank-gate check of both configurations in ``make signoff`` and
       in CI, and ``make bank-gate-grant-fails``, which fails as it must.
   * - H19
     - The extraction reads the shapes near a wire as its context, so a
       rerouted wire or a new feed moves the ground capacitance of a held
       net and its coupling to other held nets with no coupling entry to a
       changed net. The comparisons by coupling entry named 36 port
       capacitances of ``mau`` and 35 of ``mau_eco`` untouched, though they
       moved by up to 0.009 fF.
     - Low
     - None in the layout. The miss stays listed with its cause.
     - ``make metal-context-caps``, whose parts add up to each port's
       change, and ``make metal-context-caps-fails``.

1.5 Test-mode exit
------------------

The exit reset of release 1.4 (Backing-MAU interface specification, section
7.5) was worked through before its layout, from the requirements, section 7
of the specification and the RTL patch, with the 1.3 RTL of both
configurations at hand. The cases were ``test_mode`` falling with ``rst_n``
high after a shift that set the enable flops, in mid-capture, mid-command and
mid-APB transfer, ``scan_en`` high with ``test_mode`` at 0 for one cycle and
for many, ``test_mode`` falling with ``presetn`` low and high, a reset pin
asserted alone during the exit reset, an access in the first cycle after it,
a second ``test_mode`` pulse, entry without step 1 and power-up from unknown
flops. A small simulation of the patched RTL, which loads chain values
straight into the flops, served for the cycle-by-cycle cases. The findings
are listed below, with the changes that the patch then received.

.. list-table:: Test-mode exit review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A ``test_mode`` pulse over two clk edges with ``scan_en`` high, which
       ends before ``mode_stage1`` and ``mode_stage2`` have set
       ``exit_hold``, left the hold and the reset at 0 at the next edge, so
       the shifted enables wrote bank 3 and, in ``mau_eco``, read a foreign
       word into its read register. A pulse over two pclk edges let a
       waiting APB read complete with shifted data.
     - High
     - ``mode_stage1``, ``mode_stage2`` and ``exit_hold`` are set at once
       by ``test_mode`` through an asynchronous set, in both domains, so
       that any pulse starts a full exit reset.
     - The test-mode bench's cases of a ``test_mode`` pulse within one clk
       phase and of one over a single clk edge, both meeting no pclk edge,
       and ``make testmode-pulse-fault``, which fails on a copy whose exit
       registers are set only at a clock edge.
   * - X2
     - The pclk ``shifted`` flag saw only shifts on pclk, but a shift of the
       core's chains alone can load the acknowledge and read data that the
       bridge answers with. With ``test_mode`` falling just after the
       bridge answered, the master took a read with shifted data.
     - Medium
     - The core's flag reaches pclk through a synchronizer of two flops and
       holds ``pready`` and ``pslverr`` one edge ahead of any such answer.
       Holding the APB outputs for the whole of test mode was not taken,
       because the locked bench makes register accesses in test mode.
     - The test-mode bench's case of a clk shift with an APB read waiting,
       which fails on a copy whose synchronizer of the core's flag is stuck
       at 0 (``make testmode-shift-fault``).
   * - X3
     - The RTL gate ``scan_en && test_mode`` reaches only the clock gates'
       test enables. The scan flops get their SE pins in the layout, from
       the ``scan_en`` port net, so a build of the RTL through the frozen
       flow would shift every chain with ``test_mode`` at 0.
     - Medium
     - The layout stage of release 1.4 puts the gate at the root of the
       ``scan_en`` tree, ahead of every SE pin. The frozen flow builds
       release 1.1 only and is left as it is.
     - The ``scan_en`` cases of the test-mode bench in gate simulation of
       both final netlists.
   * - X4
     - The pclk synchronizer of the core reset took the OR of two clk flops
       (``stage2`` and ``exit_hold``), which can glitch when one rises as
       the other falls.
     - Low
     - The core reset is registered on clk (``rst_registered``) before it
       crosses, one clk cycle later than before.
     - Sign-off's crossing check of each mode.
   * - X5
     - With ``pclk`` stopped in test mode, the bridge never saw
       ``test_mode`` and got no exit reset, and an APB access in flight at
       entry hung.
     - Low
     - Fixed by X1: the bridge's registers are set without a clock, and
       its exit reset acts once ``pclk`` runs. Section 7.5 says so.
     - Reasoning on the RTL only.
   * - X6
     - Section 7.5 gave the edge at which ``req_ready`` rises one early, and
       said that a reset pin held for its minimum always keeps the reset
       as long as the exit reset. A ``rst_n`` released at the first edge
       after the fall ends the exit reset at the fourth edge, after an
       unbroken reset. A comment cited the wrong section.
     - Low
     - Section 7.5 reworded, comment corrected.
     - The ``req_ready`` timing check of the test-mode bench.
   * - X7
     - The change had no test: the test-mode bench left test mode by the
       steps of release 1.3 only.
     - Low
     - The bench gained the exit cases and a planted fault of the exit
       logic.
     - ``make testmode-rtl``, ``make testmode-gates``, ``make
       testmode-exit-fault`` and ``make testmode-shift-fault``.

1.6 Port faults of release 1.4
------------------------------

Four faults were found at the ports of release 1.4, in both configurations
and at both stage counts, by runs at the ports against the requirements and
sections 3.3, 4.3, 7.1 and 7.5 of the specification. They are listed below
with the mends of release 1.5.

.. list-table:: Port faults of release 1.4
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Contexts 5 and 6 stream MULs while context 1's ADD has a source in
       context 6. Each time context 6 completed, context 6 and context 1
       qualified together, and context 6 came first after context 5, so the
       ADD waited for ever.
     - High
     - A waiting command claims its source contexts, which are not handed
       over until it has been (section 4.3).
     - The port bench's source cases, fail on release 1.4, and its two
       no-deadlock cases.
   * - P2
     - ``req_ready`` was a register that the core reset cleared one edge
       late, so the port took and dropped a word at the third edge after
       ``rst_n`` fell and at the first edge after ``test_mode`` fell.
     - Medium
     - ``req_ready`` is gated with the core reset, which comes from flops in
       the func mode (section 7.1).
     - The port bench's ``ready_reset`` and ``ready_exit``.
   * - P3
     - After a shift, an APB access held over the end of the exit reset
       could end with PSLVERR, since the shift flag and the core reset
       cross through separate synchronizers and the hold lifted at the edge
       at which a refusal was taken. Accesses held under the hold could be
       taken more than once.
     - Medium
     - The bridge keeps its hold until it has seen both fall, and takes no
       access, answer or refusal under it (section 7.5).
     - The port bench's ``apb_exit_read``, ``apb_exit_write``,
       ``apb_reset_after_shift``, ``apb_exit_shift_first`` and
       ``apb_exit_reset_first``, and ``make ports-wait-fault``.
   * - P4
     - A core reset that cut a READ loaded the READ's next word into
       ``rsp_data`` at the edge at which ``rsp_valid`` fell, because the
       return clock gate was enabled by the last return stage alone.
     - Low
     - The gate is enabled only while the core reset does not act. No other
       register behind an output loads through a clock gate.
     - The port bench's ``rsp_hold``.
