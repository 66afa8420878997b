Hoorn-DMP interface specification
=================================

This document gives everything that you can see at the ports and registers of
``hoorn_dmp``. The behaviour behind it is in the Hoorn-DMP specification.

Ports
-----

All streams run on ``clk`` and use the AXI4-Stream or valid/ready rule: a
transfer happens on a rising edge where valid and ready are both high, and a
sender never drops valid or changes data before the transfer. The
register-port inputs and the weight and phase data go straight into
registers. ``re_tvalid`` and the RE beat pass the input's skid multiplexer
and tag compare, ``cpe_valid`` and ``wgt_valid`` their port's ready logic,
and ``llr_tready`` is the hold enable of the output register. Every output
comes from a register.

==================  ===  =====  ======================================================
Port                Dir  Bits   Meaning
==================  ===  =====  ======================================================
``clk``             in   1      core clock, 1.125 GHz
``rst_n``           in   1      core reset, active low, asynchronous assert
``cfg_clk``         in   1      register-port clock, 250 MHz, asynchronous to ``clk``
``cfg_rst_n``       in   1      register-port reset, active low
``re_tvalid``       in   1      RE beat valid
``re_tready``       out  1      RE beat accepted
``re_tdata``        in   80     RE0 in [39:0], RE1 in [79:40]
``re_tuser``        in   30     tag of RE0 in [14:0], of RE1 in [29:15]
``re_tkeep``        in   2      11, or 01 when only RE0 is valid
``re_tlast``        in   1      last beat of a carrier in the slot
``wgt_valid``       in   1      weight word valid
``wgt_ready``       out  1      weight word accepted
``wgt_data``        in   64     weight word
``wgt_addr``        in   8      SRAM word address
``wgt_trp``         in   1      TRP, which selects the SRAM
``cpe_valid``       in   1      phase input valid
``cpe_ready``       out  1      phase input accepted
``cpe_data``        in   24     ``{sin[11:0], cos[11:0]}``
``cpe_carrier``     in   2      carrier of the phase input
``cpe_symbol``      in   4      symbol of the phase input
``cpe_trp``         in   1      TRP of the phase input
``llr_tvalid``      out  1      LLR word valid
``llr_tready``      in   1      LLR word taken
``llr_tdata``       out  128    16 LLRs, position ``16k+j`` in [8j+7:8j]
``llr_tuser``       out  3      ``{carrier[1:0], occasion}``
``llr_tlast``       out  1      last word of a codeword
``reg_req``         in   1      register request, four-phase
``reg_ack``         out  1      register acknowledge
``reg_write``       in   1      1 for a write
``reg_addr``        in   10     word address
``reg_wdata``       in   32     write data
``reg_rdata``       out  32     read data, valid while ``reg_ack`` is high
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode, bypasses the reset synchronizers
``scan_in``         in   16     scan chain inputs
``scan_out``        out  16     scan chain outputs
==================  ===  =====  ======================================================

RE fields
~~~~~~~~~

An RE is ``{ant1_q, ant1_i, ant0_q, ant0_i}``, 10 bits each, ``ant0_i`` in the
low bits. A tag is ``{carrier[1:0], symbol[3:0], trp, prg[7:0]}``, ``prg`` in
the low bits. A weight word is ``{scale[15:0], w1_q, w1_i, w0_q, w0_i}``, 12
bits each, ``w0_i`` in the low bits.

Register port
~~~~~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, wait for
``reg_ack``, take ``reg_rdata`` on a read, drop ``reg_req`` and wait for
``reg_ack`` to fall before the next request. The inputs are sampled by
``cfg_clk`` registers, and must stay stable while ``reg_req`` is high.

Registers
---------

Addresses are word addresses on ``reg_addr``. Reads of unlisted addresses
return zero, and writes to them are ignored.

=========  ================  ====  =================================================
Address    Name              Type  Fields
=========  ================  ====  =================================================
0x000      ID                RO    0x444D5001
0x001      BANK_CONTROL      RW    write: [0] sets READY of bank 0, [1] of bank 1;
                                   read: [1:0] READY, [4] bank of the current or
                                   next slot, [5] slot in progress
0x002      STATUS            W1C   [3:0] tag error or lost LLRs in a slot of
                                   carrier 0 to 3, [4] phase input out of order,
                                   [5] LLR count mismatch, [6] write to a READY
                                   bank discarded, [7] soft-bit store overflow
0x003      SLOT_COUNT        RO    slots completed, wraps
0x004      ERROR_SLOT_COUNT  RO    slots ended by a tag error, wraps
0x100+     carrier context   RW    bank ``b``, carrier ``c``, register ``r`` at
                                   ``0x100 + 0x40*b + 0x10*c + r``
0x3FF      PORT_STATUS       RC    [0] abort, cleared by this read; [1] core in
                                   reset. Served by the port itself, in any state
                                   of the core
=========  ================  ====  =================================================

Carrier context
~~~~~~~~~~~~~~~

===  ================  =====================================================
r    Name              Fields
===  ================  =====================================================
0    MODE              [0] active, [1] scheme (0 A, 1 B), [3:2] modulation
                       (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM), [4] PRG size
                       (0: 2 RBs, 1: 4 RBs), [5] PT-RS density (0: every 2
                       RBs, 1: every 4)
1    PRG               [7:0] first PRG index, [15:8] PRG count (1 to 255,
                       at least 2 in scheme B), [18:16] RBs of the first PRG,
                       [22:20] RBs of the last PRG (1 to 4)
2    PTRS              [13:0] PT-RS symbols, [17:16] RB offset of TRP 0,
                       [21:20] RB offset of TRP 1
3    DATA_RES_LOW      data REs per RB of symbols 0 to 7, 4 bits each,
                       symbol 0 in [3:0] (0, or 4 to 12)
4    DATA_RES_HIGH     the same for symbols 8 to 13, in [23:0]
5    LLR_COUNT0        [19:0] LLRs of occasion 0
6    LLR_COUNT1        [19:0] LLRs of occasion 1 (scheme B)
7    WEIGHT_BASE       [7:0] first weight word of TRP 0, [15:8] of TRP 1
===  ================  =====================================================

Requests that meet
------------------

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
both register-file write ports in one cycle    they write different halves, so both take effect
write and read of one entry in one cycle       the read returns the old entry, the next cycle's
                                               read the new one
weight load and rotator read of one SRAM       the rotator's read goes first, the load is written
in one cycle                                   in a later cycle; a read never sees a load that
                                               arrived in the same cycle
soft-bit writer and reader on one SRAM         the reader goes first, the word waits in the
                                               buffer's staging flops and no word is lost
register write to a READY bank                 discarded, STATUS[6] set
register access that starts while the core is  held without ``reg_ack`` until the core is out of
in reset                                       reset and has seen the request line low, then
                                               served normally
core reset during an access                    after the port has passed the request and before
                                               ``reg_ack`` rises, the access either ends with
                                               ``reg_ack``, the abort flag and read data zero, or
                                               with the core's read data and the flag clear; an
                                               aborted write has no effect, because the core
                                               either never saw it or cleared it in reset. A core
                                               reset after ``reg_ack`` has risen changes nothing
register-port reset during an access           the port returns to idle at once; the core
                                               finishes its side and ignores the request line
                                               until the port's reset has ended
phase input later than its first PRG           the rotator waits, and beats stop being accepted
                                               when the register file runs empty
phase input for another carrier or symbol      used anyway, STATUS[4] set
RE tag, tkeep or tlast against the order       slot ends as in the specification's Tag errors
                                               section, STATUS[carrier] set
LLR count different from the slot's LLRs       codeword ends at the slot's last RE, STATUS[5] set
=============================================  ====================================================

Resets
------

While ``rst_n`` is low, or its synchronizer still holds the core in reset,
``re_tready``, ``wgt_ready`` and ``cpe_ready`` are low, ``llr_tvalid`` is low
and the core answers no register request. After the core reset, the banks are
cleared and not READY, STATUS and the counters are zero, and the weight SRAMs
keep their contents, except that the last two words that the weight port
accepted before the reset can be lost, so load them again. While
``cfg_rst_n`` is low, ``reg_ack`` is low and the
port takes no request. The first access after either reset ends is served
normally once ``reg_ack`` is low and, for a core reset, PORT_STATUS[1] reads 0.

The handshake outputs ``re_tready``, ``wgt_ready``, ``cpe_ready`` and
``llr_tvalid`` fall as soon as ``rst_n`` falls, and ``reg_ack`` as soon as
``cfg_rst_n`` falls, so no transfer happens at the first edge of a reset.
``re_tready`` can be high before any bank is READY: the beat then waits in the
input's skid register until its slot starts.

Further outcomes at the register port:

* A core reset that asserts after the port has passed a request and before
  ``reg_ack`` rises either aborts the access or lets it end with the core's
  read data, and the abort flag tells which. The port passes a request at
  the second ``cfg_clk`` edge after ``reg_req`` rises. A core reset after
  ``reg_ack`` has risen changes nothing. This also holds in test mode, where the reset pins act directly and a core reset can
  last a single ``clk`` edge: the core then serves no request until it has
  seen the request line low after that edge.
* A write cut by a register-port reset takes effect if and only if the core
  had seen the request before the reset, so either outcome can be observed.
* A register-port reset clears the abort flag.
* A request that is high when the port leaves reset starts an access, two
  ``cfg_clk`` cycles after the release.
* A write to PORT_STATUS is acknowledged and has no effect.
* Reserved bits of every register read as zero, and writes to them are
  ignored.
* SLOT_COUNT counts every slot, including those ended by a tag error.
* Setting READY of a bank that is already READY has no effect. A READY bank
  with no active carrier ends its slot at once, and the slot is counted.
* STATUS[7] flags an overflow of the soft-bit staging store or of its
  completion queue. The block goes on through it: the slot ends as usual,
  every codeword still ends with ``llr_tlast``, and the word count of every
  window stays right. What is lost is described below.

Soft-bit overflow
~~~~~~~~~~~~~~~~~

A beat brings new LLRs to up to three words of the staging store. When a word
finds no free entry, the LLRs that it brings in that beat are lost and
STATUS[7] is set together with STATUS[c] for the word's carrier ``c``. The
register does not say which occasion or word was hit. ERROR_SLOT_COUNT does
not count such a slot, and no other output changes. After any number of such
losses the block keeps accepting beats and needs no core reset. Every window
of the slot is sent in its turn with its full word count, every codeword ends
with ``llr_tlast``, and every later slot is exact.

A word is written into the ring only once all its positions are accounted
for, so a word whose lost LLRs cannot be accounted for is not written, and
you read its ring word as it stands. That word holds what was last written at
the same ring address, by an earlier window of this slot or of an earlier
slot, or is undefined if nothing was written there since power-up. Such a
word is called stale below.

=======================================  =============================================
Overflow                                 What you see
=======================================  =============================================
no store entry, and the lost LLRs        the word with those LLRs as zero and its
complete their word                      other LLRs intact
no store entry, the word waits for       the same, once its other LLRs have arrived:
other LLRs, and a lost entry is          the lost entry keeps the lost positions
offered to it
no store entry and no lost entry         the stale ring word, except as below
offered to it
completion queue full                    the stale ring word
=======================================  =============================================

The store has three lost entries. In each cycle the free ones are offered in
turn to the words that the cycle writes into the store, in the order of their
channels (A, B, C, as the specification's soft-bit buffer section defines
them), whether or not those words find a store entry. A word that finds no
entry can therefore miss a free lost entry that was offered to an earlier
word of the same cycle, and the third row applies to it.

Every other word of the slot is exact. A word that the third row hits stays
stale even when some of its LLRs arrive after the loss: they are dropped when
the window that owns the word ends. The one exception is the word that holds
the last LLR of the window's last RE in arrival order. It is sent with the
LLRs that arrived and zero at the lost positions when all of these hold:

* that RE is the last RE of its beat (RE 1, or the RE of a one-RE beat),
* its LLRs end before position 15 of the word, and
* the word is not the carry word that the window shares with the next one.

The final RE of a codeword fills the rest of its word with zeros, so that word
never meets the exception. A word of a later slot whose key equals that of a
dropped word starts a piece of its own and is exact.

A window that lacks words is sent once nothing is left to write anywhere in
the soft-bit buffer, which can hold its reader until the input has stopped for
a few cycles, at most until the ring or the window table fills. Release 1.0
differed in the third row: it sent the word at once with the LLRs that had
arrived, and the later LLRs could then be counted as a second word of their
window, send a window early or stop the block until a core reset.

