Release 1.2: the clock tree of the functional ECO
================================================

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

=======  ======  =========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========
release  corner  sets       register                                             new  leaf net                 clock gate     leaf driver  leaf    wire  arrival   from mean
                                                                                                                                           sinks
=======  ======  =========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========
1.0      SS      earliest   ``u_softbit.u_staging_store.g_entry[8].mask_value``  no   clknet_leaf_193_clk      none           BUFx12f      16      10.0  263.9     -14.6
1.0      SS      latest     ``u_softbit.g_queue[3].u_write_queue.data_inv..``    no   clknet_leaf_3_..queue_3  queue 3 gate   BUFx8        14      4.0   296.5     +18.0
1.0      SS      port/shift ``u_config...gen_carrier[0].u_context.prg[4]``       no   clknet_leaf_1_..context  context gate   BUFx8        12      20.7  293.3     +14.8
1.0      TT      slew 29.8  ``u_config...gen_carrier[1].u_context.data_res..``   no   clknet_0_..context_005   context gate   BUFx16f      24      21.6  n/a       n/a
1.1      SS      earliest   ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  183.5     -96.4
1.1      TT      earliest   ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  137.6     -69.3
1.1      FF      earliest   ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  111.6     -54.5
1.1      SS      latest     ``u_softbit.g_queue[3].u_write_queue.data_inv..``    no   clknet_leaf_3_..queue_3  queue 3 gate   BUFx8        14      4.0   297.1     +17.2
1.1      all     port/shift ``u_softbit.u_staging_store.sweep``                  yes  clknet_leaf_32_clk       none           BUFx12f      1 (+3)  23.1  as above  -96.4 (SS)
1.1      TT      slew 40.0  ``u_softbit.u_staging_store.sweep_carry[16]``        yes  clknet_leaf_28_clk       none           BUFx12f      2 (+14) 30.1  n/a       n/a
=======  ======  =========  ===================================================  ===  =======================  =============  ===========  ======  ====  ========  ==========

"(+N)" counts the net's other loads, which are clock gates or clock buffers of the next level. The port skew of
func was 14.2 ps in release 1.1 (``u_input.stage_data[29]``, a released register); the 96.4 ps figure is that
of shift, where the sweep register lies on the scan path from ``scan_in``. The full tables, with every mode and
corner, are ``build/analysis/sinks_10.rst`` and ``sinks_11.rst``.

Of release 1.1's 16,037 ``clk`` sinks, 16 arrive outside release 1.0's spread at SS (263.9 to 296.5 ps) and
14 at TT and FF. Seven of them are new flops, outside at every corner, 50 to 96 ps early:

==========================================================  =========================  ===========  ===================
new register                                                clock net (other loads)    SS/TT/FF ps  released spread SS
==========================================================  =========================  ===========  ===================
``u_softbit.u_staging_store.sweep``                         clknet_leaf_32_clk (3)     183.5/137.6/111.6  263.9 to 296.5
``u_crossbar.window_end_lap``                               clknet_leaf_29_clk (12)    213.5/159.7/129.5
``u_crossbar.window_end_window[0]``                         clknet_leaf_29_clk (12)    214.0/160.2/130.0
``u_softbit.u_staging_store.sweep_carrier[0]``, ``[1]``     clknet_leaf_37_clk (2)     214.9/162.0/132.0
``u_softbit.u_staging_store.sweep_carry[16]``, ``[18]``     clknet_leaf_28_clk (14)    217.8/162.3/131.4
==========================================================  =========================  ===========  ===================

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
