Hoorn-DMP integration notes
===========================

Hoorn-DMP is delivered as one flat hard macro, ``hoorn_dmp``, with its GDS,
LEF, Liberty views, netlist, parasitics, SDC and the south-edge pin order. The
modem carries two instances, one per downlink cluster. This note gives what
you need to place, connect and time the macro at the chip level. The ports
and registers are specified in the Hoorn-DMP interface specification.

Views
-----

=======================  ===================================================
View                     Made by
=======================  ===================================================
GDS, LEF, final netlist  ``make finish views``, from the routed database
Liberty (slow, fast)     ``make views``, one session per corner, written
                         from an SDC without driving cells
SPEF                     the sign-off run's extraction
SDC                      ``constraints/func.sdc``, ``constraints/shift.sdc``
pin order                ``constraints/pin_order.txt``
=======================  ===================================================

The SRAMs are the kit's fakeram_256x64 and fakeram_256x128 abstracts, with a
typical timing view only. Every figure that rests on them (SRAM access and
setup, the SRAMs' power and the IR drop that follows from it) is an estimate,
taken with a 10% derate on their timing and 4 mW per SRAM.

Clocks and resets
-----------------

==============  ==========  ==================================================
Clock           Period      Notes
==============  ==========  ==================================================
``clk``         888.8 ps    every register but the register port's own
``cfg_clk``     4 ns        register port only, asynchronous to ``clk``
both, scan      5 ns        shift mode, driven by the tester
==============  ==========  ==================================================

Both resets are active low, assert asynchronously and are released inside the
macro through two-flop synchronizers, so you can drive them from any domain.
They need no relation to each other: each domain's reset alone is specified
in the interface specification. In test mode (``test_mode`` high) the
synchronizers are bypassed and the reset pins act directly.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's registers, so they
hold whatever insertion delay the macro's own tree has. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

=================  ==========================================================
Ports              Budget inside the macro (input and output)
=================  ==========================================================
``re_*``           356 ps of ``clk``
``wgt_*``          400 ps of ``clk``
``cpe_*``          400 ps of ``clk``
``llr_*``          444 ps of ``clk``
``reg_*``          2 ns of ``cfg_clk``
=================  ==========================================================

``llr_tready`` drives the hold enable of the LLR output register directly, so
it is the one input that reaches more than a single register. Every other
input is registered first, and every handshake output comes from a register
gated by the asserted reset of its domain.

Pins and layers
---------------

Every bus and ``rst_n`` is on the south (long) edge on M5 and M7, west to east
``wgt_*``, ``cpe_*``, ``rst_n``, ``re_*``, ``llr_*``, bit by bit as
``constraints/pin_order.txt`` gives it. The west edge carries ``cfg_rst_n``,
``reg_*`` and ``scan_in[7:0]``, the east edge ``scan_in[15:8]`` and
``scan_out[15:0]``, and the north edge ``clk``, ``cfg_clk``, ``scan_en`` and
``test_mode``. Signals use M1 to M7. M8 and M9 carry the power mesh, and the
supply pins (VDD, VSS) are M9 straps across the macro.

Power
-----

The static IR drop limit of the specification is 2% of the supply per rail,
at the workload's power with 4 mW per SRAM. That share belongs to the macro;
the chip's own grid drop adds to it.

Scan
----

The macro has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced
within 5%, shifted at 5 ns with ``scan_en`` high and ``test_mode`` high. Scan
flops drive the next flop from their inverting output, so each chain inverts
at every stage. The clock gates take ``scan_en`` as their test enable. The
chain that starts with the ``cfg_clk`` flops passes a lockup latch before its
``clk`` flops, so both clocks may shift in phase.

Programming
-----------

You write a configuration bank through the register port and then set its
READY bit in BANK_CONTROL. Slots alternate between the two banks, starting
with bank 0, so you prepare the next slot's bank, and load its weights into a
weight region that the running slot does not read, while the other bank runs.
Phase inputs must be sent for every symbol, carrier and TRP with data, in
arrival order, even in a slot that ends by a tag error.
