Release 1.0 rebuilt and the ECO signed off again (release 1.1)
================================================================

The cache of the earlier builds was gone, so release 1.0 was rebuilt on a new machine of the same kind, and
the functional ECO of the overflow recovery was made again on that build with a netlist ECO that repeats
exactly. Both sign-offs ran in ``/work/main``'s own ``build/``, which was empty at the start.

Release 1.0
-----------

``make finish THREADS=8`` at commit fe4453e rebuilt every stage from synthesis to GDS in 13 minutes, and
``make signoff SIGNOFF_JOBS=8`` then ended ``SIGNOFF PASS`` with 30 checks passed (sign-off command 1.6d) and
ran the own checks, which passed. The record check compared the 18 figures of ``runs/signoff.csv`` with the
rebuilt ones, and all were equal, so the rebuilt layout is that of runs 10 and 11.

::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: PASS (scan-sim xstate xstate-netlist slvt-final floorplan-final whitebox views-check handoff-sdc-check regfile-ports)

The hand-off SDC check joined the own checks during the run, and its first run is the one above.

The ECO
-------

Run 12 made the ECO with solver queries bounded in wall-clock time, and a later run of the same inputs beside
other jobs gave other edits. The netlist ECO now bounds each query by the solver's resource count (25,000,000
for a proof, 2,500,000 to reuse a net, 600,000 to merge two nets) and runs with a fixed hash seed. On the
rebuilt release layout it then gave these edits twice, once alone and once beside the sign-off, three DRC
draws and the own checks, with identical edit lists and reports:

=====================================  ======
Figure                                 Count
=====================================  ======
endpoints changed / new registers      152 / 93
cells added by the netlist ECO         2,391
of them inverters of complement nets   186
cells removed (dead gates)             300
nets of the release reused             2,165
proofs (undecided)                     7,733 (18)
=====================================  ======

An undecided proof keeps the two nets apart, so the patch then copies the patched synthesis's own logic. The
netlist ECO took 15 minutes on one thread. The ECO's repair met every scene of both modes in four rounds, and
the release's post-route repair stage found nothing to fix:

::

  ECO, before repair: slow setup 0.3 ps, hold 23.5 ps
  ECO, before repair: fast setup 213.1 ps, hold 9.3 ps
  ECO: nothing fails (setup margin 0 ps, hold margin 0 ps), build/eco/flow/7_2_repair.odb kept unchanged

``make eco-frozen`` wrote the frozen exceptions of this layout: 300 cells removed by the patch, none by repair,
61 released cells moved after a repair stage resized them (16 of them back at their released size), and 93
flops added to the clock tree. New cells were placed with every released cell locked; the moved cells are the
resized ones, which were legalised in place.

The patch is ``eco/overflow.patch`` as of run 12. It does not carry the fix of the design review's finding V1
(``~freed[e]`` in the store's ``hit``): with that fix the netlist ECO finds 428 changed endpoints, adds 4,734
cells and then stops on its own check, ``FAIL, 312 endpoints disagree``, all on ``g_entry[*].mask_value``. The
cause was not found.

Sign-off
--------

``signoff run signoff/hoorn_dmp_eco.toml -j 8 --out build/signoff/hoorn_dmp_eco --record`` at commit b4fdbb4
ended ``SIGNOFF PASS`` with 29 checks passed in 65 minutes, beside three DRC draws and the own checks. The
record check wrote the ECO's figures into ``runs/signoff.csv`` in place of run 12's.

::

  PASS  frozen       9 of 9 items passed, 778 s
          note: placement: frozen.except allows 361 changes
          note: clock_tree: frozen.except allows 93 changes
  PASS  slack        45 of 45 items passed, 941 s
  PASS  bench        16 of 16 items passed, 1019 s
  PASS  lvs          7 of 7 items passed, 1232 s
  PASS  equiv        6 of 6 items passed, 1792 s
  PASS  gatesim      24 of 24 items passed, 3233 s
  PASS  drc          3 of 3 items passed, 3658 s
  PASS  mutants      2 of 2 items passed, 3788 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS hoorn_dmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Slack by mode and corner (ps), release 1.0 (runs 11 and 13) and the ECO:

======  ======  ======  ======  ======  ======  ======  ======
\               SS              TT              FF
------  ------  --------------  --------------  --------------
Mode    Check   1.0     ECO     1.0     ECO     1.0     ECO
======  ======  ======  ======  ======  ======  ======  ======
func    setup   +31.2   +11.2   +157.6  +157.9  +213.2  +212.8
func    hold    +27.3   +21.8   +20.5   +15.2   +11.6   +9.2
shift   setup   +504.8  +505.0  +642.9  +643.1  +719.5  +719.6
shift   hold    +27.3   +21.8   +20.5   +15.2   +11.6   +9.2
======  ======  ======  ======  ======  ======  ======  ======

::

  slack setup/func/SS 0.011249 ns (at least 0), u_crossbar.fragment_occasion[2]$_DFF_P_/QN to u_softbit.u_staging_store.g_entry[0].mask_value[3]$_DFFE_PP_/D
  slack hold/func/FF 0.009152 ns (at least 0), u_softbit.u_staging_store.g_entry[4].key_inverted[6]$_DFF_P_/QN to u_softbit.u_staging_store.sweep_carry[17]$_DFF_P_/SI
  ir drop/VDD pass 1.461 % (at most 2), 10.2 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.45)
  ir drop/VSS pass 1.2817 % (at most 2), 8.97 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.72)
  lvs opens pass 0 of 80098 nets open
  clocks slew/func/TT pass 52.523 ps (at most 60), u_softbit.u_staging_store.sweep_carry[4]$_DFF_P_/CLK; 0 of 16127 pins over
  goals cells_added/max pass 2430 (at most 3000)
  goals cells_removed/max pass 300 (at most 400)
  goals nets_rerouted/max pass 6563 (at most 8500)

=========================  ================  ================
Figure                     Release 1.0       ECO
=========================  ================  ================
placed cells (sign-off)    74,022            76,152
cell area                  12,197 um2        12,465 um2
cells added / removed      n/a               2,430 / 300
cells resized / moved      n/a               230 / 61
nets rerouted              n/a               6,563
wire length                511,392 um        534,990 um
power on the workload      73.5 mW           73.7 mW
IR drop VDD / VSS          1.46% / 1.28%     1.46% / 1.28%
DRC (judged markers)       0                 0
LVS                        pass              pass
mutants caught             27/30, 20/20      27/30, 19/20
coverage, lines/branches   99.86% / 99.38%   99.74% / 99.22%
clock skew, clock slew     32.7 / 29.8 ps    83.9 / 52.5 ps
=========================  ================  ================

The power and the drop are estimates, as for the release. The ``[frozen]`` table held the release's ports,
pins, pin order, outline, placement, clock tree and M8 and M9 straps, with the 361 placement and 93 clock-tree
exceptions of ``signoff/hoorn_dmp_eco.frozen.toml`` and no exception that matched nothing. The surviving
control mutant is number 95, ``u_crossbar.window_end`` stuck at 0: no bench run overflows the full-size
store, so the bench does not need the window-end mark.

Own checks
----------

The ECO's own checks ran one by one beside the sign-off (the register-file ports after it, since they read
its parasitics):

====================================  ==============================================================
Check                                 Result
====================================  ==============================================================
``make eco-scan-sim``                 16 chains, 16,122 scan flops, 1,001 to 1,036 a chain (3.5%
                                      apart), every chain shifts
``make eco-xstate``                   5 of 5 runs on the patched RTL and 5 of 5 on the ECO's netlist
``make eco-equiv``                    the final netlist proved equal to the patched RTL (exit 0)
``make eco-slvt``                     9.0% SLVT of 80,185 cells (limit 28%)
``make eco-floorplan``                PASS
``make eco-whitebox``                 0 unexpected verdicts (latency, register file, depths 8, 16
                                      and 24)
``make whitebox-overflow``            8 of 8 runs PASS, every word as the overflow table allows
``make whitebox-overflow-any``        fails on the RTL of ee5e53a and passes with the patch
``make whitebox-overflow-release``    store and queue pass, every other run fails, as expected
``make whitebox-overflow-selftest``   0 checks did not fail on a bad input
``make whitebox-overflow-faults``     FAIL: the sweep race bench (listed miss, finding V1); the end
                                      word bench behaves as the table states
``make eco-regfile-ports``            PASS: read setup +187.9 to +203.1 ps at SS, hold from +26.3 ps
                                      (write 0) at FF, within 0.4 ps of release 1.0
====================================  ==============================================================

DRC draws
---------

The sign-off's draw (seed 0) and seven more ran on the ECO's GDS, each as ``signoff run
signoff/hoorn_dmp_eco.toml --only drc --seed N -j J --out build/drc_eco_seedN``: seeds 9 and 10 with two jobs
beside the sign-off (74 minutes each), seeds 11 to 15 with five jobs after it (26 minutes each).
``scripts/drc_windows.py --uncut`` counted the windows that they cut and listed the others with what they hold.

======  ========  ==========================  ===========================
Seed    Windows   Judged markers              Markers of stock rules
======  ========  ==========================  ===========================
0       80        0                           49,480 in 15 rules
9       80        0                           50,567 in 14 rules
10      80        0                           47,925 in 13 rules
11      80        0                           49,373 in 16 rules
12      80        0                           48,894 in 13 rules
13      80        0                           50,841 in 14 rules
14      80        0                           50,897 in 13 rules
15      80        0                           48,876 in 13 rules
all     251       0
======  ========  ==========================  ===========================

The eight draws cut 251 of the 400 windows (62.8%). Of the 149 uncut windows, 82 hold part of an SRAM and 80
hold no logic cell, only fill and taps. Release 1.1 takes at least sixteen draws beyond the nine of release
1.0, so nine are still to run, and the uncut windows are not checked.

What was not checked
--------------------

- The sweep race of finding V1 is in the delivered patch: the unit bench of ``make whitebox-overflow-faults``
  fails on it (``FAIL: 4 errors``, a next slot's word drained with another word's LLRs). No white-box run meets
  the race.
- ``make signoff`` ran in two halves on one build (release, then ECO), not as one command from a clean
  checkout, and the release run of the ECO's configuration was not made.
- The hand-off views are those of release 1.0.
