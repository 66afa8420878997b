Routed layout at RF_DEPTH 8 and its sign-off
============================================

``make signoff`` was run on commit 8a1604c (the rebuilt soft-bit staging, ``RF_DEPTH`` 8) with the back-end
stages of commit 92d2de9: synthesis to GDS in ``build/flow``, then the full sign-off with ``-j 4`` in
``build/signoff/hoorn_dmp``. Synthesis estimated the clock met with 1 ps to spare, so no path held the rest of
the netlist back this time, and the layout met setup and hold in both modes at every corner.

===============================  ==============  ===============  ================
Figure                           Clock tree      Global route     Sign-off
===============================  ==============  ===============  ================
setup WNS, func, slow            10.1 ps         14.9 ps          26.7 ps
setup WNS, func, typical / fast                  194.2 ps (fast)  159.5 / 212.8 ps
hold WNS, func, slow / fast      21.2 / 14.9 ps  30.2 / 10.9 ps   29.3 / 11.2 ps
hold WNS, shift, slow / fast     21.2 / 14.9 ps  30.2 / 10.9 ps   29.3 / 11.2 ps
setup WNS, shift, slow           435.2 ps        482.8 ps         554.5 ps
global route overflow                            none
detailed route markers                                            2
SLVT share                       12.1%                            10.9%
===============================  ==============  ===============  ================

The global route ended with no overflow, its tightest spot at 99% of what detailed routing can fill. The
detailed router left the two markers of the abutted SRAMs that the earlier runs showed:

::

  violation type: Metal Spacing
    srcs: net:_4290_ inst:u_weight_store.u_sram_trp0.u_macro
    bbox = (18.8560, 75.6960) - (18.8800, 75.7440) on Layer M4
  violation type: Metal Spacing
    srcs: inst:u_softbit.u_sram1.u_macro inst:u_softbit.u_sram2.u_macro
    bbox = (185.3080, 65.2800) - (185.3280, 149.2800) on Layer M4

The same netlist routed with ``WEIGHT_GAP`` 0.54 (a run in a scratch folder from the floorplan on) left only
the second, with setup 15.8 ps and hold 12.6 ps at global route, so the first is cured by a gap between the
weight SRAMs. The second needs a gap between the two soft-bit pairs in the macro placement.

Sign-off
--------

The run took 83 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed and three failed:

::

  FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _4290_ and inst:u_weight_store.u_sram_trp0.u_macro
          at 18.868 75.720 um
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.5764 % (at most 2), 25 mV at u_softbit.u_sram3.u_macro (232.028, 107.184)
        fail drop/VSS: 3.4703 % (at most 2), 24.3 mV at u_softbit.u_sram3.u_macro (232.028, 107.184)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for hoorn_dmp: run once with --record, and commit it

The routing marker is the weight-SRAM corner above. The drop is worst at the SRAMs, each of which draws its
4 mW through the M4 stripes that the M5 straps cross: 25 mV at ``u_sram3`` on the east edge, 21.4 mV at
``u_sram_trp0`` and 21.2 mV at ``u_sram_trp1`` on the west edge, and 17.3 mV at the east end of the bottom
rows, the cells farthest from the M9 pins. The grid needs more current paths into the SRAMs and along the east
edge. No row was recorded, since the floorplan and grid fixes will move the figures.

==============================  =========================  =====
Figure                          Sign-off                   Limit
==============================  =========================  =====
setup slack, func SS / TT / FF  26.7 / 159.5 / 212.8 ps    0
hold slack, func SS / TT / FF   29.3 / 17.7 / 11.2 ps      0
clock skew, port skew           47.8 ps, 22.3 ps
clock slew at registers         24.4 ps (typical)          60 ps
IR drop, VDD / VSS              3.58 / 3.47%               2%
DRC markers judged              0 (31,067 in stock rules)
placed cells, cell area         74,329, 12,183 um2
utilisation                     55.1%
power (workload, typical)       73.8 mW
==============================  =========================  =====

Placement, grid, LVS, equivalence, crossings, electrical, every slack item, clocks, sdc, constraints,
exceptions, power, DRC, the bench, gate simulation, coverage and mutants passed. The mutant run left four
survivors as notes (in the staging store's completion queue, a clock gate's test enable, an SRAM write enable
and a synchroniser's reset).
