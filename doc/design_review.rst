.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ==========================================================================

======================
Plan review findings
======================

1. Findings
===========

The plan was broken against concrete cases before design work, by reviewers
who had only the requirements and the plan. Each row below gives the failing
case, its severity, the change made (or the reason for none) and the test or
run that covers it. Rows marked open have no covering result yet.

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
       (runs/first_placement.rst). ECO bench run ``test=grant``, part
       ``grant_modulus``, on the patched RTL: a foreign modulus reads as
       zeros, the result equals that of the same command with its own
       modulus slot holding zeros, and the cycle count is the normal one
       (``grant_cycle_delta`` 0). The specification leaves that result
       undefined, since N = 0 is outside the ranges of its section 4.2.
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
     - Routed run route-3, rebuilt from a clean checkout at a25e719
       (runs/signoff_6.rst): 1,514 hold buffers at the SRAM inputs, 57 to
       281 for a pair and at most three ahead of one input, with the pair
       channels at 34.8% to 51.4% density
   * - R6
     - The cell ceiling of 96,000 lets synthesis hold three times the planned
       48,000 cells.
     - Medium
     - None. The ceiling guards against a runaway netlist. The 48,000 target
       is held by the count at the first synthesis and the choice of S.
     - Cell counts by unit at S = 1, 2 and 3 (runs/cell_counts.rst)
   * - R7
     - The upper straps are pitched for the whole 3% drop while M7, the via
       stacks and the rails add drop in series, and feeding whole M9 straps
       hides it.
     - Medium
     - 2.0% in M8 and M9, 0.7% below, 0.3% margin. Sign-off feeds each rail at
       both ends of every M9 strap.
     - Whole sign-off run signoff-6 with those sources: VDD 2.30%, VSS
       2.65%. By layer (runs/ir_layers.rst), M8 and M9 take 1.57% and the
       layers below 0.79% on VDD, and 1.15% and 1.51% on VSS, where the
       rails under the SLVT clock buffers west of the array carry most of
       the lower share. The split differs from the plan while the sum holds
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
       ERROR.OVF of its thread. Software reads the queue level first.
     - Bench run ``test=queue``, with a disabled context, passes
