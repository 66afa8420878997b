Post-route repair stage
=======================

The flow had no stage after detailed routing that could mend a path, so a late timing miss would have meant
another pass from the clock tree on. The stage ``5_3_eco`` (``flow/eco.tcl``, commit 150ec22) now stands
between detailed routing and fill. It was run on copies of the run-07 databases in ``build/flow``, and on a
case in ``build/eco_demo`` that asks for 10 ps more hold than the flow's routing margin.

Run-07 layout
-------------

``make eco THREADS=4`` and then ``make build/flow/6_1_finish.odb`` were run with the stamps of run 07, so
that only the new stage and fill were due. The stage extracted the routed wires, timed both modes at both
corners and found nothing under its margins of 0 ps:

::

  ECO, before repair: slow setup 24.2 ps, hold 32.2 ps
  ECO, before repair: fast setup 201.9 ps, hold 12.9 ps
  ECO, before repair: slow_shift setup 464.5 ps, hold 26.9 ps
  ECO, before repair: fast_shift setup 708.1 ps, hold 10.9 ps
  ECO, before repair: 0 failing
  ECO: nothing fails (setup margin 0 ps, hold margin 0 ps), build/flow/5_2_route.odb kept unchanged

``cmp`` found ``5_3_eco.odb`` equal to ``5_2_route.odb``, and ``6_1_finish.def`` and ``6_1_finish.v`` equal,
byte for byte, to those of run 07 and to those of a fill run straight from ``5_2_route.odb``. Fill ran
once more, because its input is now ``5_3_eco.odb``, and not again in later runs, since the stamps hash
content. The stage took under a minute on 4 threads.

Hold margin of 20 ps
--------------------

``build/eco_demo/5_2_route.odb`` is a copy of the run-07 routed database. The case was run with
``tools/eco.mk`` included, as

::

  make build/eco_demo/6_1_finish.odb FLOW_DIR=build/eco_demo ECO_HOLD_MARGIN=20 THREADS=4 \
    -o build/eco_demo/5_2_route.odb

The routing stage repairs hold to 10 ps on estimated wires, and on extracted wires the layout holds 12.9 ps in
the functional mode and 10.9 ps in the shift mode at the fast corner. With 20 ps asked, 2,667 ends failed.
The stage met the margin in three rounds, with no router marker and no antenna violation in any round, and no
placed cell moved:

::

  ECO: round 1, cells new 2608, resized 83, rewired 2617, removed 0, nets to route again 9665
  ECO: round 2, cells new 52, resized 2, rewired 52, removed 0, nets to route again 298
  ECO: round 3, cells new 3, resized 0, rewired 3, removed 0, nets to route again 18
  ECO: every scene meets its margins after 3 rounds

Each round reads a few picoseconds less hold on the extracted wires of its new buffers than the repair had
estimated (19.1 ps after the first, 19.7 ps after the second), so the later rounds are small. The stage and
fill took 2 to 3 minutes on 4 threads, of which the detailed router took 20, 5 and 2 seconds. Every run of
the case from commit f8140d2 to 150ec22 printed the same figures and wrote the same final DEF (its SHA-256
begins ``d8bd689a``).

===============================  ===================  ===================
Figure (router, extracted)       Run-07 layout        After the stage
===============================  ===================  ===================
setup WNS, func, slow / fast     24.2 / 201.9 ps      24.3 / 201.7 ps
hold WNS, func, slow / fast      32.2 / 12.9 ps       34.1 / 20.1 ps
setup WNS, shift, slow / fast    464.5 / 708.1 ps     464.1 / 707.9 ps
hold WNS, shift, slow / fast     26.9 / 10.9 ps       34.1 / 20.1 ps
slew, capacitance, fanout        0 over their limits  0 over their limits
cells, cell area                 73,584, 12,100.5     76,247, 12,297.1
                                 um2                  um2
wire length, vias                509,265 um, 775,550  511,193 um, 789,059
router markers, antennas         0, 0                 0, 0
===============================  ===================  ===================

Cells and area count the final DEF without fill, taps and SRAMs, and agree with sign-off's figures for run 07.
Wire length and vias are the router's totals.

Sign-off's slack and electrical checks were run on the final DEF of the case, with a copy of
``signoff/hoorn_dmp.toml`` whose ``files.def`` names it:
``signoff run build/eco_demo/signoff.toml --only slack,electrical --out build/eco_demo/signoff -j 2``. Both
passed, and hold at the fast corner rose from 11.8 and 9.5 ps to 18.4 ps, 1.7 ps under the router's figure:

==============================  =========================  =========================
Figure (sign-off)               Run 07                     After the stage
==============================  =========================  =========================
setup slack, func SS / TT / FF  31.2 / 147.1 / 204.4 ps    31.2 / 145.2 / 203.5 ps
hold slack, func SS / TT / FF   33.2 / 19.7 / 11.8 ps      33.4 / 25.3 / 18.4 ps
setup slack, shift SS / TT /    514.4 / 656.9 / 734.1 ps   511.2 / 656.3 / 733.7 ps
FF
hold slack, shift SS / TT / FF  24.3 / 13.6 / 9.5 ps       33.4 / 25.3 / 18.4 ps
slew, capacitance, fanout       pass                       pass
==============================  =========================  =========================

``tools/equiv.sh`` proved the new ``build/eco_demo/6_1_finish.v`` equal to the RTL with ``scan_en`` held at 0,
the same command as ``make equiv`` runs on the placed netlist (exit 0, in 1 to 1.5 minutes). The checker left out
4,033 cells of the netlist, which are its tap cells.

Since the equivalence proof holds ``scan_en`` at 0 and hold buffers went onto scan paths, the scan shift
simulation was run on the new netlist as well
(``make scan-sim SCAN_NETLIST=build/eco_demo/6_1_finish.v SCAN_DIR=build/eco_demo/scan``), and all 16 chains
shifted (``scan: 16 passed, 0 failed``). The four-state simulation of the netlist
(``make xstate-netlist XSTATE_NETLIST=build/eco_demo/6_1_finish.v XSTATE_DIR=build/eco_demo/xstate``) passed
3 of 3.

The first version of the stage padded every end that met the margin narrowly as well. It met the margin in two
rounds, but the second round added 1,501 buffers for 51 failing ends, and the case took 5,517 buffers and 882
resized cells in all. Padding only the ends that miss the margin brought that to 2,663 buffers and 85 resized
cells.

The stage's checks were each seen to fail once on a bad input, at commit 150ec22. With a slew limit of 20 ps
added to the functional mode, the limit check found 265,305 pins over it at the slow corner and 179,270 at
the fast corner, and none in the shift mode, which had no such limit. An earlier version that took the
timer's own violation count read the same number at both corners, because that count looks at the first
scene alone. The check of the router was seen to fail as well. With the detailed router cut to one pass and five
seconds, round 1 left 11,826 markers, and the stage stopped with this error and wrote no database:

::

  ECO: round 1, router markers 11826, antenna violations 0
  ECO: round 1 left router markers (11826 read) in build/eco_bad/reports/eco_drc_1.rpt

What was not checked
--------------------

- Sign-off ran only its slack and electrical checks on the repaired layout, so its DRC, LVS, IR drop, power,
  routing and other checks are open for it.
- No case failed setup, slew or capacitance, and no cell was removed, so those parts of the repair ran but
  changed nothing.
- The case was not taken through the GDS merge or a ``[frozen]`` comparison with the run-07 layout.
