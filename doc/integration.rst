Hoorn-DMP integration notes
===========================

Hoorn-DMP is delivered as one flat hard macro, ``hoorn_dmp``, with its GDS,
LEF, Liberty views, netlist, parasitics, SDC and the south-edge pin order. The
modem carries two instances, one per downlink cluster. This note gives what
you need to place, connect and time the macro at the chip level. The ports
and registers are specified in the Hoorn-DMP interface specification.

Views
-----

You build the hand-off views with ``make views``. It takes the final
database, netlist and GDS from ``build/flow/`` (set ``VIEWS_INPUT`` to take
them from another folder), writes every view to ``build/views/`` and lists
them with their sizes and checksums in ``build/views/MANIFEST``.

===========================  ==================================================
File                         Contents
===========================  ==================================================
``hoorn_dmp.gds``            layout, with the kit's cell layouts merged in and
                             the SRAMs as empty cells
``hoorn_dmp.lef``            abstract with the signal pins, VDD and VSS as M9
                             straps, and every layer that the block uses
                             blocked across its outline
``hoorn_dmp.v``              final netlist, without fill cells
``hoorn_dmp_ff.lib``,        timing model of the block as one cell, one file
``hoorn_dmp_tt.lib``,        for each corner
``hoorn_dmp_ss.lib``
``hoorn_dmp_ff.spef``,       parasitics of the routed nets, one file for each
``hoorn_dmp_tt.spef``,       corner
``hoorn_dmp_ss.spef``
``hoorn_dmp_func.sdc``,      constraints of the functional and the scan shift
``hoorn_dmp_shift.sdc``      mode, as the block is signed off with them
``hoorn_dmp_pin_order.txt``  south-edge pin order
===========================  ==================================================

======  ==============  ======================================================
Corner  Conditions      Cell libraries
======  ==============  ======================================================
ss      0.63 V, 100 C   SS, the slow corner of synthesis and of the flow
tt      0.70 V, 25 C    TT
ff      0.77 V, 0 C     FF, the fast corner of the flow
======  ==============  ======================================================

Each Liberty file is written by the router in a session of its own, with only
that corner's libraries loaded. With the slow corner loaded beside it, the
fast view was seen to take the slow corner's minimum periods. The SRAMs'
typical view serves all three corners. The SPEF files are extracted with the
kit's extraction rules, which hold a single model, so the three files carry
the same resistance and capacitance.

The timing models cover the functional mode. They are written from the
functional constraints, with the port budgets counted from the built clock
tree as at sign-off, but without the ``set_driving_cell`` line. Every input
table is indexed by the transition at the macro's pin, so the driver is left
to the top, which times its own cell into that pin. To time the macro in scan
shift, use the netlist and SPEF with ``hoorn_dmp_shift.sdc``.

Every arc counts from the macro's ``clk`` or ``cfg_clk`` pin and includes the
block's own clock tree. The insertion delay is also given on each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that the top's tree
builder can clock the macro early by that amount. The input hold times below
count from the clock at the macro's pin, so they include that insertion
delay. The figures are those of the views of run 07 (the layout of commit
ef36387 on the RTL of 16bd6d7), at zero input transition.

==========================================  =========  =========  =========
Figure (ps)                                 ff         tt         ss
==========================================  =========  =========  =========
``clk`` insertion delay, earliest, latest   103, 177   126, 219   164, 296
``cfg_clk`` insertion delay                 61, 69     72, 81     91, 102
``clk`` minimum period                      500        624        865
``cfg_clk`` minimum period                  511        690        1,010
latest clock to output                      326        410        568
largest input hold time                     115        136        172
==========================================  =========  =========  =========

The setup, hold, pulse-width and period figures include the block's derates
(5% on cells and nets, 10% on the SRAMs). The clock-to-output arcs and the
insertion delays are written without them, so your own derate applies there.
The router leaves exceptions with ``-to`` or ``-through`` out of a model. In
the functional constraints these are the two clock crossings, which lie
inside the block, so no port path changes. The Liberty area is the area of
the cells. Take the outline from the LEF.

``make views-check`` checks that the pins of the LEF and of every Liberty
file equal the netlist's ports in name and direction, that VDD and VSS are on
M8 or M9, and that ``clk`` and ``cfg_clk`` are the clock pins. Every
clock-to-output arc, minimum period and insertion delay must be at least 1%
shorter at ff than at tt, and at tt than at ss. Each SPEF must name the design
and hold a ``*D_NET`` for every port and for every hundredth inner net with
two pins or more. ``make views-check-bad`` gives the check an ff view copied
from the ss one and passes only when the check refuses it.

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
the chip's own grid drop adds to it. The macro's own drop is 1.35% on VDD and
1.25% on VSS at sign-off (run 07), an estimate, because it rests on the SRAMs'
abstract power.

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
