Frozen RTL, second power grid and its sign-off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on the RTL of commit 16bd6d7, the frozen RTL, with the back-end
stages of commit ef36387: synthesis to GDS in ``build/flow``, the full sign-off with ``-j 4`` in
``build/signoff/hoorn_dmp``, then the project's own checks. Against run 06 three things changed.

- The LLR output register loads its word fields only with a word. The four-state simulation had found
  ``llr_tlast`` unknown from reset to the first word.
- The outline is fixed at a core of 238.248 by 147.150 um (die 242.568 by 151.470 um), from the area of the
  netlist before that change.
- The grid has its M7 to M9 mesh every 10.8 um instead of 21.6 um, centred in the core, and a macro grid of
  M5 and M6 straps every 2.16 um over each SRAM. The weight SRAMs stand 0.576 um apart and the soft-bit pairs
  0.54 um apart.

Before the grid was changed, a static drop estimate on the placed layout of run 06, with the workload powers
of run 06 and 4 mW added to each SRAM, gave 4.3% (sign-off had read 3.6%). The current flowed from each SRAM's
M4 stripes through one or two M5 straps and four M6 to M7 via stacks, all of them beside the one M7 strap that
crossed the SRAM. On a trial placement with the new grid the same estimate gave 1.1%.

Synthesis gave 62,682 cells (48.07% starting utilisation in the fixed outline). The flow from synthesis to
GDS took 5 minutes 20 seconds on 8 threads.

===============================  ================  ================  ================
Figure                           Clock tree        Global route      Sign-off
===============================  ================  ================  ================
setup WNS, func, slow            22.5 ps           18.8 ps           31.2 ps
setup WNS, func, typical / fast  191.0 ps (fast)   198.4 ps (fast)   147.1 / 204.4 ps
hold WNS, func, slow / fast      22.6 / 14.8 ps    33.3 / 12.3 ps    33.2 / 11.8 ps
hold WNS, shift, slow / fast     22.6 / 14.8 ps    33.3 / 12.3 ps    24.3 / 9.5 ps
setup WNS, shift, slow           453.0 ps          447.1 ps          514.4 ps
global route overflow                              11 edges over
                                                   the reserve, all
                                                   with free tracks
detailed route markers                                               0
===============================  ================  ================  ================

Sign-off
--------

The run took 84 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed. The three failed checks held nothing
but the pending rows of run 06, which no longer failed:

::

  FAIL  routing      6 of 7 items passed, 2476 s
          fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row hoorn_dmp:routing:rules/Metal_Spacing/M4: remove the row
  FAIL  ir           2 of 4 items passed, 3120 s
          fail pending/drop/VDD: nothing fails under the pending row hoorn_dmp:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row hoorn_dmp:ir:drop/VSS: remove the row
  PASS  drc          3 of 3 items passed, 4842 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 43968 markers lie in 15 rules that stock blocks break too, and are not judged
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row hoorn_dmp:record: remove the row
  SIGNOFF FAIL hoorn_dmp (not signed off): 26 passed; failed: routing, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote its figures to ``runs/signoff.csv``, and the pending rows were removed.

==============================  =========================  =====
Figure                          Sign-off                   Limit
==============================  =========================  =====
setup slack, func SS / TT / FF  31.2 / 147.1 / 204.4 ps    0
hold slack, func SS / TT / FF   33.2 / 19.7 / 11.8 ps      0
hold slack, shift SS / TT / FF  24.3 / 13.6 / 9.5 ps       0
clock skew, port skew           45.4 ps, 16.5 ps
clock slew at registers         25.6 ps (typical)          60 ps
IR drop, VDD / VSS              1.35 / 1.25% (9.5 mV)      2%
router markers, DRC judged      0, 0 (43,968 in stock      0
                                rules)
placed cells, cell area         73,584, 12,100 um2
utilisation                     54.9%
power (workload, typical)       73.2 mW, of it 43.2 mW in
                                the SRAMs
==============================  =========================  =====

The power of each SRAM is its Liberty power (about 3.2 mW on the workload) with the specification's 4 mW added,
so the drop was judged with about 7.2 mW an SRAM.

Own checks
----------

``make signoff`` then ran the project's own checks: the scan shift simulation (16 of 16 chains), the four-state
simulation on the RTL and on the routed netlist (3 of 3 each), the SLVT share, the white-box checks (latency 12
cycles, register file read one cycle after the write, 2.0 REs a cycle at ``RF_DEPTH`` 8, 16 and 24) and the
views check (40 of 40) passed. The outline and scan check failed, because it had never been run on a routed
DEF: its wire query was no command of the database, and its chain trace stopped after six buffers, while
hold repair had strung more on the scan path of chain 8. Both were mended in commit 15724c9, after which the
check passed on this layout (16 chains of 992 to 993 flops, no signal wire above M7) and failed on a copy with
one M8 segment.

Second run
----------

``make signoff`` was run again on the same layout from commit d2e2e98, without the pending rows and with the
recorded figures; its own checks ran with the Makefile of commit 61e71af, which counts the SLVT share on the
final netlist. Every figure equalled the first run's. It took 80 minutes for the sign-off command and 9 for
the own checks:

::

  PASS  ir           2 of 2 items passed, 2499 s
  PASS  routing      6 of 6 items passed, 2517 s
  PASS  drc          3 of 3 items passed, 4547 s
  PASS  mutants      2 of 2 items passed, 4789 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan: 16 passed, 0 failed
  xstate_rtl: 3 passed, 0 failed
  xstate_netlist: 3 passed, 0 failed
  slvt_share: 77617 cells, LVT 18150, RVT 53230, SLVT 6237 (8.0%), limit 28%
  floorplan: PASS
  views: 40 passed, 0 failed
  own checks: PASS (scan-sim xstate xstate-netlist slvt-final floorplan-final whitebox views-check)
