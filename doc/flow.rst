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
``flow/settings.mk``, and the outline stays fixed from then on. The table gives the frozen outline with the
netlist of run 10.

=====================================  ==========================
Figure                                 Run 10
=====================================  ==========================
synthesised cells                      62,347 and six SRAMs
synthesised cell area                  9,867 um2
SRAM area                              7,022.4 um2
core                                   238.248 x 147.150 um
die                                    242.568 x 151.470 um
aspect ratio of the die                1.601
starting utilisation                   48.17%
placed cells after routing             74,022 (12,197 um2)
utilisation after routing, sign-off    55.2%
=====================================  ==========================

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

Each SRAM draws its whole current, about 7.2 mW in sign-off's power figure of run 10 (the 4 mW of the
specification on top of its Liberty power), through thin M4 supply stripes. A macro grid covers every SRAM with M5
and M6 straps every 2.16 um, cut down to its M4 stripes and up to the M7 mesh. With the first grid, whose M7 to M9
pitch was 21.6 um and which had no macro grid, the drop reached 3.6% at the soft-bit SRAM on the east edge (run
06). The present grid gives 1.46% on VDD and 1.28% on VSS at sign-off (run 10).

Signals are routed on M2 to M7.

Scan
----

Every plain flop is swapped for its scan twin after the floorplan, with ``scan_en`` on its test enable. The four
flops of the two reset synchronizers stay plain, because no scan flop of the kit has an asynchronous set, and
``test_mode`` bypasses them. After the first global placement the flops are stitched into 16 chains of equal
length (1,001 to 1,002 flops in run 10), each in its own band of the die. A chain with a west scan input runs east
through its band, one with an east input runs west and comes back. The 87 ``cfg_clk`` flops lead one west chain,
followed by a lockup latch (``DLLx1``) on ``cfg_clk`` before its ``clk`` flops. A synchronizer's first stage is
never followed by the lockup latch or the scan output. ``build/flow/scan_chains.txt`` lists every chain in shift
order. Each scan flop drives the next from its inverting output.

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
``make r13-ci-flow``           the same on release 1.3's patched RTL in ``build/r13/flow``, with the early sign-off
                               of ``signoff/hoorn_dmp_13.toml`` and the starting utilisation of release 1.0's
                               floorplan, which sized the frozen outline; CI runs both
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

Before the tree is built, every port that switches gets a buffer of its own, and ``scan_en`` gets a buffer tree,
since it is held by case analysis in both modes and would otherwise keep its whole fanout. Once the tree stands,
the constraints are read again with ``clock_tree_built`` set, so that every port budget counts from the mean
arrival of the built tree. Both modes are loaded, each at the slow and the fast corner, and setup and hold are
repaired in all four. The shift mode needs this because it times the two clocks together: ``cfg_clk`` reaches its
registers 172 ps before ``clk`` does at the slow corner and 97 ps at the fast one (mean arrivals at
sign-off, run 10), so the paths from the register port into the core miss hold there unless they are padded.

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
``make eco``                   post-route repair, ``build/flow/5_3_eco.odb``, and its verdict
``make finish``                fill, final DEF and netlist, and ``build/flow/hoorn_dmp.gds``
``make signoff``               all of the above and the hand-off views, the full sign-off in
                               ``build/signoff/hoorn_dmp``, then ``make own-checks``
``make own-checks``            scan shift and four-state simulations, SLVT share of the final
                               netlist, outline and scan check of the final DEF, white-box and
                               view checks, port slacks of the hand-off SDC, register-file ports
``make regfile-ports``         each register-file port's worst setup and hold slack on the final
                               layout with sign-off's parasitics, the register file's cells and
                               area, and where it is placed, in
                               ``build/flow/reports/regfile_ports.txt``
``make regfile-route``         the ports' slack on the global routes and the share of tracks used
                               over the crossbar, in ``build/flow/reports/regfile_route.txt``
``make views``                 hand-off views in ``build/views``, from the final database
``make handoff``               the committed views and their manifest, copied to ``handoff/``
``make handoff-sdc-check``     port slacks of the stand-alone hand-off SDC in a plain timer against
                               the project's constraints, both modes at ss and ff
``make port-margins``          setup and hold left at each interface's pins, both modes, every corner
``make mode-power``            power of the idle functional mode and of scan shift, estimated
``make integration-figures``   clock latency, output hold, IR drop, power and south pins of a
                               sign-off run
``make routed-picture``        ``doc/images/routed.png`` from the routed DEF
``make worst-paths``           five worst setup paths of ``func`` at the slow corner and hold
                               paths of both modes at the fast corner, on the final DEF with
                               sign-off's parasitics, in ``build/flow/reports/paths``
``make unit-cells``            synthesised cells by unit against their bookings, and placed
                               cells by origin
=============================  ====================================================================

The stage logs print the slack at each corner after every repair (lines that begin with ``CTS:`` and
``Route:``), and the detailed router writes what its checker still finds to
``build/flow/reports/route_drc.rpt``.

Post-route repair
-----------------

The stage ``5_3_eco`` stands between detailed routing and fill, and the fill stage reads its database. It
extracts the routed wires with the platform's extraction rules (``rcx_patterns.rules``), reads them back as
SPEF into both modes at the slow and the fast corner, and checks setup and hold slack, slew, capacitance and
fanout there. It extracts rather than estimating from the routes, because on the run-07 layout the
extraction came closer to sign-off in both directions. At the fast corner of the shift mode it read 1.4 ps more
hold than sign-off, where the global route estimate read 2.8 ps more, and at the slow corner it read 7.0 ps less
setup than sign-off, where the estimate read 12.4 ps less.

A path fails when its slack is under the stage's margin. When nothing fails, the stage copies the routed
database and its DEF unchanged and says so in its log, so the flow's result is the same as without the stage.
When something fails, it repairs in rounds. Each round opens an incremental global route, repairs slew,
capacitance and fanout, then setup, then hold, with every placed cell held where it stands. The new and resized
cells are then legalised while all other cells are locked. The wires of every net whose pins changed or moved
are removed, and those nets are routed again on the grid and then on the tracks. The round ends with a new
extraction and the same checks. The stage stops with an error when the router leaves a marker, because the
extraction refuses shorts. The router's own repair options are kept in ``tools/eco.mk``.

======================  =======  ==============================================================
Setting                 Value    Meaning
======================  =======  ==============================================================
``ECO_SETUP_MARGIN``    0 ps     setup slack under which a path fails and which repair aims for
``ECO_HOLD_MARGIN``     0 ps     the same for hold
``ECO_ROUNDS``          3        most rounds of repair and routing
======================  =======  ==============================================================

Every line of the stage's verdict begins with ``ECO`` in ``build/flow/5_3_eco.log``. It gives the worst
slack of each mode and corner before repair and after each round, the cells that each round added, resized
or rewired, the nets it routed again and the router's markers. ``build/flow/reports/eco_drc_N.rpt`` holds the
router's report of round N. The run that showed the stage at work, with a hold margin of 20 ps, is recorded
in ``runs/09_eco_stage.rst``.

Functional change on the released layout
----------------------------------------

The released layout is the one that ``make`` builds from the frozen RTL, constraints and flow scripts. You
keep all three as they are, so that the release can always be rebuilt, and you make a functional change as
an ECO on top of it. The RTL change, and any test change, is a patch in ``eco/`` that make applies to a copy
in ``build/eco/src``. The ECO has its own stages and its own sign-off configuration,
``signoff/hoorn_dmp_eco.toml``, and ``make signoff`` signs it after the release.

===============================  ===================================================================
Command                          Result
===============================  ===================================================================
``make eco-synth``               the patched copy, synthesised with the release's script and settings
``make eco-diff``                the netlist edits in ``build/eco/changes.txt``, figures in ``patch.json``
``make eco-apply``               ``7_1_patch``: the edits on ``6_1_finish.odb``, placed, stitched, routed
``make eco-repair``              ``7_2_repair`` and the release's post-route repair as ``7_3_eco``
``make eco-finish``              ``7_4_finish`` with fill, and the GDS
``make eco-frozen``              the changed cells for the frozen table, from both final DEFs
``make eco-equiv``               the final netlist proved equal to the patched RTL
``make eco-views``               the hand-off views of the ECO's layout in ``build/eco/views``
``make eco-handoff``             their committed copies in ``handoff/1.1``
``make eco-signoff``             the views, the ECO's sign-off, then its own checks (scan, four-state,
                                 equivalence, SLVT, floorplan, register-file ports, white-box and
                                 overflow runs, views, stand-alone SDC)
===============================  ===================================================================

The netlist ECO (``scripts/netlist_eco.py``) compares the patched synthesis with the released netlist
endpoint by endpoint, since registers keep their names. Endpoints are compared on eight draws of random
patterns, because one draw can miss a change that only a matching key shows (with the fix of finding V1 one
draw saw 69 changed endpoints of 1,211). Nets are paired by their values, and every pairing is proved with an
SMT solver. An endpoint that agrees on every draw is proved too when its cone reads another set of sources
than its released counterpart, or reads a new register or one whose next state changed, when it toggles
rarely, or when its unit has a changed endpoint. Five overflow status registers of release 1.1 differ only
under rare conditions and were found only by their sources (run 15). Only the cones of the changed endpoints are
copied, down to nets that the released netlist already has and that lie at most one logic level deeper, and
gates that drive nothing afterwards are removed. New flops become scan flops. The edited netlist must then
agree with the patched synthesis at every endpoint on four fresh draws, and every changed endpoint is proved.

``7_1_patch`` removes the fill, applies the edits, and places the new cells by incremental global placement
with every released cell locked, then legalises them. Placing them at the mean place of their connections
instead piles them up, and the patch of release 1.1 then missed setup by 129 ps after repair. The stage stops
if a released cell moves. Each new flop is then clocked from one of its ``ECO_LEAF_CHOICES`` (12) nearest
clock leaves behind the same clock gate or none, with fewer than ``ECO_LEAF_SINKS`` (30) sinks and fewer than
``ECO_LEAF_NEW`` (2) new flops, the one that leaves most slack on both sides of the flop once the leaf's
arrival is counted. The leaf nearest to the netlist ECO's estimated place took 38 of the 93 new flops onto a
leaf of 32, and the window-end sweep flops, on the nearest leaves, launched 69 ps after the store registers
that they feed. A leaf behind another clock gate changes what the flop holds. Each new flop goes into the chain of its nearest ``clk`` flop,
ahead of it, unless
that chain would then be more than ``SCAN_BALANCE_PCT`` longer than the shortest. Only the nets whose pins
changed lose their wires and are routed again.

``7_2_repair`` repairs at the slow, typical and fast corners of both modes, in up to
``FUNCTIONAL_ECO_ROUNDS`` rounds, as the post-route repair stage does. A resized cell keeps its place unless it
overlaps a neighbour. Hold is repaired to ``FUNCTIONAL_ECO_HOLD_MARGIN`` (8 ps), because scan paths into new
flops are short. The fill stage puts every released fill cell whose sites are still free back under its own
name, and fills the rest. Before that it takes the new flops off any scan-enable net that they have crowded
beyond ``ECO_SE_LOADS`` (32) pins and puts them behind a buffer of their own, with every other cell locked and
only the touched nets routed again: the netlist ECO gives each new flop the scan-enable net of its nearest
released flop by estimated place, and one net of 43 pins took 22 new flops, whose slew broke the limit at the
slow corner. Choosing the nets after placement instead, in ``7_1_patch``, changed the repair's course so much
that the patch then repaired to -42.7 ps.

The ECO's ``[frozen]`` table compares the final layout with ``build/flow/6_1_finish.def``. It keeps the ports,
pins, pin order, outline, the place of every cell and the clock tree, and the supply straps on M8 and M9. The
cells that the ECO removes, resizes and moves, and the flops that it adds to the clock tree, are listed in
``signoff/hoorn_dmp_eco.frozen.toml``, which ``make eco-frozen`` writes; review and commit it after each
change of the patch. The goals on cells added, cells removed and nets rerouted are set from the patch's size,
so that a rebuilt block fails them. The ECO's runs are recorded in ``runs/12_functional_eco.rst``,
``runs/13_eco_rebuild.rst`` and ``runs/14_eco_v1_fix.rst``.

Clock ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a clock ECO on release 1.1's routed database (``flow/clock_eco.mk``, folder ``build/eco12``), so
that releases 1.0 and 1.1 keep their stages and their checksums (``signoff/released_layouts.sha256``).

===============================  ===================================================================
Command                          Result
===============================  ===================================================================
``make eco12-clock``             ``8_1_clock``: the moves of register clock pins, routed; the list of moves
``make eco12-repair``            ``8_2_repair`` and the post-route repair as ``8_3_eco``
``make eco12-finish``            ``8_4_finish`` with release 1.1's fill put back, and the GDS
``make eco12-frozen``            the changed cells for the frozen table, against release 1.1's layout
``make eco12-views``             the hand-off views in ``build/eco12/views``
``make eco12-handoff``           their committed copies in ``handoff/1.2``
``make eco12-picture``           ``doc/images/clock_eco.png``, the moved registers and their clock nets
``make eco12-signoff``           the views, the sign-off of ``signoff/hoorn_dmp_eco12.toml``, then its own
                                 checks
``make timer-correlation``       the flow's and sign-off's slack of the 20 worst setup and hold endpoints
===============================  ===================================================================

The released tree balanced every register of a clock to within ``CTS_MAX_SKEW``, and in it no register shares
a clock net with a clock gate or buffer. Stage ``8_1_clock`` keeps to both rules. It moves the clock pin of every
register that shares a net with a clock gate, buffer or macro onto a register leaf of the same clock gate or
port, and it keeps the released tree's slew: at the typical corner, on the flow's extracted wires, no leaf that
holds a flop of the functional ECO may have a larger clock-pin slew than the largest of the nets that hold none.
On release 1.0's layout the flow's timer reads that largest slew as 30.1 ps on the same register where sign-off
reads 29.8 ps. The new flops of a leaf above the limit move off it. A moved flop takes the nearest leaf of its
source with fewer than ``CLOCK_ECO_LEAF_SINKS`` (30) registers, at most ``CLOCK_ECO_LEAF_NEW`` (2) moved flops
and a slew ``CLOCK_ECO_SLEW_MARGIN`` (4 ps) under the limit, chosen by distance and never by slack, and up to
``CLOCK_ECO_SLEW_ROUNDS`` (3) rounds of routing and extraction check the result. No cell is added, removed,
resized or moved by this stage; only the touched clock nets are routed again. The repair stages that follow are
release 1.1's, with margins set from the timer correlation: setup 3 ps, since the flow's timer reads setup
10 to 19 ps lower than sign-off on the worst endpoints (its extraction and its own cell delays), and hold 9.5 ps,
since it agrees within 1.6 ps there. With ``ECO_REROUTE_CHANGED_PINS``, which only the clock ECO sets, they
route again only the nets that a pin left or joined where a cell kept its place and footprint, a
threshold-voltage swap included. Routing every net of a changed cell again, as releases 1.0 and 1.1 do,
rerouted 18 clock nets for swapped flops and raised one leaf's slew from 31.7 to 34.2 ps on the flow's wires.

No register has useful skew. Every moved register takes a balanced register leaf, and no clock buffer is added,
so the frozen table's ``except`` list holds no clock buffer.

Layout of release 1.3
---------------------

Release 1.3 runs every stage above, from synthesis to the GDS, on the patched RTL in its own folder
(``flow/release13.mk``, ``build/r13``): ``make`` applies ``eco/overflow.patch`` and ``eco/window_queue.patch`` to a
copy of ``rtl/`` and ``tb/`` in ``build/r13/src`` and runs the Makefile's stages with ``FLOW_DIR`` set to
``build/r13/flow``. The floorplan, macros, pins, grid, scan, placement density, clock tree, routing and repair
settings are release 1.0's, so the outline, pins and pin order come out unchanged, which the sign-off's
``[frozen]`` table checks against release 1.0's layout. The new netlist holds 16,482 um2 of cells in the layout,
against 12,197 um2 in release 1.0, and the same settings closed it: setup +15.6 ps and hold +12.3 ps on the
flow's timer after routing, 19 gcell edges over capacity at global route and none short, and no router
violation (run 17). The scan chains hold 1,442 or 1,443 flops each.
