Hoorn-DMP specification
=======================

Hoorn-DMP is the multi-TRP PDSCH demapper of the handset modem. It takes the
equalizer input of up to four FR2 carriers from the channel estimator, combines
the two receive antennas with phase-corrected weights, demaps every data RE to
8-bit max-log LLRs and writes the LLRs into a soft-bit buffer at their codeword
positions, from which they stream out as 128-bit words. It supports FDM
multi-TRP schemes A and B with PRGs of 2 and 4 RBs, QPSK to 256QAM, at two REs
per cycle of the 1.125 GHz core clock. The block is one flat macro in ASAP7 with
two fakeram_256x64 weight SRAMs and four fakeram_256x128 soft-bit SRAMs. The
ports and registers are given in the Hoorn-DMP interface specification.

Names
-----

================================  ==========================================
Item                              Name
================================  ==========================================
top module and sign-off level     ``hoorn_dmp``
core clock and reset              ``clk`` (888.8 ps), ``rst_n``
register-port clock and reset     ``cfg_clk`` (4 ns), ``cfg_rst_n``
modes                             ``func``, ``shift`` (5 ns on both clocks)
scan ports                        ``scan_en``, ``test_mode``,
                                  ``scan_in[15:0]``, ``scan_out[15:0]``
register-file depth               ``RF_DEPTH`` (even, 8 to 24, set to 8)
================================  ==========================================

Slots and arrival order
-----------------------

A slot is the work of one configuration bank: up to four carriers, each with
its own modulation, scheme, PRG size and allocation. All active carriers of a
bank share the slot's 14 symbols. The estimator sends the slot in this order:

1. symbols 0 to 13;
2. within a symbol, the active carriers in ascending order, leaving out a
   carrier that has no data REs in that symbol;
3. within a carrier and symbol, the allocation's PRGs in windows of 16 in
   frequency order; window ``w`` holds allocation PRGs ``16w`` to ``16w+15``;
4. within a window, the even PRGs (TRP 0) in ascending order, then the odd
   PRGs (TRP 1) in ascending order;
5. within a PRG, the data REs in ascending subcarrier order.

PRG index ``i`` counts from the first PRG of the allocation, and the tag
carries the absolute index ``first_prg + i`` (modulo 256). In both schemes TRP
``t`` carries the PRGs with ``i mod 2 = t``. In scheme A all PRGs form one
codeword (occasion 0) in frequency order. In scheme B the PRGs of TRP ``t``
form the codeword of occasion ``t``.

The REs of a slot are packed two per beat in this order. A beat may hold the
last RE of one PRG and the first of the next, even across windows, symbols and
carriers. The one exception is the last RE of a carrier in the slot, which ends
its beat: that beat has ``re_tlast`` set and carries one RE (``re_tkeep`` 01)
when that RE falls in RE 0. Because each ``re_tlast`` beat restarts the
packing, this happens when the count of REs sent since the slot's start or the
previous ``re_tlast`` beat is odd, whichever carriers they belong to. The RE 1
fields of a one-RE beat carry no meaning.

An active carrier must have data REs in at least one symbol. The carrier that
sends the last RE of the slot is the slot's last carrier: the highest active
carrier with data REs in the slot's last data symbol. It need not be the
highest active carrier, which may end in an earlier symbol.

Data REs per PRG
----------------

PRG ``i`` of a carrier spans ``first_rbs`` RBs if it is the first PRG,
``last_rbs`` if it is the last (and not the first), and the PRG size (2 or 4)
otherwise. In symbol ``s`` it holds

``n(i, s) = rbs(i) * data_res[s] - ptrs(i, s)``

data REs, where ``data_res[s]`` is the configured count of data REs per RB
before PT-RS (0, or 4 to 12). ``ptrs(i, s)`` is zero unless ``s`` is a PT-RS
symbol. PT-RS RBs are counted over each TRP's own RBs in frequency order: if
``k`` numbers the RBs of TRP ``t`` from 0 in this symbol and carrier, RB ``k``
carries one PT-RS RE when ``k mod K = offset_t``, with ``K`` of 2 or 4 and one
offset per TRP (TS 38.214, section 5.1.6.3). Because ``data_res`` is at least
4 whenever it is not zero, every PRG holds at least three data REs, so a beat
holds at most one PRG boundary and each lane sees every PRG. The first and last
PRG span at most the PRG size, and each PT-RS offset is less than ``K``. A
symbol whose ``data_res`` is 0 holds no data RE, whatever its PT-RS bit.

Example: 2-RB PRGs, ``K`` = 4 and both offsets 0. PT-RS falls in PRGs 0, 4, 8
for TRP 0 and in PRGs 1, 5, 9 for TRP 1, so PRG 1 holds 23 data REs and PRG 2
holds 24.

Codeword positions and windows
------------------------------

Each carrier has one codeword per occasion, and each codeword a position
counter in LLRs that starts at 0 in the slot. An RE of modulation order ``Qm``
occupies ``Qm`` consecutive positions. The PRGs of one codeword are placed in
frequency order, symbol after symbol. In scheme A, PRG ``i`` of window ``w``
starts at

``P(i) = P_w + Qm * sum(n(j, s) for 16w <= j < i)``

where ``P_w`` is the codeword position at the window's start. In scheme B the
sum runs over the PRGs of the same TRP only. RE ``r`` of the PRG holds
positions ``P(i) + Qm*r`` to ``P(i) + Qm*r + Qm - 1``, in the bit order of the
LLR section below.

The words of a codeword are its positions in groups of 16 (word ``k`` holds
``16k`` to ``16k+15``). Word ``k`` belongs to the window that holds its last
position ``16k+15``. The codeword's last word, which is padded with zero LLRs
after its final position, belongs to the window that holds the final position.
A window therefore owns the words ``floor(P0/16)`` to ``floor(P1/16) - 1`` of
each codeword range ``[P0, P1)`` that it covers, and one more word if the range
ends the codeword on a partial word. A word shared with the next window of the
same codeword waits as a carry word. In scheme B a window covers one range per
occasion.

The LLR count of each occasion is configured. At the end of a slot the block
compares it with the number of LLRs that the codeword received (its final
position plus one) and sets a status flag when they differ. In scheme A only
occasion 0 is compared and ``LLR_COUNT1`` is ignored. The check runs in a slot
ended by a tag error too, where the count comes from the configuration alone.
The codeword itself ends at the slot's last RE either way. A codeword holds
fewer than 2^20 LLRs in a slot, the range of the position counter and of
``LLR_COUNT``.

Arithmetic
----------

All values are two's complement unless stated. Rounding is half up
(``(x + 2^(k-1)) >> k`` with an arithmetic shift) and saturation clips to the
field's range. No intermediate value wraps: every product and sum is as wide as
its exact value needs, and only the ``sat12`` and ``sat8`` steps below limit a
value.

================  ======  ====================================================
Field             Bits    Meaning
================  ======  ====================================================
RE sample         10      I or Q of one antenna, Q1.9 (value / 512)
weight part       12      I or Q of a combining weight, Q1.11 (value / 2048),
                          applied as given (no conjugation in the block)
scale ``g``       16      unsigned LLR gain
``cos``, ``sin``  12      the correction to apply, Q1.11
LLR               8       natural-log likelihood ratio ln(P0/P1), step 1/4
================  ======  ====================================================

Phase rotation, per weight ``w = wi + j*wq`` and the symbol's correction:

``wi' = sat12((wi*cos - wq*sin + 2^10) >> 11)``

``wq' = sat12((wi*sin + wq*cos + 2^10) >> 11)``

Antenna combining, with rotated weights ``w0'``, ``w1'`` and samples ``x0``,
``x1``:

``acc = w0'*x0 + w1'*x1`` (complex, 24-bit parts)

``y = sat12((acc + 2^9) >> 10)`` on I and Q, which gives Q2.10. The
equalized symbol is at unit average power, so 256QAM's outer amplitude
(15/sqrt(170), about 1.15) needs the range beyond 1. For example, a sample of
256 (0.5) times a weight of 1024 (0.5) gives 262,144, and ``y`` = 256 (0.25).

Scaling and max-log LLRs. With ``z = 4*y*g`` on I and Q and
``t = T(Qm)*g``, where ``T`` is 1295, 632 and 314 for 16QAM, 64QAM and
256QAM (``4096/sqrt(10)``, ``4096/sqrt(42)``, ``4096/sqrt(170)``, rounded, so
that ``t`` carries two more fraction bits than ``y``), each dimension gives

======================  ====================================================
Modulation              Soft values per dimension
======================  ====================================================
QPSK                    ``L1 = z``
16QAM                   ``L1 = z``, ``L2 = 2t - |L1|``
64QAM                   ``L1 = z``, ``L2 = 4t - |L1|``, ``L3 = 2t - |L2|``
256QAM                  ``L1 = z``, ``L2 = 8t - |L1|``, ``L3 = 4t - |L2|``,
                        ``L4 = 2t - |L3|``
======================  ====================================================

and each LLR is ``sat8((L + 2^17) >> 18)``. These are the piecewise-linear
max-log LLRs of the TS 38.211 section 5.1 mappings, positive when the bit is
more likely 0. The RE's ``Qm`` LLRs are in the order ``b0`` = L1 of I,
``b1`` = L1 of Q, ``b2`` = L2 of I, ``b3`` = L2 of Q, and so on.

Weights
-------

Each TRP has a weight SRAM of 256 words, loaded over the weight port. PRG ``i``
of carrier ``c`` uses word ``weight_base_t + floor(i/2)`` (modulo 256) of its
TRP's SRAM, where ``weight_base_t`` belongs to the carrier's context in the
slot's bank. Because each bank names its own weight region, you load the
weights of the next slot into a region that the running slot does not use,
before you set the bank's READY bit.

The weight port holds two words. Each word is written in the first cycle in
which the rotator does not read its TRP's SRAM, and the words are written in
the order they arrived, so a word can wait behind one for the other SRAM while
the rotator refills entries. A word accepted in cycle ``n`` is written in cycle
``n+1`` at the earliest and is seen by rotator reads from cycle ``n+2``.

Configuration banks
-------------------

The configuration holds two banks of four carrier contexts. You write a bank,
then set its READY bit. Slots alternate between the banks, starting with bank
0: a slot starts when its bank is READY, and when the slot's last expected beat
has been accepted, the block clears that READY bit and moves to the other
bank. A write to a bank whose READY bit is set is discarded and flagged. Back-
to-back slots therefore run without a gap when you prepare each bank while the
other one runs.

The sequencer starts planning a slot as soon as its bank is READY, while the
previous slot is still being walked, so at most two slots are open at once.
BANK_CONTROL[5] is set while a slot is open, and BANK_CONTROL[4] names the bank
of the oldest open slot, or of the next slot when none is open. A bank with no
data RE in any active carrier ends at once, without a beat, and counts as a
completed slot.

A slot is open from the start of its planning until its last expected beat has
been accepted, after a tag error when the zero fill reaches it. Then
SLOT_COUNT counts it and its READY bit clears, although its last words can
still be in the buffer.

A write to a context is checked against READY as it stands in the core cycle
that performs the write. A READY bit that you set in the cycle in which its
slot ends stays set, and the bank then runs again with the same contexts. An
event in the cycle of a STATUS write that clears its bit leaves the bit set.
SLOT_COUNT and ERROR_SLOT_COUNT are 16-bit counters, and their upper 16 bits
read zero.

The LLR counts are compared when the slot's last window has been planned,
which is some cycles before its last beat is accepted, so STATUS[5] can be set
while the slot still runs.

Phase inputs
------------

For every symbol, carrier and TRP that carries data in a slot, the estimator
sends one phase input, in the slot's arrival order of both TRPs together. Each TRP has
its own queue of four inputs. The rotator takes the next input of its TRP when
it starts the first PRG of that TRP in a new symbol and carrier, and sets a
status flag if the input's carrier and symbol differ from the PRG's (it uses
the input anyway). A late phase input holds the rotator, and the block then
stops accepting beats once the register file runs empty. An input accepted at
least 10 cycles before the input accepts the first beat that uses it costs no
cycle. The phase inputs of a slot are needed even after a tag error (see
below).

The phase port takes at most one input every two cycles and holds it in a
register for one cycle before it joins its TRP's queue. An input whose queue is
full waits in that register and holds back the inputs behind it, whichever TRP
they belong to. In that order no input waits for a queue that the other TRP
needs to drain. In another order an input can wait for good and stop the block.

Units and pipeline
------------------

==================  =========================================================
Unit                Job
==================  =========================================================
``u_input``         RE skid register, input register, tag compare,
                    error recovery
``u_config``        register port in ``cfg_clk``, four-phase crossing, banks,
                    status
``u_sequencer``     walks the slot order, plans each window's RE counts and
                    codeword positions two windows ahead, hands out
                    register-file entries
``u_weight_store``  two fakeram_256x64 behind wrappers, load port, reads of
                    the rotator
``u_rotator``       phase queue per TRP, two rotation paths (one per write
                    port)
``u_regfile``       ``RF_DEPTH`` x 64 flops, a clock gate per entry, two write
                    and four read ports
``u_lane0/1``       combine, round, scale, max-log LLRs
``u_crossbar``      places each RE's LLRs in a 32-slot window at its position
                    modulo 16, two runs in a beat that spans two PRGs
``u_softbit``       open word, staging store, completion queue, ring of 1,024
                    words over four fakeram_256x128, SRAM write registers,
                    window table, ready-window queue
``u_output``        window reader, 4:1 word select, three-word skid queue,
                    output register
==================  =========================================================

Sequencer
~~~~~~~~~

The sequencer plans two PRGs a cycle, an even one and the odd one after it,
so each TRP's PT-RS RB count and each scheme B position sum moves once a cycle.
It sends a window's descriptor to the soft-bit buffer once the window is
planned, and keeps the planned PRGs in a queue of 16 per TRP, two full windows,
and the planned windows in a table of eight. A window's number, modulo 16, is
the slot of the soft-bit buffer's window table that its descriptor takes, and
it travels with every RE of the window. A slot start
costs the planner one cycle, and a new window, carrier or symbol costs it
none. The walker hands out a beat only when the entries of its PRGs are
written and the descriptors of its windows have been accepted, and it holds
one spare beat so that ``expected_ready`` never reaches its state.

Register file
~~~~~~~~~~~~~

``RF_DEPTH`` is 8. The first synthesis gave about 91,000 cells at 16 entries
and about 64,000 after the soft-bit buffer was rebuilt, both above the
estimate of 50,000, so the smallest depth that the requirements accept comes
nearest. Four entries per TRP still cover the shortest legal run of PRGs: a
1-RB PRG can only be the first or the last of an allocation, so the next PRG
of the same TRP holds at least seven data REs (four beats), while an entry is
refilled eight cycles after its release. The workload keeps two REs a cycle at
depths 8, 16 and 24.


Entries ``0`` to ``RF_DEPTH/2 - 1`` hold TRP 0's PRGs and the rest TRP 1's,
each half used as a ring in the TRP's arrival order. Rotation path ``t`` writes
through write port ``t`` only, so the two write ports never meet on an entry.
An entry is refilled as soon as the sequencer has released it, which it does
one cycle after the beat with its PRG's last RE has read it. A write in cycle
``n`` is seen by a read in cycle ``n+1``, and a read in cycle ``n`` returns the
entry as it was before the write of cycle ``n``.

Each rotation path takes at most one job a cycle, in order, and only when the
job's entry has been released and, for the first PRG of a symbol and carrier,
a phase input is queued. It reads the weight word in the next cycle and writes
the entry five cycles after it took the job, so the entry of a job taken in
cycle ``n`` can be read from cycle ``n+6``.

Each lane has two read ports: one for the entry of its previous RE and one
for the entry that follows it in arrival order. The operand register takes one
of them by the sequencer's ``use_next`` bit, so a PRG or TRP change inside a
beat costs no bubble.

The requirements ask for the worst slack of each port, so each port is defined
by the endpoints of its paths in the flat netlist. A read port is one cycle
from the lane's registered entry index (five bits of ``u_input.stage_entry``
per port) through the decode and the read mux to the lane's read register,
which the pipeline table counts as the end of cycle 1. Paths from the storage
flops through the read mux end at the same pins and belong to the port too. A
write port is a rotation path's write data, entry and enable
(``u_rotator.gen_trp[t].u_path.write_*``) to the storage flops of its half and
to the enables of their clock gates. Synthesis optimizes across unit borders
and names the read-mux cells after the lanes (``u_lane0._*``), so you find the
read logic as the fan-in of the read registers, less the registers at either
end.

=======  =====================================================================
Port     Endpoints (``H`` is ``RF_DEPTH/2``)
=======  =====================================================================
read 0   ``u_lane0.current1*/D``, lane 0's entry of its previous RE
read 1   ``u_lane0.next1*/D``, lane 0's next entry
read 2   ``u_lane1.current1*/D``
read 3   ``u_lane1.next1*/D``
write 0  ``u_regfile.gen_entry[i].value*/D`` and
         ``u_regfile.gen_entry[i].u_gate.u_cell/ENA`` for ``i`` from 0 to
         ``H - 1``
write 1  the same pins for ``i`` from ``H`` to ``RF_DEPTH - 1``
=======  =====================================================================

``make regfile-ports`` reports each port's worst setup slack in ``func`` at the
slow corner and its worst hold slack at the fast corner in ``func`` and
``shift``, each with its start and end point, from the final layout and
sign-off's parasitics. It also counts the register file's cells and area in
the final netlist and gives where the storage, the read logic and the lanes
are placed.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which the beat is accepted at the port.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
1      input register, tag compare, register-file read (decode, 16:1 mux)
2      operand register
3-5    complex products and antenna sum
6      round to 12-bit I/Q and saturate
7-8    scale and threshold products
9      max-log LLRs, 8-bit saturation
10     crossbar into the 32-slot window
11     grouping with the open word, key compare, fill masks, complete words
12     whole word into the SRAM write register, or LLRs into the store
13     SRAM write, and a word completed in the store into its write register
14     SRAM write of a word completed in the store, from cycle 14, in queue
       order
=====  ====================================================================

The requirement is 14 cycles at most without backpressure, and the budget ends
when an LLR is held in the soft-bit buffer. The buffer is the four SRAMs
together with their staging flops: the open word, the staging store and the
SRAM write registers. Every LLR is there by the end of cycle 12. Between the
input register and the SRAM write nothing stalls: every stall is taken at the
input, where the sequencer lets a beat in only when its register-file entries
are written and its windows have space in the ring.

The budget cannot be read as a write into the SRAMs, because they have no
write mask and a word is written only once all its positions are known. In
scheme A at QPSK with PRGs of 22 REs, word 2 takes positions 32 to 43 from
TRP 0's PRG 0, which arrive in beat 10, and positions 44 to 47 from TRP 1's
PRG 1, which arrive in beat 88. Its first LLRs wait 78 beats in the store
before the word can be written. Words completed in the store also reach their
SRAMs one a cycle in queue order, so two words completed in one cycle drain in
cycles 13 and 14, and the second is written in cycle 15, or 16 when the reader
has that SRAM.

Soft-bit buffer
~~~~~~~~~~~~~~~

The crossbar turns each beat into at most four word fragments (a word index,
16 LLRs and a 16-bit fill mask, with zero LLRs outside the mask). Two REs of a
beat form one run when RE 1 follows RE 0 in the same codeword and window
(position 1 = position 0 + ``Qm``), and two runs otherwise. Each run covers at
most two words, so a beat gives at most four fragments: words ``k`` and ``k+1``
of run 0, then those of run 1. Run 1 always starts a PRG of at least three REs,
so its second word is new, shares no word with run 0 or the open word, and is
never complete in its beat. The buffer relies on these rules, and the
simulation asserts them. The final RE of a codeword marks the word's remaining
positions as filled with zeros.

The word that the last run of a beat is filling stays in the open word register,
and the fragments of the following beats join it there without a search. A run
therefore completes its inner words in the open word, and only the words at its
ends, which it shares with other PRGs or windows, go to the staging store. The
open word is closed when a beat brings other words, when its run has reached
the word's last position, or when the word is whole. An open word that its
pieces in the store complete is closed in the next cycle, from a flag kept with
it, so that no compare with the store stands before the choice of the open
word. A fragment of its word that arrives then can only belong to a later slot,
and it starts a piece of its own.

In cycle 11 the fragments and the open word are grouped by word into three
channels: channel A carries the word of fragment 0, B that of fragment 1, and C
that of fragment 2 or the open word. Every word of the beat but the one that
stays open is closed. A closed word whose mask is full goes from channel A or B
straight to the write register of its SRAM, when that register will be empty in
the next cycle. Run 0's two words lie at consecutive ring addresses, so two
such words never meet in one SRAM. Every other closed word is written into the
store, where it completes a word or waits for the rest of it.

The store has 27 entries in three banks of nine. An entry holds a piece of a
word: its key (carrier, occasion and the low ten bits of the word index), its
mask and its LLRs, with zeros outside the mask. The part words of a codeword lie
in its current window and the word carried into it, less than a ring of words
apart, so ten bits of the word index tell them apart. Each bank takes one write
a cycle from its own bus, so every entry has one writer. A closed word merges
into the first piece of its word unless an earlier channel of the cycle wants
that piece's bank, and otherwise it takes a free entry in the unclaimed bank
with the most free entries. A word can therefore have a second piece, and its
pieces are joined by an OR when it is drained. Keys and masks are written in
cycle 11, so that the next beat finds them, and the LLRs in cycle 12. A word
that three PRGs share, or a carry word, collects its parts the same way, so no
word is written before all its positions are known.

A word is complete when its closed word and its pieces cover all 16 positions.
Its pieces are then marked complete, so that a later word with the same key,
which can only belong to a later slot, starts a piece of its own, and the word
joins the completion queue with the entries of its pieces, its ring address and
its window. From cycle 13 on, the head of the queue is drained, one word a
cycle, into the write register of its SRAM in a cycle in which no whole word
takes that register and the register has room. Its entries are freed as it is
drained. Because the LLRs of every word are in the open word, the store or a
write register by the end of cycle 12, a word that completes in the store is
already in the buffer and may reach its SRAM later.

The four SRAMs hold a ring of 1,024 words, interleaved by address: SRAM
``a mod 4``, row ``floor(a/4)``. Ping is the ring's first 512 words and pong its
last 512, the lower and upper 128 rows of each SRAM. Each window gets the next
free range of the ring as it is planned, so a window waits for space, not for a
half to empty. Its words lie in codeword order, occasion 0 first. The reader
reads complete windows in ring order, one word a cycle. Each SRAM has a write
register, which drives the SRAM's pins and holds one word. It writes the word
in the first cycle in which the reader does not take the SRAM, so the reader
always goes first and no word is lost.

A window descriptor is accepted when its slot of the 16-slot window table is
free and the ring has ``words0 + words1`` free words, so acceptance depends on
the descriptor in the same cycle. Its ring range starts at the ring's head. A
word's ring address is the window's base, plus ``words0`` for occasion 1, plus
the word's index less the occasion's first word. A window is complete when all
its words are written in the SRAMs, and a window without words is complete at
once. Complete windows leave the table in ring order for the ready-window
queue, which holds up to 288 windows for the reader, each as its carrier, final
flags and word counts. A window without words never enters the queue: it
leaves with the window behind it, or alone when that one is not complete. The
reader keeps its own ring address, since each window's range follows the last.
A read frees its ring word in the cycle in which it takes the SRAM.

The table holds a window from its acceptance until the window and every
window ahead of it are complete and the queue has room, so its size follows
the pipeline and not the reader. The walker needs window ``n`` accepted, so
window ``n - 16`` must have left by then. Every window holds at least three
REs, so the 15 windows between them can take as little as 22.5 beats. A
window's last word is normally written by cycle 14 after its last beat, and
the window leaves the table two cycles later, so 16 slots leave about six
cycles in hand. A word that waits in the completion queue, which drains at
least one word in three cycles, can take up to 15 cycles more. Then a run of
windows of three REs can make the walker wait for a slot. The white-box check
``make whitebox-windows`` counts such cycles.

The queue's size follows the reader, which spends a cycle on each word. A
window of 385 words, the most that a window can own (384 words and a padded
last word), keeps the reader for 385 cycles while the windows behind it
complete. Their beats come after that window's last beat, which was accepted
at most 32 cycles before the window completed, so at most
``(385 + 32) * 2 / 3 + 1 = 279`` of them can be waiting when the reader
finishes it, and the queue holds 288. This holds while the
output takes a word every cycle and the windows bring at most one word a cycle.
When they bring more, as 256QAM windows of one 1-RB PRG do, whose codewords end
on padded words, the output limits the input, and the queue or the ring fills
first.

An overflow must not stop the block, because a word that never lands keeps
its window from completing, and the reader and then the input stop with it.
A closed word that finds no entry loses the LLRs that it brings, and STATUS[7]
and its carrier's bit in STATUS[3:0] are set. When those LLRs complete the
word, the word joins the completion queue at once with the pieces it has and
is written with zeros at their positions. Otherwise one of three lost entries
above the banks takes their key and mask, with no LLRs, and the word completes
as usual when its other parts arrive. When no lost entry is free, the word can
no longer complete, and it is never completed early, so that no word is
written or counted twice.

Such words are cleared when their window ends. The walker marks the RE that
ends each window, the last RE of its last PRG in arrival order, and the mark
goes with the beat to the input register and then through a fixed delay of
the lanes' nine stages to the crossbar, which hands it to the store with the
fragments of that RE in cycle 11. In normal operation every word of the
window's carrier and occasion that lies before the window's carry word is
complete by then, because a window owns no word that gets LLRs from a later
window. The window table gives the carrier and, for each occasion, the index
of the carry word (the window's first word plus its word count). A word is
before the carry word when ``(carry - word - 1) mod 1024`` is below 512, since
a window spans at most 385 words of an occasion. In the mark's cycle a word
that stays open and lies before the carry word is marked complete, so it is
written in the next cycle with the LLRs it has. In the next cycle every piece
and lost entry of the carrier that lies before the carry word and is not
complete is freed. A window can leave the table before its last RE reaches the
store, when it has no words or that RE only brings LLRs of the next window's
carry word, so the mark carries the lap of the table's slot pointer and is
ignored when the slot holds a later window. A cycle later the store closes the
window in the table. Once nothing waits to be written anywhere in the buffer
(completion queue, cycle-12 registers, spilled completions and SRAM write
registers all empty), a closed window that still lacks words is completed, and
its missing words are read as the ring holds them (see the interface
specification, Soft-bit overflow). In normal operation a closed window is
complete by then, and the simulation asserts that no piece is freed and no
window completed this way. Release 1.0 completed a word at once when no lost
entry was free, and its later parts could then be counted a second time.

A completion that the full queue
does not take frees its pieces, and its word is counted in its window a cycle
later without being written. The bank size, the queue depth and the number of lost entries are
parameters of the top level (``STORE_BANK_ENTRIES``, ``STORE_COMPLETIONS`` and
``STORE_LOST_ENTRIES``), so a white-box run can make the store smaller.

================  ====  =======================================================
Buffer            Size  Need
================  ====  =======================================================
open word         1     the word that the last run of a beat is filling
staging store     27    21 part words at a beat boundary, second pieces and
                        complete words waiting to be drained (derived below);
                        at most 23 entries and 9 in one bank found
completion queue  5     at most 4 words waiting found
lost entries      3     key and mask only, used after an overflow
write register    1     a whole word goes only to an empty register and a
                        drained word only to one with room
skid queue        3     two reads in flight and the one being issued, while
                        the output register holds
window table      16    the windows whose words are landing, and those planned
                        ahead (derived above)
ready-window      288   the complete windows that can wait while the reader
queue                   reads a window of 385 words (derived above)
================  ====  =======================================================

Store and queue sizes
^^^^^^^^^^^^^^^^^^^^^

An entry is taken in cycle 11 by a closed word that neither stays open nor
goes straight to its write register, and it is freed in the cycle in which its
word leaves the head of the completion queue. Three kinds of piece hold
entries:

* the piece of a part word, from the PRG that first closes the word until the
  PRG that brings its last position;
* a second piece, taken when two channels of one cycle merge into pieces in
  one bank and the later channel gets a new entry instead;
* the pieces of a complete word, for the cycle after it completes and for its
  wait in the queue.

The part words are counted at the edges of the arrived positions of each
codeword. In scheme A, after TRP 0's PRGs of a window have arrived, the
window's positions have at most 15 edges (``P(1)`` to ``P(15)``), and each
edge leaves at most one part word. Every other codeword of the slot has
arrived up to one edge, which is its carry word, and there are at most six of
them in the three other carriers. In scheme B each occasion of the current
window has one edge. A slot ends with every codeword complete, so at most 21
part words are live at a beat boundary, the open word among them.

Each bank takes one write a cycle, so a cycle adds at most three pieces, one
in each bank. A new piece goes to the unclaimed bank with the most free
entries, which keeps the banks level while one channel writes. A bank gets
ahead of the others in a cycle in which two channels merge into pieces in the
other two banks, because the third channel's new piece must then take the
remaining bank however full it is. This is also the cycle in which a full bank
overflows.

A complete word joins the queue one cycle after it completes, up to three in
a cycle. The head leaves in every cycle except when a whole word takes its
SRAM's write register or the reader takes that SRAM while the register is
full. A whole word needs a register that is empty in the next cycle, so it
takes one register at most every other cycle, and the reader takes one SRAM at
most once in four cycles. At most two such cycles follow each other, so the
head leaves at least once in every three cycles while the queue holds a word.

Only the 21 part words are proven. The figures for a bank, the whole store
and the queue are the largest that a search of the cycle model found. The
cycle model follows the RTL exactly: a trace of the RTL's store, replayed
through it, gives the same occupancy in every cycle. The search covers QPSK to
256QAM, PRGs of 2 and 4 RBs with first and last PRGs of 1 to 4 RBs, 4 to 12
data REs per RB, PT-RS at ``K`` = 2 and 4 with offsets per TRP, schemes A and
B, one to four carriers, up to three slots back to back, every reader
alignment, a reader that stalls at random or takes an SRAM only where it
holds back a full write register, and random input gaps. It starts from
random slots, from families of slots aimed at the store and at the queue, and
from the slots of the ``store_fill`` and ``conflicts`` cases, and then climbs
on each figure by changing one field at a time.

================  ====  =======  ================================================
Resource          Size  Largest  Pattern
================  ====  =======  ================================================
one store bank    9     9        case ``store_bound``: a scheme A 16QAM carrier
                                 of 19 2-RB PRGs (1-RB first PRG) with 4 to 8
                                 data REs per RB in every symbol, beside scheme
                                 B carriers of two 1-RB QPSK PRGs with PT-RS in
                                 every symbol; bank 0 fills in the RTL
whole store       27    23       the same case, and ``store_fill``
completion queue  5     4        the cycle model only: a scheme A 64QAM carrier
                                 of 19 2-RB PRGs beside three scheme B QPSK
                                 carriers, with a reader that holds back full
                                 write registers
================  ====  =======  ================================================

Bank 0 holding 9 pieces leaves that bank no spare entry. A tenth piece would
overflow it, and the search found no pattern that gives one. Because this
rests on a search and not on a proof, an overflow is not ruled out, and the
buffer must recover from one (Hoorn-DMP design review, finding B1).

Output
~~~~~~

Each output word carries 16 LLRs (position ``16k+j`` in bits ``8j+7:8j``),
the carrier and occasion in ``llr_tuser`` and ``llr_tlast`` on the last word
of a codeword. Words of one codeword leave in order, and windows in arrival
order. ``llr_tready`` is the hold enable of the output register itself,
because a registered ready would allow only one word every other cycle. A
three-word skid queue in front of the output register covers the SRAM read
pipeline.

The reader takes the next window of the ready-window queue when it issues the
last read of the current one, or at once when it has none, and reads the first
word of a window taken at once in the same cycle. Windows therefore follow each
other without a dead cycle, and windows without words never reach the reader.
The queue's head is a register, so the reader's choice starts from flops. A
read is issued only while the skid queue has room for
it and for every read in flight, so that the read side never waits for
``llr_tready``. The core reset clears the output register, ``llr_tvalid``
included.

Tag errors
----------

The input compares every beat with the sequencer's expectation: both tags,
``re_tkeep`` and ``re_tlast``. RE 1's tag is compared only when the expected
beat carries two REs. On the first mismatch of a slot the block sets the error
flag of the carrier in the expected beat's RE 0 and:

1. discards the failing beat and every later beat up to and including the
   first of them, the failing beat included, that has ``re_tlast`` set and the
   slot's last carrier in RE 0's tag (see Slots and arrival order);
2. writes zero LLRs at every position of the slot that was not yet written,
   at two REs a cycle, so each codeword still ends with ``llr_tlast``;
3. starts the next slot clean, from its bank, with the beat after that one.

The zero REs follow the normal pipeline and register-file order, so the
slot's phase inputs are still needed.

A tag does not name its slot. When ``re_tlast`` is set in error on a beat of
the last carrier, the slot's later beats start the next slot, and when the
final beat is lost or lacks ``re_tlast`` or the last carrier, the discard runs
on into the next slot. Later slots then take beats sent for another slot, and
a tag error is flagged only where the tags differ. A core reset and a restart
of the estimator at a slot boundary bring the two back in step.

Only tags, ``re_tkeep`` and ``re_tlast`` are checked, so a beat lost or added
inside a PRG is found at the next beat whose tags differ. The beats before that
one are used with the data they carry.

The compare is made as a beat enters the input register, and the failing beat
goes on as zero REs. In the cycle after it the input takes no beat. The skid
register holds one beat, and ``re_tready`` is high whenever it is empty, also
while no expected beat is ready.

Clocks, resets and scan
-----------------------

``clk`` drives every register but the register port's own, which run on
``cfg_clk``. The port captures a request, its address and write data in
``cfg_clk`` registers and passes it to the core through a four-phase level
handshake with a two-flop synchronizer each way. Address and data are held
stable by the request, read data by the acknowledge.

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. Every other register resets synchronously,
because no ASAP7 scan flop has an asynchronous reset. Each domain's reset
state reaches the other through its own synchronizer.

A core reset alone clears the core: configuration, status, pipeline and soft-
bit buffer. The port aborts an access that the core reset cut, and accepts no
new one until the core is out of reset and has seen the port's request low.
A register-port reset alone returns the port to idle, and the core ignores the
request line until that reset has ended. No port accepts a transfer while the
logic behind it is in reset or its reset synchronizer still holds it.

After a core reset the core refuses a request that it sees before it has seen
the request line low, and the port ends a refused access with ``reg_ack`` and
the abort flag. The core's refusal and its acknowledge both cross to the port,
so an access that meets a core reset near its start is either served normally,
when the core sees it only after the reset and the low request line, or
aborted, and an aborted access never took effect. PORT_STATUS[1] is the core's
state as the port's synchronizer sees it: set from a core reset until the core
has seen the request line low. The port takes no access, PORT_STATUS included,
in the two ``cfg_clk`` cycles after its own reset ends, while its
synchronizers still hold their reset values. A write to PORT_STATUS is
acknowledged and has no effect.

The configuration registers are clocked through one clock gate per context
register, open while the core is in reset so that the register clears.

Scan has 16 chains of about 1,000 flops, balanced within 5%, stitched by
placement. The clock gates take ``scan_en`` as test enable, and ``test_mode``
bypasses the reset synchronizers.

Size
----

The requirements estimate about 50,000 placed standard cells. This
specification corrects the size to about 63,000 synthesised cells at
``RF_DEPTH`` 8, or about 74,000 placed cells once the clock tree and timing
repair are in. The synthesis of run 10 gave 62,347 standard cells (9,867 um2)
and the six SRAMs, and its final layout holds 74,022 placed cells
(12,197 um2). No function was added to reach the estimate or left out to meet
it, and ``RF_DEPTH`` is already the smallest depth that the requirements
accept.

The first table gives each unit's synthesised cells against the cells that
the plan booked for it. Cells are counted by the unit prefix of their instance
names. Synthesis optimises across unit borders, so logic merged across a
border is counted in the unit whose name it took, and the top level holds the
cells that kept no unit's name.

.. Generated by scripts/unit_cells.py from the synthesised netlist of run 10

=====================  ======  ======  ========  ======  =====
Unit                   Cells   Flops   Area um2  Booked  Ratio
=====================  ======  ======  ========  ======  =====
``u_softbit``          20,026  6,564   3,502     8,000   2.50
``u_sequencer``        9,983   2,239   1,439     3,000   3.33
``u_lane0``            7,309   1,256   1,060     7,000   1.04
``u_lane1``            7,238   1,256   1,055     7,000   1.03
``u_rotator``          7,037   1,096   1,026     9,000   0.78
``u_config``           2,756   1,432   578       3,000   0.92
``u_output``           2,329   587     354       1,500   1.55
``u_crossbar``         1,928   644     327       5,000   0.39
``u_input``            880     292     144       1,000   0.88
``u_regfile``          658     512     158       4,500   0.15
``u_weight_store``     574     151     81        1,000   0.57
``u_port_reset_sync``  3       2       1
``u_core_reset_sync``  3       2       1
top level              1,623   0       141
total                  62,347  16,033  9,867     50,000  1.25
=====================  ======  ======  ========  ======  =====

The soft-bit buffer and the sequencer account for most of the excess. The
buffer holds 6,564 flops, 5,444 of them in the staging store, whose 27 entries
alone hold 4,239 flops of LLRs, masks and keys. At the buffer's own three cells
a flop, its booking of 8,000 cells would hold about 2,600 flops. The sequencer
holds 2,239 flops, 938 of them in its two queues of 16 planned PRGs, which let
the planner run two windows ahead of the walker. The register file was booked
at 16 entries and holds 8.

The second table gives the placed cells by origin. Timing repair removed or
merged 844 cells of the netlist and added the rest. Hold buffers are the
largest group.

.. Generated by scripts/unit_cells.py from the final layout of run 10

================================  ======
Placed cells                      Cells
================================  ======
cells of the synthesised netlist  61,503
hold buffers                      5,865
repair buffers                    4,578
clock-tree buffers                1,268
port buffers                      466
cells remapped by repair          325
slew buffers                      16
scan lockup latches               1
total                             74,022
================================  ======

Floorplan
---------

The macro is a rectangle with its long side south and an aspect ratio of
1.6. Its core is sized so that the synthesized cells and the 7,022.4 um2 of
SRAMs fill 48% of it, and the die adds a margin of 2.16 um. With the 9,807
um2 of cells of the synthesis at ``RF_DEPTH`` 8 (62,561 cells), the core is
``(9,807 + 7,022) / 0.48 = 35,061`` um2. Rounded to the row and site grid,
the core is 238.248 by 147.150 um and the die 242.568 by 151.470 um. This
outline was fixed at RTL freeze and no longer follows the netlist's area. The
netlist of run 10 (62,347 standard cells and the six SRAMs, 9,867 um2, with
the soft-bit overflow recovery) fills 48.17% of it at the start, and the
routed layout 55.2% by sign-off's count.

Data flow west to east. The weight SRAMs stand on the west edge beside the
rotator, the lanes and the register file in the south centre beside the RE
pins, and the crossbar and soft-bit buffer to the east, below the four
soft-bit SRAMs, which stand in the north-east as two facing pairs with their
pins into a shared channel. The 358 pins of the four streams and ``rst_n``
share the south edge on M5 and M7, at about 0.66 um a pin, or 1.32 um between
pins of one layer. Clocks, the register port and scan use the other edges.
The power grid has M1 and M2 rails, M5 and M6 straps, denser M5 and M6 straps
over the SRAMs, M7 straps that join M6 to an M8 and M9 mesh, and the supply
pins on M9. ``doc/flow.rst`` gives the
placement of every object and the scripts that find them.

Clocking
--------

``clk`` reaches about 15,950 registers, the six SRAMs and 579 clock gates
through one tree (the synthesis of run 10). The SRAMs hang on their own
branch, built early against the registers that feed them, to cover their hold
time of 55 ps (50 ps with the 10% derate of a typical-only view) without long
chains of hold buffers.
``cfg_clk`` reaches only the register port's 87 registers. The two clocks are
asynchronous. Every path between them passes a two-flop synchronizer or is
qualified by one, and is bounded to one core period in the constraints.

Latencies and budgets
---------------------

=========================================  =================================
Figure                                     Target
=========================================  =================================
core clock                                 888.8 ps at SS 0.63 V 100 C,
                                           5% OCV, 27 ps setup and 8 ps
                                           hold uncertainty (hold also FF)
throughput                                 2 REs a cycle, no bubble at PRG
                                           or TRP boundaries
latency, accepted RE to soft-bit buffer    14 cycles at most (13 planned)
register-file read                         one cycle from the registered
                                           entry index to the operand
                                           register
standard cells                             about 63,000 synthesised and
                                           74,000 placed (corrected from
                                           the estimate of 50,000)
SLVT share                                 28% of cells at most
utilization                                48% at the start
static IR drop                             2% per rail, 4 mW per SRAM
=========================================  =================================
