First pass through clock tree, routing and GDS
==============================================

The first pass took the legal placement of the flow (the netlist of commit a059338 with the soft-bit change of
the working tree, 72,000 cells) through the new stages: clock tree and repair, global route and repair,
detailed route, fill and the GDS merge. Every stage ran, each in under two minutes on eight threads.

Clock tree
----------

The tree builder took ``clk`` to 15,915 sinks behind 1,475 buffers in nine levels, with a latency of 291 to
313 ps and a skew of 22 ps, and ``cfg_clk`` to 90 sinks in three levels. It puts the clock gates about 150 ps
ahead of the registers (as the tree builder reported), so the enables of the gates lose that much.

The first way of hanging the SRAMs on the tree took the nearest leaf buffer of any register, and four of the six
SRAMs landed on gated nets of the soft-bit write queues and one on a context register's gate:

::

  CTS: u_softbit.u_sram0.u_macro clock on clknet_2_0__f_u_softbit_g_queue_3__u_write_queue__0001_
  CTS: u_weight_store.u_sram_trp1.u_macro clock on clknet_0_u_config_u_registers_gen_bank_1__gen_carrier_1__u_context__004_

Only one leaf buffer of the ungated tree drives registers at all, since nearly every register sits behind a
gate. The script now walks the ungated tree from the ``clk`` port, times every buffer of it, and gives each
SRAM a buffer of its own fed from the net whose arrival leaves the SRAM 40 ps ahead of the mean register. The
SRAM arrivals then fell between 233 and 265 ps, against an aim of 251 ps and a mean register arrival of 291 ps.
``-useful_skew`` and ``-clone_clock_gates`` left the tree as it was (the tree builder reported no skew on purpose).

Timing and routing
------------------

Setup missed by far on this netlist, in the lanes' product and sum stages (ripple chains of ``FAx1``) and at
the enables of the staging store's clock gates. The worst path ran from
``u_crossbar.fragment_word[42]`` to the enable of ``u_softbit.u_staging_store.g_entry[6].u_mask_gate``,
with a slack of -171.8 ps.

Global routing ended with 10 gcell edges over the capacity less its 25% reserve, all with free tracks, around
(150, 40) um. Detailed routing left two spacing markers on M4, both where SRAMs abut:

::

  violation type: Metal Spacing
    srcs: net:_4826_ inst:u_weight_store.u_sram_trp0.u_macro
    bbox = (18.8560, 75.6000) - (18.8800, 75.6480) on Layer M4
  violation type: Metal Spacing
    srcs: inst:u_softbit.u_sram1.u_macro inst:u_softbit.u_sram2.u_macro
    bbox = (184.3900, 65.0400) - (184.4100, 149.0400) on Layer M4

The first lies at the corner where the two weight SRAMs touch (``WEIGHT_GAP`` 0), the second along the whole
height where the two soft-bit pairs stand back to back. Both come from the floorplan.

===============================  ============  ================
Figure                           Clock tree    Global route
===============================  ============  ================
setup WNS, slow                  -182.2 ps     -174.6 ps
setup TNS, slow                  -170,724 ps   -173,254 ps
hold WNS, slow / fast            8.6 / 1.0 ps  5.9 / 0.5 ps
===============================  ============  ================

A sign-off run on this layout was stopped once a better netlist had been routed. Before that it had passed
placement, grid, equivalence and LVS, and its structure check named the scan chain's lockup latch
(``scan_lockup_7``), which is now listed under ``[[allow]]`` with its reason. The GDS held all cells and wires
(LVS traced every pin), with the SRAMs as empty cells.
