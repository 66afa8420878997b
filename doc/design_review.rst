Hoorn-DMP design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later by reading the plan against the
requirements. Each row gives a failing case that was shown on the plan, how the
specification answers it, and the test or run that covers it. Test names are
runs of the top-level testbench (``tb/hoorn_dmp_tb.sv``) or of the project's
own whitebox tests (``tests/whitebox``). The Status column says what the last
run showed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A registered ``llr_tready`` lets the output register send one word
       every other cycle, while 256QAM produces one a cycle, so the soft-bit
       buffer fills and ``re_tready`` falls.
     - serious
     - ``llr_tready`` is the output register's hold enable, with a three-word
       skid queue in front.
     - runs workload, backpressure
     - passed
   * - R2
     - With both REs of a beat in one PRG, 23-RE PRGs end in a one-RE beat
       (1.92 REs a cycle).
     - serious
     - A beat may hold the last RE of one PRG and the first of the next. Each
       lane reads its current and next entry, and the crossbar places two runs.
     - run workload (``re_per_cycle`` 2.0)
     - passed
   * - R3
     - One RE count per symbol for every PRG misplaces every LLR after a short
       last PRG (66 RBs in 4-RB PRGs).
     - serious
     - First and last PRG RB counts, data REs per RB per symbol and the PT-RS
       pattern give each PRG's count; offsets are summed in frequency order a
       window ahead.
     - run schemes
     - passed
   * - R4
     - A toggle handshake turns a reset of one domain into a phantom access.
     - serious
     - Four-phase level handshake with idle reset values, reset states crossed
       both ways, abort flag, request ignored while the port is in reset.
     - run resets: each reset alone in mid-traffic and mid-access, the first cycle after each, handshakes falling
       with the reset, ``test_mode``, and a core reset of one edge in test mode between the port's request and the
       core's acknowledge (aborted); ``make xstate xstate-netlist``: each reset alone in mid-traffic in four
       states, with an access in the first cycle after it
     - passed
   * - R5
     - One dropped beat shifts every later RE and the last window never
       completes.
     - serious
     - A slot ends at its terminating ``re_tlast`` whatever happened, with the
       rest of its LLRs written as zero and ``llr_tlast`` sent.
     - run tag_errors with input stalls, run late_phase
     - passed
   * - R6
     - Windows assigned to halves by parity stall the input at uneven window
       sizes (1.65 REs a cycle).
     - serious
     - A 1,024-word ring over the four SRAMs, each window at the free head,
       read in ring order.
     - run workload (33-PRG carrier)
     - passed
   * - R7
     - Register-port address and data captured by ``clk`` flops against 2 ns
       budgets on ``cfg_clk``.
     - serious
     - The port's own registers run on ``cfg_clk``; crossings are between
       internal registers.
     - sign-off sdc, constrained and slack on ``reg_*``
     - passed
   * - R8
     - Read muxes beside the lanes send all 1,024 storage bits across the
       lanes.
     - serious
     - The four read muxes sit with the storage between the lanes.
     - placed and routed design, read-port slack (``make regfile-ports``), read-port slack and crossbar tracks at
       global route (``make regfile-route``)
     - miss, kept: the register file stands west of both lanes, with its read muxes and the lanes' read registers
       beside the storage, so lane 0's read results cross lane 1. Its ports meet timing with sign-off's
       parasitics (read setup +188.2 ps, write setup +348.6 ps, hold +26.3 ps at the fast corner in both
       modes, run 10; +164.9, +378.3 and +23.3 ps in run 07). A strip between the lanes was worse at global route: worst read-port setup +112.4
       against +160.0 ps, 4.1% more wire and 30.9 against 27.9% of the crossbar's tracks (run 08)
   * - m1
     - A placement-stitched chain may follow a synchronizer's first stage with
       a lockup latch.
     - minor
     - The stitcher never places a lockup latch or scan output after a first
       stage.
     - sign-off crossings in both modes
     - passed
   * - m2
     - Weights fetched one PRG ahead miss PRGs of two to four beats.
     - minor
     - The rotator refills each released entry at once, ``RF_DEPTH``/2 deep.
     - run short_prgs, small_windows, whitebox throughput at ``RF_DEPTH`` 8
     - passed
   * - m3
     - One LLR count for both occasions puts ``llr_tlast`` wrong with 33 PRGs
       in scheme B.
     - minor
     - One LLR count per occasion, and each codeword ends at its final RE.
     - run scheme_b_odd
     - passed
   * - m4
     - The kit's SRAM model ORs writes, so reused ring words read wrong.
     - minor
     - Own SRAM models behind the wrappers.
     - sign-off gatesim on the synthesized and final netlists
     - see the README
   * - m5
     - The soft-bit buffer and register file were booked at the wrong size.
     - minor
     - Units rebooked, about 9,500 flops.
     - runs/02_first_synthesis.rst
     - done
   * - m6
     - Sizing ``RF_DEPTH`` toward 50,000 cells adds entries that throughput
       does not need.
     - minor
     - None. The depth is the requirements' sizing parameter; extra entries
       add slack against late phase inputs and weight loads.
     - runs/02_first_synthesis.rst, whitebox throughput at 8, 16 and 24
     - done, ``RF_DEPTH`` 8
   * - m7
     - The SRAM write registers add a stage, 13 cycles instead of 12.
     - minor
     - Latency booked at 13 of 14 cycles.
     - whitebox latency: 12 cycles into the buffer
     - passed
   * - m8
     - ``rst_n`` on the north edge, and 78 register-port bits.
     - minor
     - ``rst_n`` on the south edge; 77 bits.
     - CI floorplan check (pin sides)
     - passed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Back-to-back slots with new weights and modulation: one context per
       carrier and one weight region cannot be handed over while the rotator
       runs ahead.
     - serious
     - Two configuration banks, each with its own weight region per carrier
       and TRP; a slot starts only on a READY bank, and a READY bank is
       write-locked.
     - run workload (two slots), run registers (READY twice, empty banks, counters)
     - passed
   * - S2
     - Two words completed in one cycle on one SRAM while the reader uses it
       overflow a one-word queue.
     - serious
     - Words that complete in the staging store wait in a completion queue
       and reach their SRAM one a cycle; a whole word goes to an SRAM's write
       register only when it will be empty.
     - run conflicts, whitebox reader alignments 0 to 3, run backpressure with store_fill
     - passed
   * - S3
     - PT-RS counted over the whole allocation leaves TRP 1 without PT-RS and
       shifts codeword offsets.
     - serious
     - PT-RS RBs counted over each TRP's own RBs, one offset per TRP.
     - run schemes (K = 4 on 2-RB PRGs)
     - passed
   * - S4
     - Number formats, rotation direction and LLR sign undefined at the
       ports.
     - serious
     - The specification's Arithmetic section gives every format, rounding
       point, the rotation, the LLR sign and bit order.
     - model unit tests, all bench runs
     - passed
   * - S5
     - A word shared by three PRGs across a window boundary is written with
       LLRs missing.
     - serious
     - The staging store keeps a fill mask per word and writes a word only
       when every position is filled.
     - run short_prgs
     - passed
   * - S6
     - A core reset can return wrong read data without abort, or let the core
       perform an aborted write.
     - serious
     - Core read data survives a core reset, and the core takes no request
       after its reset until it has seen the request low.
     - run resets
     - passed

Review of the rebuilt soft-bit staging
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - A beat writes all three channels. When the bank left to the third
       channel is full, or the completion queue is, the word is dropped and
       STATUS[7] is set. Its window never completes, the reader stops at it
       and ``re_tready`` stays low until a core reset, and a lost completion
       never frees its entries. The store and queue sizes were measured on
       the test cases, not derived.
     - serious
     - The worst case is derived where it can be (21 part words) and
       searched in the cycle model of the store, which matches the RTL cycle
       for cycle: 9 of 9 entries in one bank, 23 of 27 in the store and 4 of
       5 in the queue, no overflow found, so the sizes stay. An overflow is
       made recoverable (commit ee5e53a): a word that finds no entry is
       completed with zeros for its lost LLRs, or held by one of three lost
       entries (key and mask only) until its other parts arrive, and a
       completion that the full queue cannot take frees its pieces and is
       counted without a write. STATUS[7] and the carrier's bit in
       STATUS[3:0] are set, and the block goes on.
     - bound: ``make bound-search``, bench run conflicts with
       ``store_bound`` (bank 0 full, STATUS[7] clear), ``make
       whitebox-bound``; overflow recovery; ``make whitebox-overflow``
     - bound passed, bank 0 reaches its size; recovery passed with a store
       of 21 entries and a one-word queue; more than three waiting words with
       lost LLRs can still hang (a store of 18 entries shows it)
   * - B2
     - The 14-cycle latency read as a write into the SRAMs cannot hold
       without a write mask: in scheme A at QPSK with 22-RE PRGs, word 2 gets
       TRP 0's LLRs in beat 10 and TRP 1's in beat 88. The pipeline table
       also wrote a word completed in the store in cycle 14, while the second
       of two completed in one cycle is written in cycle 15 or 16.
     - minor
     - The budget ends when an LLR is held in the soft-bit buffer, its
       staging flops and SRAM write registers included, and the specification
       gives the example. Row 14 reads "from cycle 14, in queue order".
     - ``make whitebox``: 12 cycles into the buffer, SRAM writes in cycles
       13 to 17
     - done; the whitebox figures are from its last recorded run

Review of the overflow recovery at any count
--------------------------------------------

The change that makes the overflow recovery hold after any number of words
with lost LLRs (window-end mark, sweep of words that can no longer complete,
forced completion of closed windows) was reviewed before its patch was made,
by a reviewer who had only the requirements, the specification's soft-bit
buffer section and the proposed change. The cases worked through were more
waiting words than any fixed resource, a word whose other LLRs arrive in the
next slot, a core reset and a full completion queue while such words are
held, schemes A and B, and four carriers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - A carrier's last window of a slot ends while the store holds a piece
       of a word that lost LLRs, and the first beat of the next slot brings
       a word with the same key (a one-window carrier, back-to-back slots).
       In the sweep cycle the new word merges into the piece that is being
       freed, so the word is written with another word's LLRs and the later
       word's piece is lost, with no status bit set.
     - serious
     - A store piece that the sweep frees takes no hit in the same cycle
       (``hit[c][e]`` also needs ``~freed[e]``), so the new word starts a
       piece of its own.
     - ``make whitebox-overflow-faults`` (sweep race unit bench)
     - fixed in ``eco/overflow.patch`` and in release 1.1's layout (run 15):
       the bench fails on the store without the term and passes with it
   * - V2
     - The proposed overflow table promised that a word holding the last
       LLR of a window's last RE at positions 0 to 14 is sent with the LLRs
       it had. It is stale when that RE is RE 0 and RE 1 starts another PRG,
       when the word is a codeword's final word, and when it is the carry
       word into the next window (a store of 6 entries delivered such a word
       stale).
     - minor
     - The interface specification states the exception exactly: the RE
       ends its beat, its LLRs end before position 15, and the word is not
       the carry word. The RTL was not changed.
     - ``make whitebox-overflow-faults`` (end-word unit bench: written
       when the RE ends its beat, stale when it is RE 0)
     - passed
   * - V3
     - With stores of 12 and 9 entries the bench stops after 200 differing
       words, so the overflow runs reported a hang that the block did not
       have, and the overflow check accepted any differing word without
       comparing it with the overflow table.
     - minor
     - The overflow runs' bench copies run to their end, and the runs
       classify every word of the overflowing slot by the overflow table.
     - ``make whitebox-overflow`` (stores of 21, 18, 12 and 6 entries, a
       one-word queue)
     - see ``tests/README.rst``

Review of the window table and the ready-window queue
-----------------------------------------------------

The change that lets a window leave the window table once its words have
landed, with a ready-window queue of 288 windows for the reader and 16 table
slots, was reviewed by a reviewer who had the requirements, the specification
and the patch. The reviewer found no case that loses, duplicates or reorders a
window or a word, and the reader's own ring address equalled the table's base
at every window taken in the bench runs, 140 random slots of small windows at
``RF_DEPTH`` 8 and 24, and targeted cases with tag errors, zero fill, core
resets and the overflow recovery's forced completion.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The overflow runs' trace read the reader's input as a window with a
       base, which the reader's queued windows no longer carry, so all eight
       overflow runs failed their word-count verdict on the patched RTL.
     - minor
     - The trace reads the windows as they leave the table for the reader,
       which keeps their order.
     - ``make r13-whitebox-overflow``
     - passed
   * - W2
     - The derivation of the 16 table slots allowed a window's last word 32
       cycles after its last beat, while 15 windows of three REs can pass in
       22.5 beats, so it did not show that 16 slots suffice.
     - minor
     - The specification derives the slots from the normal landing time (cycle
       14 and two cycles to leave) and states that a word waiting in the
       completion queue can make the walker wait for a slot behind a run of
       three-RE windows.
     - ``make whitebox-windows`` (walker waits for a slot)
     - see the test notes
   * - W3
     - A window can own 385 words, not 384: 256QAM, 32 PRGs of 4 RBs with a
       1-RB first PRG, 5 data REs a RB in symbol 0 and 12 in symbol 1, where
       window 1 of symbol 1 owns 384 words and a padded last word.
     - minor
     - The queue's bound is taken with 385 words (279 windows); the 9-bit
       word counts hold it. The RTL read the case exactly.
     - the bound in the specification; the 385-word case is not among the
       committed cases
     - open
