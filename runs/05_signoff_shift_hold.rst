Sign-off of the first routed layout that met functional timing
===============================================================

The flow of commit 7ac7eee was run on the soft-bit change of the working tree (before commit 95ae214,
``RF_DEPTH`` 16, 81,000 cells with taps) from synthesis to the GDS, and the layout went through the sign-off
command with ``-j 4``. This netlist met the functional clock: synthesis reported a miss of 207 ps by its own
estimate, where the netlist of the first pass had missed by 563 ps, and the repairs after the tree closed it.

======================================  ===========  ============  ================
Figure                                  Clock tree   Global route  Sign-off, func
======================================  ===========  ============  ================
setup WNS, slow                         13.0 ps      10.7 ps       21.2 ps
hold WNS, slow / fast                   27.3 / 15.0  27.2 / 11.4   27.0 / 6.2 ps
global route overflow (25% reserve)                  25 edges
detailed route markers                                             2
SLVT share                              18.6%                      17.9%
======================================  ===========  ============  ================

The run was stopped after 54 minutes to make room for the final netlist, with DRC, clocks and the rest of the
timing checks not yet reported. Of the checks that reported, these failed:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 86 ports meet logic with no buffer or pad between: cpe_ready, llr_tready, ...
  FAIL  slack        39 of 45 items passed
        fail removal/shift/SS: -0.02307 ns (at least 0), rst_n to u_core_reset_sync.stage1$_DFF_PN1_/SETN
        fail hold/shift/SS: -0.10004 ns (at least 0), u_config.u_regport.port_wdata[30]$_DFFE_PP_/QN to
          u_config.u_registers.gen_bank[1].gen_carrier[0].u_context.data_res_low[30]$_SDFF_PP0_/D;
          401 of 33959 endpoints miss
        fail hold/shift/FF: -0.062648 ns (at least 0), ...; 670 of 33959 endpoints miss
  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 ...: _4802_ and inst:u_weight_store.u_sram_trp0.u_macro at 18.868 76.152 um

Placement, grid, LVS, crossings, macros, parasitics, equivalence, bench, coverage and power passed.

Diagnosis and fixes
-------------------

The ports had no buffers because no stage put any there. The clock tree stage now runs ``buffer_ports`` on
inputs and outputs before the tree, which added 281 input and 185 output buffers.

The hold misses were all in the shift mode, where ``clk`` and ``cfg_clk`` are timed together at 5 ns. The
``cfg_clk`` tree reaches its 90 registers at about 110 ps, the ``clk`` tree its registers at about 280 ps, so
every path from the register port's flops into the core (write data into the contexts and the status) needs
about 170 ps of delay that the functional mode, in which the crossing is asynchronous, never asks for. The
repairs had only the functional constraints. The clock tree and global route stages now load both modes, each
at the slow and the fast corner, and repair hold in all four scenes. On the layout of this run that took 404
hold buffers and cost 8 ps of functional setup:

==============================  ==============  ==============
Scene (global route)            Hold before     Hold after
==============================  ==============  ==============
func, slow / fast               27.3 / 13.2 ps  27.3 / 13.2 ps
shift, slow / fast              -112.6 / -73.3  27.3 / 13.2 ps
==============================  ==============  ==============

The routing marker sits at the corner where the two weight SRAMs abut (``WEIGHT_GAP`` 0): the router reaches
the lowest pin of ``u_sram_trp1`` too close to the top edge of ``u_sram_trp0``. A run with ``WEIGHT_GAP`` 0.54
on a later netlist left no marker there. The setting belongs to the floorplan and was not changed by this work.
The other detailed-route marker, between the two soft-bit SRAM pairs that stand back to back, is not counted by
the sign-off routing check. The overflow against the router's 25% reserve lay along the M5 strap at x = 110.5 um
through the staging store, whose M2 to M5 via stacks take horizontal tracks there; every edge still had free
tracks, and a placement density of 0.55 halved it (13 edges). The final netlist's smaller staging store routes
with none.
