Hoorn-DMP floorplan and constraints
===================================

.. image:: images/placed.png
   :width: 100%

The block is a flat rectangle with its long side to the south, where all four stream interfaces meet the
neighbouring stream switch. Data enter at the south, pass the register file and the lanes in the south centre,
and leave through the crossbar and the soft-bit buffer to the east. The weight SRAMs stand on the west edge
beside the rotator, and the soft-bit SRAMs fill the north-east above the window reader and the LLR output
register. The picture shows the placed design with the cells of each unit in its own colour: soft-bit buffer
green, sequencer yellow, lane 0 cyan, lane 1 magenta, rotator red, register file dark green, crossbar dark
magenta and configuration blue.

Outline
-------

The core is sized so that the synthesised cells and the 7,022.4 um2 of SRAMs fill 48% of it, and the die keeps an
aspect ratio of 1.6 with a margin of 2.16 um around the core. Until the RTL is frozen, the floorplan stage
measures the netlist and prints these figures. At the freeze you copy the core size into ``FLOOR_CORE_SIZE`` in
``flow/settings.mk``, and the outline stays fixed from then on.

=====================================  ========================
Figure                                 Present RTL
=====================================  ========================
synthesised cell area                  13,636 um2
SRAM area                              7,022 um2
core                                   263.898 x 163.080 um
die                                    268.218 x 167.400 um
starting utilisation                   48.0%
aspect ratio                           1.602
=====================================  ========================

SRAMs
-----

The SRAMs are found by master and instance name, never by coordinates. Each has all its pins on its left edge on
M4, so its orientation decides which way its pins face.

======================================  ===========  =========================================================
Instances                               Orientation  Place
======================================  ===========  =========================================================
``u_weight_store.u_sram_trp0.u_macro``  MY           stacked on the west edge of the core, centred, trp0 below,
``u_weight_store.u_sram_trp1.u_macro``               so that the pins face the rotator
``u_softbit.u_sram0.u_macro``           MY           first pair, flush with the north edge, pins into one
``u_softbit.u_sram1.u_macro``           R0           channel
``u_softbit.u_sram2.u_macro``           MY           second pair, flush with the north-east corner, pins into
``u_softbit.u_sram3.u_macro``           R0           one channel
======================================  ===========  =========================================================

The channel of each pair is 21.6 um wide and holds that pair's write registers, queues and read registers. The
two pairs stand back to back, where no pins are, 0.54 um apart, and the weight SRAMs stand 0.576 um apart. Abutted,
the M4 supply stripes of two SRAMs end closer than the M4 spacing rule allows. Rows are cut 1.62 um around every
SRAM, which keeps cells out of that margin and lets the router reach the pins.

Pins
----

===========  ===========  ===================================================================================
Edge         Layers       Pins
===========  ===========  ===================================================================================
south        M5, M7       ``wgt_*``, ``cpe_*``, ``rst_n``, ``re_*``, ``llr_*``, west to east
west         M4, M6       ``cfg_rst_n``, ``reg_*``, ``scan_in[7:0]``, below and above the weight SRAMs
east         M4, M6       ``scan_in[15:8]``, ``scan_out[15:0]``, below the soft-bit SRAMs
north        M5, M7       ``cfg_clk``, ``test_mode``, ``scan_en``, ``clk``, midway along the free stretch
===========  ===========  ===================================================================================

The south order, bit by bit, is ``constraints/pin_order.txt``, which is the order handed to the stream switch.
Pins alternate between the two layers of their edge. The north edge carries vertical layers, since a pin on a
horizontal edge must leave on a vertical track.

Power grid
----------

M1 and M2 carry the rails of every row. Straps on M5 and M6 stand every 10.8 um. M7, M8 and M9 carry a mesh of
VDD and VSS pairs every 10.8 um, with 0.544 um straps on M7 and 1.6 um straps on M8 and M9, and the M9 straps are
the block's supply pins. Each mesh layer is centred in the core, so that both edges of the die lie within 3 um of
a pair. M6 and M8 run the same way, so the M7 straps are the only path between them. The cuts from M6 to M7 and
from M8 to M9 are spaced to the kit's via spacing.

Each SRAM draws its whole current, 7.2 mW in sign-off's power figure (the 4 mW of the specification on top of its
Liberty power), through thin M4 supply stripes. A macro grid covers every SRAM with M5 and M6 straps every
2.16 um, cut down to its M4 stripes and up to the M7 mesh. With the first grid, whose M7 to M9 pitch was 21.6 um
and which had no macro grid, the drop reached 3.6% at the soft-bit SRAM on the east edge.

Signals are routed on M2 to M7.

Scan
----

Every plain flop is swapped for its scan twin after the floorplan, with ``scan_en`` on its test enable. The four
flops of the two reset synchronizers stay plain, because no scan flop of the kit has an asynchronous set, and
``test_mode`` bypasses them. After the first global placement the flops are stitched into 16 chains of equal
length, each in its own band of the die. A chain with a west scan input runs east through its band, one with an
east input runs west and comes back. The 87 ``cfg_clk`` flops lead one west chain, followed by a lockup latch
(``DLLx1``) on ``cfg_clk`` before its ``clk`` flops. A synchronizer's first stage is never followed by the lockup
latch or the scan output. ``build/flow/scan_chains.txt`` lists every chain in shift order. Each scan flop drives
the next from its inverting output.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes. Both give every input the drive of a
``BUFx2_ASAP7_75t_R`` and every output 5 fF, derate cells and nets by 5% early and late and the typical-only SRAM
views by 10%, and count port delays from the mean clock arrival at the registers.

=====================  ==========================================  =============================================
Item                   ``func``                                    ``shift``
=====================  ==========================================  =============================================
``clk``, ``cfg_clk``   888.8 ps and 4 ns, asynchronous             5 ns each, in phase, timed together
``scan_en``,           held at 0                                   held at 1
``test_mode``
stream ports           RE 356 ps, weight and phase 400 ps,         2 ns on ``clk``
                       LLR 444 ps, on ``clk``
register port          2 ns on ``cfg_clk``                         2 ns on ``cfg_clk``
scan ports             444 ps on ``clk``                           2 ns on ``clk``
resets                 assertion bounded to one period of its own  2 ns, on the clock of their domain
                       clock, no hold
=====================  ==========================================  =============================================

The functional mode has three exceptions, each with its reason above it in the file. Both clock crossings are
bounded to one core period with ``set_max_delay -ignore_clock_latency`` and their hold checks are dropped, since
request and acknowledge pass two-flop synchronizers and address, write data and read data are held while they
are qualified. The asynchronous assertion of each reset is bounded the same way, to one period of its own
clock. It also drops the port handshakes at once, so ``cfg_rst_n`` reaches ``reg_ack`` within that output's
2 ns budget. The shift mode has no
exception, so the lockup latch and the crossings are timed at the shift rate.

Running the flow
----------------

=============================  ===================================================================================
Command                        Result
=============================  ===================================================================================
``make synth``                 netlist ``build/flow/1_synth.v``, units in ``build/flow/synth/units.txt``, SLVT share
``make floorplan``             outline, SRAMs, pins, taps, grid and scan flops, one database a stage
``make place``                 global placement, scan stitching and a legal placement with its netlist
``make reports``               placed timing by unit in ``build/flow/reports/timing_placed.txt``
``make checks``                unmatched constraints, unconstrained endpoints, SRAMs and supply pins, both modes
``make check-floorplan``       the outline, SRAMs, keep-outs, pins, grid layers and scan chains against the targets
``make equiv``                 proof of the placed netlist against the RTL
``make ci-flow``               all of the above with the early sign-off, as CI runs it
=============================  ===================================================================================

Each stage writes a database and a DEF to ``build/flow/`` and is redone only when the content of its inputs
changes: its script, the database before it and its own settings. The tools behind each step are named in
``tools/README.rst``.

Clock tree and routing
----------------------

The clock tree is built after legalisation, with both ``clk`` and ``cfg_clk`` as roots. The tree builder
balances every register of a clock, the gated ones included, to within ``CTS_MAX_SKEW``, so that the registers
on port paths stay near the mean arrival from which the port budgets count. Clock wires are priced on M5 while
the tree is built. The tree is made of LVT buffers (``BUFx4`` to ``BUFx12f``, with ``BUFx16f`` at the root).

The SRAMs are taken off ``clk`` while the tree is built, because the tree builder would put them on a tree of
their own, far from the flops that write them. Each SRAM then gets a buffer of its own beside its clock pin,
fed from the ungated part of the ``clk`` tree at the net whose arrival leaves the SRAM ``CTS_SRAM_EARLY``
ahead of the mean register arrival at the slow corner. Clocked early against the flops that feed it, each SRAM
meets its 55 ps hold with few hold buffers, and its read data leave early.

Before the tree is built, every port that switches gets a buffer of its own, and ``scan_en`` gets a buffer
tree, since it is held by case analysis in both modes and would otherwise keep its whole fanout. Once the tree
stands, the constraints are read again with ``clock_tree_built`` set, so that every port budget counts from the
mean arrival of the built tree. Both modes are loaded, each at the slow and the fast corner, and setup and hold
are repaired in all four. The shift mode needs this because it times the two clocks together: ``cfg_clk``
reaches its registers about 170 ps before ``clk`` does, so the paths from the register port into the core miss
hold there unless they are padded.

Global routing uses M2 to M7 for signals and clocks, M8 and M9 being left to the supply mesh. It stops with an
error on overflow, and ``build/flow/reports/congestion.rpt`` then shows where. The design is repaired again
on the global routes, then routed in detail, and the fill stage fills every free site with decap and filler
cells of the row's threshold flavour. The GDS is merged from the final DEF by KLayout with the kit's cell
layouts. The SRAMs have no layout in the kit and stay empty cells, which sign-off takes as black boxes.

=============================  ====================================================================
Command                        Result
=============================  ====================================================================
``make cts``                   clock tree and repair, ``build/flow/4_1_cts.odb``, SLVT share
``make route``                 global and detailed routes, ``build/flow/5_2_route.odb``, SLVT share
``make finish``                fill, final DEF and netlist, and ``build/flow/hoorn_dmp.gds``
``make signoff``               all of the above, the full sign-off in ``build/signoff/hoorn_dmp``, then
                               ``make own-checks``
``make own-checks``            scan shift and four-state simulations, SLVT share of the final
                               netlist, outline and scan check of the final DEF, white-box and
                               view checks, register-file ports
``make regfile-ports``         each register-file port's worst setup and hold slack on the final
                               layout with sign-off's parasitics, the register file's cells and
                               area, and where it is placed, in
                               ``build/flow/reports/regfile_ports.txt``
``make regfile-route``         the ports' slack on the global routes and the share of tracks used
                               over the crossbar, in ``build/flow/reports/regfile_route.txt``
``make views``                 hand-off views in ``build/views``, from the final database
``make routed-picture``        ``doc/images/routed.png`` from the routed DEF
=============================  ====================================================================

The stage logs print the slack at each corner after every repair (lines that begin with ``CTS:`` and
``Route:``), and the detailed router writes what its checker still finds to
``build/flow/reports/route_drc.rpt``.
