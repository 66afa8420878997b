Release 1.2: the clock tree of the functional ECO
=================================================

Release 1.1 (run 15) signed off with a clock skew of 113.6 ps, a port skew of 96.4 ps and a clock slew of
40.0 ps, against 32.7, 14.8 and 29.8 ps in release 1.0. This record gives the analysis of that loss, the clock
ECO that restores the balance (release 1.2), and its sign-off.

Rebuilds of releases 1.0 and 1.1
--------------------------------

On 2026-12-22, ``make finish eco-finish THREADS=8`` from the committed files, with an empty ``build/``,
rebuilt both releases (55 minutes, most of it the netlist ECO on one thread). Their layouts equal the
hand-off manifests:

=========  =============================  ================================================================
release    file                           SHA-256
=========  =============================  ================================================================
1.0        ``build/flow/6_1_finish.def``  55075651daa3af29914800e3ae0365e11311562c2df4c9ff63b96516b5852e35
1.0        ``build/flow/hoorn_dmp.gds``   c9ae2005e714fe8b487e3fb354c6c048f0e2d105309936428ccc85fdeca8dbb4
1.1        ``build/eco/flow/7_4_finish    ed3747aab7b41252b7db17b72415ee98e34204dec53f603059538731626905b7
           .def``
1.1        ``build/eco/flow/hoorn_dmp     f07bb0b6180700527365b7dbe1abcf0ab00026ad2f7c4ce3f8787ec97016df92
           .gds``
=========  =============================  ================================================================

The GDS checksums are those of ``handoff/MANIFEST`` and ``handoff/1.1/MANIFEST``.

Analysis of the clock sinks
---------------------------

Commands (each ``signoff run --only`` with its own folder):

::

  signoff run signoff/hoorn_dmp.toml --only parasitics,slack,clocks -j 3 --out build/so10_clocks
  signoff run signoff/hoorn_dmp_eco.toml --only parasitics,slack,clocks -j 3 --out build/so11_clocks
  python3 scripts/clock_sinks.py --run build/so10_clocks --def build/flow/6_1_finish.def \
    --label "release 1.0" --out build/analysis/sinks_10.rst
  python3 scripts/clock_sinks.py --run build/so11_clocks --def build/eco/flow/7_4_finish.def \
    --start-def build/flow/6_1_finish.def --spread build/so10_clocks --label "release 1.1" \
    --out build/analysis/sinks_11.rst

Both runs ended ``SIGNOFF PARTIAL`` with parasitics, slack and clocks passed and the figures of run 15
(release 1.0: skew 32.7 ps, port skew 14.8 ps, slew 29.8 ps; release 1.1: 113.6, 96.4 and 40.0 ps).
``scripts/clock_sinks.py`` reads the clock arrival at every register clock pin and the port-path registers
from the timing check's own tables of each mode and corner (``timing/MODE/CORNER/sta.tsv`` and ``audit.tsv``),
and takes the leaf net, its driver, the clock gate ahead of it, the leaf's register count and the distance from
the leaf driver to the register from the DEF. Its skew and port skew equal the check's figures at every corner.
``cfg_clk`` (90 sinks) has a skew of 1.9 to 2.3 ps in both releases, unchanged by the ECO; the table gives
``clk``. Arrivals in ps; "new" marks a register that the functional ECO added; "wire" is the Manhattan distance
from the leaf driver to the register in um.

=======  ======  ===========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========
release  corner  sets         register                                             new  leaf net                 clock gate     leaf driver  leaf    wire  arrival   from mean
                                                                                                                                             sinks
=======  ======  ===========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========
1.0      SS      earliest     ``u_softbit.u_staging_store.g_entry[8].mask_value``  no   clknet_leaf_193_clk      none           BUFx12f      16      10.0  263.9     -14.6
1.0      SS      latest       ``u_softbit.g_queue[3].u_write_queue.data_inv..``    no   clknet_leaf_3..queue_3   queue 3 gate   BUFx8        14      4.0   296.5     +18.0
1.0      SS      port/shift   ``u_config...gen_carrier[0].u_context.prg[4]``       no   clknet_leaf_1..context   context gate   BUFx8        12      20.7  293.3     +14.8
1.0      TT      slew 29.8    ``u_config...gen_carrier[1].u_context.data_res..``   no   clknet_0..context_005    context gate   BUFx16f      24      21.6  n/a       n/a
1.1      SS      earliest     ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  183.5     -96.4
1.1      TT      earliest     ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  137.6     -69.3
1.1      FF      earliest     ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  111.6     -54.5
1.1      SS      latest       ``u_softbit.g_queue[3].u_write_queue.data_inv..``    no   clknet_leaf_3..queue_3   queue 3 gate   BUFx8        14      4.0   297.1     +17.2
1.1      all     port/shift   ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  as above  -96.4 (SS)
1.1      TT      slew 40.0    ``u_softbit.u_staging_store.sweep_carry[16]``        yes  clknet_leaf_28_clk       none           BUFx12f      2(+14)  30.1  n/a       n/a
=======  ======  ===========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========

"(+N)" counts the net's other loads, which are clock gates or clock buffers of the next level. The port skew of
func was 14.2 ps in release 1.1 (``u_input.stage_data[29]``, a released register); the 96.4 ps figure is that
of shift, where the sweep register lies on the scan path from ``scan_in``. The full tables, with every mode and
corner, are ``build/analysis/sinks_10.rst`` and ``sinks_11.rst``.

Of release 1.1's 16,037 ``clk`` sinks, 16 arrive outside release 1.0's spread at SS (263.9 to 296.5 ps) and
14 at TT and FF. Seven of them are new flops, outside at every corner, 50 to 96 ps early:

==========================================================  =========================  =================  ===================
new register                                                clock net (other loads)    SS/TT/FF ps        released spread SS
==========================================================  =========================  =================  ===================
``u_softbit.u_staging_store.sweep``                         clknet_leaf_32_clk (3)     183.5/137.6/111.6  263.9 to 296.5
``u_crossbar.window_end_lap``                               clknet_leaf_29_clk (12)    213.5/159.7/129.5
``u_crossbar.window_end_window[0]``                         clknet_leaf_29_clk (12)    214.0/160.2/130.0
``u_softbit.u_staging_store.sweep_carrier[0]``, ``[1]``     clknet_leaf_37_clk (2)     214.9/162.0/132.0
``u_softbit.u_staging_store.sweep_carry[16]``, ``[18]``     clknet_leaf_28_clk (14)    217.8/162.3/131.4
==========================================================  =========================  =================  ===================

The other 86 new flops lie within the released spread at every corner. The nine released registers outside the
spread at SS are at most 0.6 ps beyond it.

Cause. The four nets are named ``clknet_leaf_*`` but drive clock gates and clock buffers of the next level of
the tree, not registers: in release 1.0 no register shares a net with a gate or a buffer (``clock_sinks.py``'s
DEF reading; ``flow/clock_eco.tcl`` checks the same on release 1.1 and finds these four nets alone). The tree
builder places such nets one gate or buffer stage ahead of the balanced registers. The functional ECO's leaf
choice (``flow/functional_eco.tcl``, stage 7_1) took every ``clknet_leaf_*`` net with fewer than 30 loads as a
candidate, counting gates and buffers as loads, and chose among the twelve nearest the one that left most slack
around the flop. An early leaf gives the most slack to a register whose output paths are long, so the choice for
slack picked the gate-level nets for the sweep and window-end flops. So each figure is set by:

- clock skew (113.6 ps) and port skew in shift (96.4 ps): the leaf chosen for slack rather than arrival, on a
  net that lies a stage ahead of the registers (``sweep`` on ``clknet_leaf_32_clk``);
- clock slew (40.0 ps): extra load and wire on a gate-level net, the two ``sweep_carry`` flops 30 um from the
  driver of ``clknet_leaf_28_clk`` besides its 14 gates;
- the latest arrival (297.1 against 296.5 ps): not a clock change; its leaf has the same 15 pins in both
  layouts, and the 0.6 ps difference was not traced further.

No clock buffer or clock gate was added, removed, resized or moved by the functional ECO (the 1,847 clock
buffers and gates of both DEFs compared by name, cell and place). 53 clock nets changed their load count, by
one or two flops each, up to 31 pins; the ECO's limit of 30 counted the released sinks alone.

The clock ECO (release 1.2, first build)
----------------------------------------

Release 1.2 is a clock ECO on release 1.1's routed database, so that releases 1.0 and 1.1 keep their stages
and checksums (``flow/clock_eco.mk``, folder ``build/eco12``). Stage 8_1 (``flow/clock_eco.tcl``) moves the
clock pin of every register that shares a clock net with a clock gate, buffer or macro onto the nearest
``clknet_leaf_*`` net of the same source whose loads are registers alone, with fewer than 30 registers and at
most two moved flops, chosen by distance and never by slack. It adds no cell and moves none, and routes the ten
touched clock nets again with no router marker. The moves (``runs/16_clock_eco/clock_moves.txt``) take the
seven flops to leaves 165 (two), 215, 216, 218, 222 and 228, 10 to 15 um from their drivers. None of them is a
port-path register in func; ``sweep`` is one in shift. No register got useful skew, so ``doc/flow.rst`` lists
none. Stages 8_2 to 8_4 are release 1.1's repair, post-route repair and fill scripts with release 1.1's
settings:

::

  ECO repair, before: slow setup -41.6 ps, hold 20.2 ps
  ECO repair: round 1, cells new 0, resized 47, rewired 11, removed 0, nets to route again 181
  ECO repair: round 2, cells new 0, resized 1, rewired 0, removed 0, nets to route again 2
  ECO repair: every scene meets its margins after 2 rounds
  ECO: nothing fails (setup margin 0 ps, hold margin 0 ps), build/eco12/flow/8_2_repair.odb kept unchanged

Moving the sweep and window-end flops 50 to 96 ps later cost 42 ps of setup on their output paths in the
flow's timer, which the repair won back by resizing. ``make eco12-frozen`` lists the seven moved registers
under the clock tree and 25 resized cells under placement.

Sign-off of the first build: ``signoff run signoff/hoorn_dmp_eco12.toml -j 4 --out
build/signoff/hoorn_dmp_eco12`` on the working tree of commit 0bc5d92, about 45 minutes. It ended ``SIGNOFF
FAIL`` on two checks: ``record`` (no row for the new configuration yet; ``signoff run ... --only
placement,routing --record`` then wrote it, committed with this record) and ``goals``, where three of the goals
of release 1.2 are missed narrowly. Every other check passed, 29 in all, among them slack (45 of 45), clocks (16
of 16), frozen (9 of 9), rebuilt (8 of 8), equiv, drc and lvs:

::

  FAIL  goals        11 of 14 items passed, 0 s
          fail clock_slew_ps: 35.233 (at most 35)
          fail setup_slack_func_SS_ns: 0.011812 (at least 0.0128)
          fail hold_slack_ns: 0.007248 (at least 0.0073)
  PASS  frozen       9 of 9 items passed, 230 s
          note: placement: frozen.except allows 25 changes
          note: clock_tree: frozen.except allows 7 changes

``make eco12-own-checks`` passed on the same build: scan shift through all 16 chains, the four-state runs,
equivalence to the patched RTL, SLVT share, floorplan, register-file ports, the white-box and overflow runs,
views and hand-off SDC.

=====================================  ==============  ==============================  ==============================
figure (sign-off runs)                 release 1.0     release 1.1                     release 1.2, first build
=====================================  ==============  ==============================  ==============================
clock skew SS / TT / FF, ps            32.7/25.7/22.9  113.6/83.3/66.3                 32.1/25.5/22.9
port skew, worst mode, SS / TT / FF    14.8/10.3/8.3   96.4/69.3/54.5                  14.4/10.1/8.2
clock slew at TT, ps                   29.8            40.0                            35.2 (goal 35)
setup func SS / TT / FF, ps            +31.2/+157.6/   +12.8/+156.6/                   +11.8/+158.5/+212.4
                                       +213.2          +211.3
hold func SS / TT / FF, ps             +27.3/+20.5/    +18.5/+13.5/                    +19.6/+14.2/+7.2
                                       +11.6           +7.3
patch: cells added / removed           n/a             6,630 / 3,611                   0 / 0
patch: nets rerouted                   n/a             15,345                          687
power, mW                              run 10          73.9                            73.9
IR drop                                run 10          1.46%                           1.46%
DRC / LVS                              pass / pass     pass / pass                     pass / pass
=====================================  ==============  ==============================  ==============================

Releases 1.0 and 1.1 are from ``build/so10_clocks`` and ``build/so11_clocks`` (timing) and run 15 (the rest);
release 1.0's power and IR are those of run 10 and run 15, which this session did not run again. Shift setup
and hold are in ``report.json`` of each run; the worst hold of each release is at FF in both modes. The sink
tables of all three releases, every mode and corner, are in ``runs/16_clock_eco/``.

In release 1.2 no new flop lies outside release 1.0's spread at any corner; eight released registers do at SS,
by at most 1.1 ps at the early end (``g_entry[4].mask_value[8]`` at 265.0 ps lies inside; the late end is the
same 297.1 ps register as in release 1.1).

What limits the three missed goals:

- clock slew 35.2 ps at ``u_crossbar.fragment_occasion[0]``, on ``clknet_leaf_166_clk``, which the functional
  ECO loaded to 32 registers: its limit of 30 counted only the released registers, and 53 leaves took one or
  two new flops each. Moving the new flops off leaves above the released tree's largest register count, or
  lowering the clock ECO's limit, is the next fix; it was not run this session.
- setup at SS +11.8 ps against +12.8 ps, on ``u_softbit.u_staging_store.open_full``: the repair met a margin
  of 0 ps on the flow's own wires, which read 10.6 ps worse than sign-off's on this endpoint (correlation
  below). A setup margin of 3 ps in the clock ECO's repair would have reached +13 ps at sign-off.
- hold +7.2 ps against +7.3 ps at FF, on the scan input of ``g_entry[19].mask_value[11]``: the flow read
  8.4 ps there, 1.2 ps more than sign-off's wires give. A hold margin of 9.5 ps in the clock ECO's repair
  covers that.

Correlation of the flow's timer with sign-off
---------------------------------------------

``make timer-correlation`` (``scripts/timer_correlation.py`` and ``.tcl``) takes the 20 worst setup endpoints
of func at SS and the 20 worst hold endpoints of func at FF from sign-off's tables, times them in the flow's own
session of the post-route repair (its corners, both modes, the same SDC with the clock tree propagated), first
on the flow's extracted wires and then on sign-off's SPEFs, and sets both beside sign-off's slack. The full
table is ``runs/16_clock_eco/correlation_release_1_2.rst``; a first version took the first path of each
endpoint rather than the least of its path groups, and gave differences of up to 374 ps that were the script's
own error.

====================  ===================  =======================  ================================
check (20 endpoints)  sign-off minus flow  of it, parasitics        of it, the rest (same wires)
====================  ===================  =======================  ================================
setup, func, SS       +9.8 to +18.9 ps     +9.4 to +13.9 ps         +0.0 to +8.1 ps
hold, func, FF        -1.5 to +0.4 ps      -1.5 to +0.4 ps          -0.1 to +0.1 ps
====================  ===================  =======================  ================================

All 20 setup endpoints differ by more than 5 ps. The cause is the parasitics: the flow's extraction with the
platform's rules gives 9.4 to 13.9 ps less setup slack than sign-off's SPEF in the same timer, on every
endpoint. On the same wires the two timers agree within 0.6 ps on 13 of the 20; on seven the rest is 1.5 to
8.1 ps (``slot_complete[1]`` 8.1, ``g_entry[5].mask_value[3]`` and ``g_entry[6].mask_value[3]`` 6.5,
``entry_complete[29]`` 5.4). Their cause was not found this session; the derates, clock propagation and the
port delays' reference are the same in both sessions (the same SDC and propagated clocks, and these endpoints
are register to register), so a difference in the worst path chosen to the endpoint is the next thing to read.
Hold agrees within 1.5 ps, all of it parasitics. The repair settings that follow: setup is pessimistic in the
flow, so its margin can stay small (3 ps reaches release 1.1's figure); hold is not, so its margin must cover
the 1.5 ps spread (9.5 ps instead of 8).

Second build: repair margins from the correlation (flow stages only)
--------------------------------------------------------------------

``flow/clock_eco.mk`` now gives stage 8_2 a setup margin of 3 ps and a hold margin of 9.5 ps
(``CLOCK_ECO_SETUP_MARGIN``, ``CLOCK_ECO_HOLD_MARGIN``), as the correlation above asks; the clock moves of
stage 8_1 are unchanged. ``make eco12-finish THREADS=8`` rebuilt stages 8_2 to 8_4 and the GDS in eight
minutes:

::

  ECO repair: round 1, cells new 5, resized 43, rewired 18, removed 0, nets to route again 211
  ECO repair: round 2, failing: slow setup 2.4 ps, fast hold 9.4 ps, fast_shift hold 9.4 ps
  ECO repair, round 5: slow setup 3.0 ps, hold 22.0 ps
  ECO repair, round 5: fast setup 213.1 ps, hold 9.6 ps
  ECO repair: still failing after 5 rounds: slow setup 3.0 ps
  ECO: nothing fails (setup margin 0 ps, hold margin 0 ps), build/eco12/flow/8_2_repair.odb kept unchanged

The last round's setup of 3.0 ps lies a rounding step under the 3 ps margin and nothing changed in rounds 4
and 5. The repair added seven hold buffers; ``make eco12-frozen`` lists 27 resized and moved cells and the
seven moved registers. ``make eco12-handoff`` renewed ``handoff/1.2`` from this build. From the correlation,
sign-off should read about +12 to +17 ps of setup and +8 ps of hold; this build's sign-off was not run this
session, and the clock slew is unchanged by it (the leaf rule for slew is not yet written).

=====================  ================================================================
second build           SHA-256
=====================  ================================================================
8_4_finish.def         57305d18f9670329bdb174a8f08aa642982b77ac064db58930e510816a74ad93
hoorn_dmp.gds          d98a678dd74f7b207f25ec2eb4034086a8bf49133749cee8d41f685042f66917
=====================  ================================================================

The first build's DEF and GDS had the SHA-256 be86be4c8ca4769fe08d303877a3ffa3809a27a5da3f126006eb8e2b18f43c3d
and bccbbd4af7419c41dbb77e69c202237a6c54a6ba03613ab3d1b872c5fa10026e; its figures above are those of the
commit 0bc5d92 settings.

Third build: the released slew kept, and the clock wires kept by the repair (final)
-----------------------------------------------------------------------------------

Three changes, each from a reading of the second build:

1. Slew rule in stage 8_1. On release 1.0's layout the flow's timer, at the typical corner on its own
   extracted wires, reads the largest register clock-pin slew as 30.1 ps, on the register where sign-off reads
   29.8 ps. So stage 8_1 now times the typical corner itself: no register leaf that holds a flop of the
   functional ECO may have a clock-pin slew above the largest of the clock nets that hold none (31.7 ps on
   release 1.1, ``clknet_leaf_214_clk``), and the new flops of a leaf above it move off it. A moved flop takes
   the nearest leaf of its source with fewer than 30 registers, at most two moved flops and a slew 4 ps under
   the limit, by distance and never by slack; rounds of routing and extraction check the result.
2. The repair kept rerouting clock nets. Stage 8_2 of the second build routed every net of a changed cell
   again; a threshold-voltage swap of a flop counts as a change, and so 18 clock nets were routed again and
   ``clknet_leaf_166_clk`` went from 31.7 ps after stage 8_1 to 34.2 ps after stage 8_2 on the flow's wires
   (33.2 ps at sign-off, in a sign-off run of that intermediate build). With ``ECO_REROUTE_CHANGED_PINS``,
   which only the clock ECO sets, a cell that kept its place and footprint (threshold-voltage swaps included)
   routes again only the nets that its pins left or joined. The default path is unchanged: releases 1.0 and
   1.1 rebuilt to the checksums of ``signoff/released_layouts.sha256`` with the changed scripts.
3. Margins as in the second build (setup 3 ps, hold 9.5 ps).

Stage 8_1 (``build/eco12/flow/8_1_clock.log``)::

  clock ECO: released nets' largest clock-pin slew at typical 31.7 ps, the limit of leaves with new flops
  clock ECO: before, largest clock-pin slew 40.2 ps on clknet_leaf_28_clk
  clock ECO: round 1, 20 clock nets routed again with no router marker
  clock ECO: round 1, largest clock-pin slew 32.5 ps on clknet_leaf_225_clk, 1 leaves with new flops over 31.7 ps
  clock ECO: round 2, 4 clock nets routed again with no router marker
  clock ECO: round 2, largest clock-pin slew 36.3 ps on clknet_leaf_163_clk, 1 leaves with new flops over 31.7 ps
  clock ECO: round 3, 2 clock nets routed again with no router marker
  clock ECO: round 3, largest clock-pin slew 31.7 ps on clknet_leaf_214_clk, 0 leaves with new flops over 31.7 ps
  clock ECO: 22 moves, 18 registers on another clock net than in release 1.1

Seven registers leave the nets of gates and buffers as before; eleven new flops leave leaves above the limit
(``runs/16_clock_eco/clock_moves.txt``). One flop, ``sweep_carry[4]``, was moved three times and came back to
its own leaf once ``sweep_carry[7]`` had left it: a flop 24.5 um from the driver of the leaf that it took in
round 2 raised that leaf's slew by about 9 ps, more than the 4 ps margin allows for. The margin does not scale
with the wire, which is a weakness of the rule; the rounds caught it. Stage 8_2::

  ECO repair: round 1, failing: slow setup -41.9 ps, slow hold 0.2 ps, typical hold -0.4 ps, fast hold -3.0 ps, ...
  ECO repair: round 1, cells new 10, resized 38, rewired 23, removed 0, nets to route again 115
  ECO repair: round 2, failing: slow setup 2.9 ps
  ECO repair: round 2, cells new 0, resized 0, rewired 0, removed 0, nets to route again 0
  ECO repair: still failing after 5 rounds: slow setup 2.9 ps

The repair could not win the last 0.1 ps under its 3 ps margin and changed nothing after round 1. It routed
five clock nets again, for resized flops; at the end the flow's timer reads 31.7 ps of clock-pin slew on
``clknet_leaf_166_clk``, ``clknet_leaf_204_clk`` and ``clknet_leaf_208_clk``, up to 0.03 ps over the limit
of stage 8_1. ``make eco12-frozen`` lists 23 resized or moved cells (13 of them back at their start size) and
15 moved registers (three more are among the resized cells); the repair added ten hold buffers.

=====================  ================================================================
final build            SHA-256
=====================  ================================================================
8_4_finish.def         1e6b6cb0c0d0e8b526f651f27dc783190c6c416ede4d041e62e36cbcd5417c6d
hoorn_dmp.gds          fe03b0ab9772bb85bc4a6e638db8519a6f3a917467436f587cea5a6b1227a076
=====================  ================================================================

Its record row was written by ``signoff run signoff/hoorn_dmp_eco12.toml --only
bench,size,placement,routing,power,parasitics,slack,exceptions,constrained,sdc,clocks --record -j 6 --out
build/signoff/eco12_record`` at commit 2bcaf8d (``SIGNOFF PARTIAL``, the 11 checks run all passed), and
committed at 2bc4e03. It read setup +13.8 ps at SS and hold +9.3 ps at FF, clock skew 32.1 ps, port skew
14.4 ps and clock slew 31.4 ps, against the goals of at most 40, 20 and 35 ps.

Timer correlation on the final layout
-------------------------------------

``make timer-correlation CORR_RUN=build/signoff/eco12_record`` and ``make timer-single`` (same endpoints, one
corner a session, the final netlist and sign-off's SPEF, in the router's timer and in OpenSTA, with the kit's
libraries and with sign-off's run-time copies of the sequential libraries). The full tables are
``runs/16_clock_eco/correlation_release_1_2.rst`` and ``correlation_single_release_1_2.rst``.

====================  ===================  ==================  ============================  ===========================
check (20 endpoints)  sign-off minus flow  of it, parasitics   of it, the rest (same wires)  OpenSTA, one corner, minus
                                                                                             sign-off
====================  ===================  ==================  ============================  ===========================
setup, func, SS       +9.9 to +19.3 ps     +8.0 to +14.9 ps    +0.0 to +8.1 ps               0.00 ps
hold, func, FF        -1.5 to +0.6 ps      -1.6 to +0.6 ps     -0.1 to +0.0 ps               0.00 ps
====================  ===================  ==================  ============================  ===========================

Causes of the differences above 5 ps:

- Parasitics (every setup endpoint): the flow's extraction with the platform's rules gives 8 to 15 ps less setup
  slack than sign-off's SPEF in the same timer.
- The rest, up to 8.1 ps on the same wires (``slot_complete[1]``, ``g_entry[5].mask_value[14]`` and
  ``entry_valid[1]`` above 5 ps): the router's own timer. OpenSTA, with the same netlist, SPEF, constraints and
  libraries, one corner a session, gives sign-off's slack to 0.01 ps on all 40 endpoints, and so does it with
  sign-off's copies of the sequential libraries (they differ only in the clock gates' conditions). The router's
  timer, one corner a session, gives the same slack as the flow's session of two corners and two modes, so
  neither the derates, the clock propagation, the corners nor the port delays' reference cause it. On 18 of the
  20 endpoints the two timers report a different worst path. On the one path that both report in full
  (``rst_n`` to ``slot_complete[1]``), the difference lies in the arcs of multi-input cells with several
  conditional arcs in the kit's Liberty: ``_6444_`` (``OA222x2``, nine arcs from C2 to Y) reads 37.9 ps with
  an output slew of 19.2 ps in the router's timer and 34.5 ps with 20.5 ps in OpenSTA.

Both causes make the flow pessimistic for setup, so the repair's 3 ps setup margin reached +13.8 ps at
sign-off; hold agrees within 1.6 ps, and the 9.5 ps hold margin gave +9.3 ps.

make signoff from a clean checkout, and the release run
-------------------------------------------------------

``git clone`` of commit cff5b55 into a folder of its own, ``build/`` a link to an empty folder, then ``make
signoff`` (started 22:40, ended 00:23 with exit 0, 1 h 43 min; the release run below ran beside it for its
last 28 minutes). A first try at commit 2bc4e03 was stopped once its sign-off had shown
that ``handoff/1.2/MANIFEST`` named the folder of a side build (``build/eco12b``); commit cff5b55 takes the
manifest from that clean build's views, whose checksums were all equal but the scan chain list's header line.
The run rebuilt release 1.0 and release 1.1 and compared them, in the background, with the recorded checksums
and manifests (``build/rebuilt.log``)::

  build/flow/6_1_finish.def: OK
  build/flow/hoorn_dmp.gds: OK
  build/eco/flow/7_4_finish.def: OK
  build/eco/flow/hoorn_dmp.gds: OK
  rebuilt: releases 1.0 and 1.1 laid out bit for bit
  rebuilt: releases 1.0 and 1.1 rebuilt equal, layouts and views

It built the clock ECO to the DEF and GDS of the final build above (1e6b6cb0..., fe03b0ab...) and signed it
off::

  PASS  frozen       9 of 9 items passed, 221 s
          note: placement: frozen.except allows 23 changes
          note: clock_tree: frozen.except allows 18 changes
  PASS  lvs          7 of 7 items passed, 294 s
  PASS  slack        45 of 45 items passed, 829 s
  PASS  ir           2 of 2 items passed, 1998 s
  PASS  clocks       16 of 16 items passed, 2008 s
  PASS  drc          3 of 3 items passed, 2414 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 52773 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2517 s
  PASS  goals        14 of 14 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp_eco12: 30 passed; not applicable: lock, antenna, levels, faults

Then the own checks on the same build::

  release 1.2 own checks: PASS (eco12-scan-sim eco12-xstate eco12-equiv eco12-slvt eco12-floorplan
    eco12-regfile-ports eco-whitebox eco-whitebox-overflow eco12-views-check eco12-handoff-sdc-check)
  handoff-sdc-check: PASS, 102 port slacks of the hand-off SDC equal the project's within 0.005 ps, and
    sign-off's within the gap between the reference pins
  make signoff exit 0

The lock check does not apply in a clone outside the project's own folder. The release run, ``signoff run
signoff/hoorn_dmp_eco12.toml --release -j 4 --out build/signoff/release_1_2``, ran in a second clone of
commit 5fa9496 (which adds only a generated sink table to cff5b55) beside the project's folder, on the same
build, so that the lock is compared (full output in ``runs/16_clock_eco/release_run_1_2.txt``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      8 of 8 items passed, 2 s
  PASS  frozen       9 of 9 items passed, 213 s
  PASS  drc          3 of 3 items passed, 2284 s
  PASS  goals        14 of 14 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp_eco12: 31 passed; not applicable: antenna, levels, faults

It took 44 minutes with ``-j 4``.

Figures of the three releases
-----------------------------

Release 1.2 from the clean run above; releases 1.0 and 1.1 from run 16's readings of their rebuilt layouts
(``--only parasitics,slack,clocks``) and from runs 10 and 15 for the rest. The clock slew is judged at the
typical corner alone, so it has one figure.

=====================================  ====================  ====================  ====================
figure                                 release 1.0           release 1.1           release 1.2
=====================================  ====================  ====================  ====================
clock skew SS / TT / FF, ps            32.7 / 25.7 / 22.9    113.6 / 83.3 / 66.3   32.1 / 25.6 / 22.9
port skew, worst mode, SS / TT / FF    14.8 / 10.3 / 8.3     96.4 / 69.3 / 54.5    14.4 / 10.1 / 8.2
clock slew at TT, ps                   29.8                  40.0                  31.4
setup func SS / TT / FF, ps            +31.2 / +157.6 /      +12.8 / +156.6 /      +13.8 / +156.4 /
                                       +213.2                +211.3                +212.4
setup shift SS / TT / FF, ps           +504.8 / n/a / n/a    +504.9 / n/a / n/a    +504.9 / +643.0 /
                                                                                   +719.5
hold func and shift SS / TT / FF, ps   +27.3 / +20.5 /       +18.5 / +13.5 /       +22.8 / +16.2 / +9.3
                                       +11.6                 +7.3
patch: cells added / removed           n/a                   6,630 / 3,611         10 / 0
patch: resized, moved, nets rerouted   n/a                   483, 486, 15,345      38, 23, 522
placed cells, cell area                74,022, 12,197 um2    77,041, 12,547 um2    77,051, 12,548 um2
power on the workload                  73.5 mW               73.9 mW               73.9 mW
static IR drop, VDD                    1.46%                 1.46%                 1.46%
DRC, LVS                               pass, pass            pass, pass            pass, pass
mutants, coverage                      27/30, 20/20; 99.86%  27/30, 19/20; 99.74%  27/30, 19/20; 99.74%
=====================================  ====================  ====================  ====================

Release 1.0's and 1.1's shift setup at TT and FF were not taken into this record ("n/a"). The patch of release
1.2 counts against release 1.1's layout; its goals are at most 300 cells added and removed and 7 to 2,000 nets
rerouted.

Open after this session
-----------------------

- The slew rule's margin does not scale with a moved flop's wire (see the third build); three leaves end up to
  0.03 ps over the rule's limit on the flow's wires, 31.4 ps at sign-off against the goal of 35.
- The router's timer reads setup up to 8.1 ps lower than OpenSTA on the same wires; the repair's margins allow
  for it, and the flow stays pessimistic.
- Setup at SS is +13.8 ps, above release 1.1's +12.8 ps but far from release 1.0's +31.2 ps; the repair could
  not win more on the functional ECO's paths of the staging store (``open_full``, ``entry_valid``,
  ``entry_complete``).
