Functional ECO of the overflow recovery (release 1.1)
=====================================================

Release 1.1 puts a new soft-bit overflow recovery onto the signed-off layout of release 1.0 as a functional
ECO. The walker marks the RE that ends each window, the mark travels through the input stage and a nine-stage
delay in the crossbar to the staging store, which then frees the pieces of words that lost LLRs, and the window
table completes closed windows once the buffer is quiet. The RTL change is ``eco/overflow.patch`` (9 RTL
files, 312 lines added, 22 removed); ``make`` applies it to a copy in ``build/eco/src`` and leaves ``rtl/`` and
the release flow as they are, so the release database is still rebuilt by ``make``.

The run below is ``make eco-signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record THREADS=8`` at commit ad1c53b, on a
copy of the release build whose stamps were all unchanged, so that no release stage ran again.

Stages
------

=================  ==================================================  ===============================
Stage              What it does                                        Script
=================  ==================================================  ===============================
sources            copies ``rtl/`` and ``tb/`` and applies the patch   ``flow/functional_eco.mk``
synthesis          the release's synthesis script and settings         ``tools/synth.tcl``
netlist ECO        pairs nets of the patched synthesis with released   ``scripts/netlist_eco.py``
                   ones, copies the changed cones, sweeps dead gates
``7_1_patch``      edits, placement of the new cells, scan stitching,  ``flow/functional_eco.tcl``
                   routing of the touched nets
``7_2_repair``     repair at SS, TT and FF in both modes, in rounds,   ``flow/functional_eco_repair.tcl``
                   each rerouting the nets it touched
``7_3_eco``        the release's post-route repair stage               ``flow/eco.tcl``
``7_4_finish``     released fill put back where free, then new fill    ``flow/functional_eco_finish.tcl``
GDS                the release's merge                                 ``flow/merge_gds.py``
=================  ==================================================  ===============================

Each stage saves its database in ``build/eco/flow`` and is redone only when the content of its inputs changes,
as in the release flow. The netlist ECO took 7.7 minutes on one thread, the layout stages about 5 minutes on
eight.

Patch size
----------

The netlist ECO found 245 endpoints whose function differs (152 changed, 93 new registers) and proved every
other endpoint of the five changed units equal, with 7,733 proofs. It reused 2,166 released nets and reconnected
152 pins. After the edits it checked all 18,161 endpoints against the patched synthesis on fresh random
patterns, and proved the 245 changed ones.

=====================================  ======
Figure                                 Count
=====================================  ======
registers added (all scan flops)       93
cells added by the netlist ECO         2,389
of them inverters of complement nets   185
cells removed (dead gates)             299
cells added in all (sign-off)          2,419
cells removed in all (sign-off)        299
cells resized (sign-off)               183
released cells moved (sign-off)        52
nets rerouted (sign-off)               6,372
=====================================  ======

The 93 flops joined the chain of their nearest ``clk`` flop, ahead of it, up to the balance limit. The chains now
hold 1,001 to 1,038 flops (3.7% apart; release 1.0: 1,001 to 1,002).

Timing closure
--------------

The first layout put each new cell at the mean place of the cells it connects and legalised it. Many cones
share their sources, so the cells piled up, and legalisation moved 734 of them by more than 12 rows (up to
20 um). The patch then missed setup by 494 ps at SS on the router's extraction, and after three repair rounds
still by 129 ps, on the window-end path from ``u_crossbar.window_end_window`` through the window table's carry
adders to ``u_softbit.u_staging_store.open_full``, and on the sweep into ``entry_valid``. A repair that was
allowed to move the new cells but found the released ones locked changed nothing.

``7_1_patch`` now places the new cells by incremental timing-driven global placement with every released cell
locked and no sizing or buffering, then legalises them: 37 cells moved over 12 rows, at most 5.6 um. Repair then
reached -15.8 ps in one round and met setup in five. With a hold margin of 0, one new scan path (from
``u_lane1.fields1[13]`` into ``u_crossbar.end_delay[1]``) met hold at FF by 0.08 ps at sign-off, so the ECO's
repair stage now repairs hold to 8 ps.

::

  ECO repair, before: slow setup -198.9 ps, hold -14.6 ps
  ECO repair, before: fast setup 213.1 ps, hold -24.7 ps
  ECO repair: round 1, cells new 29, resized 286, rewired 109, removed 0, nets to route again 1202
  ECO repair: round 2, cells new 1, resized 102, rewired 7, removed 0, nets to route again 349
  ECO repair, round 5: slow setup -0.0 ps, hold 26.7 ps
  ECO repair, round 5: fast setup 213.1 ps, hold 8.8 ps
  ECO: still failing after 3 rounds: slow setup -0.0 ps

The release's post-route repair stage found the same -0.0 ps on the router's extraction and could not improve
it. Sign-off's extraction gives +10.3 ps on that path.

Sign-off
--------

The run ended ``SIGNOFF PASS`` with 28 checks passed in 54 minutes:

::

  PASS  frozen       9 of 9 items passed, 426 s
          note: placement: frozen.except allows 351 changes
          note: clock_tree: frozen.except allows 93 changes
  PASS  slack        45 of 45 items passed, 557 s
  PASS  lvs          7 of 7 items passed, 648 s
  PASS  coverage     3 of 3 items passed, 1288 s
  PASS  bench        16 of 16 items passed, 1506 s
  PASS  equiv        6 of 6 items passed, 1594 s
  PASS  gatesim      24 of 24 items passed, 2360 s
  PASS  rtl          7 of 7 items passed, 2459 s
  PASS  drc          3 of 3 items passed, 2681 s
  PASS  ir           2 of 2 items passed, 2720 s
  PASS  mutants      2 of 2 items passed, 2850 s
  PASS  clocks       16 of 16 items passed, 3246 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS hoorn_dmp_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Slack by mode and corner (ps), release 1.0 (run 11) and the ECO:

======  ======  ======  ======  ======  ======  ======  ======
\               SS              TT              FF
------  ------  --------------  --------------  --------------
Mode    Check   1.0     ECO     1.0     ECO     1.0     ECO
======  ======  ======  ======  ======  ======  ======  ======
func    setup   +31.2   +10.3   +157.6  +157.5  +213.2  +211.1
func    hold    +27.3   +26.6   +20.5   +17.1   +11.6   +8.8
shift   setup   +504.8  +504.8  +642.9  +643.0  +719.5  +719.5
shift   hold    +27.3   +26.6   +20.5   +17.1   +11.6   +8.8
======  ======  ======  ======  ======  ======  ======  ======

::

  slack setup/func/SS pass 0.010345 ns (at least 0), u_crossbar.fragment_word[8]$_DFF_P_/QN to u_softbit.u_staging_store.g_entry[11].mask_value[8]$_DFFE_PP_/D
  slack hold/func/FF pass 0.008848 ns (at least 0), u_softbit.u_staging_store.g_entry[19].key_inverted[10]$_DFF_P_/QN to u_softbit.u_staging_store.sweep_carry[13]$_DFF_P_/SI
  ir drop/VDD pass 1.461 % (at most 2), 10.2 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.45)
  ir drop/VSS pass 1.2817 % (at most 2), 8.97 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.72)
  drc deck pass ran 258 rules
  lvs opens pass 0 of 80087 nets open
  clocks slew/func/TT pass 50.207 ps (at most 60), u_softbit.u_staging_store.sweep_carry[4]$_DFF_P_/CLK; 0 of 16127 pins over

=========================  ================  ================
Figure                     Release 1.0       ECO
=========================  ================  ================
placed cells (sign-off)    74,022            76,142
cell area                  12,197 um2        12,464 um2
wire length                511,392 um        535,124 um
power on the workload      73.5 mW           73.7 mW
IR drop VDD / VSS          1.46% / 1.28%     1.46% / 1.28%
DRC (judged markers)       0                 0
LVS                        pass              pass
mutants caught             27/30, 20/20      27/30, 19/20
coverage, lines/branches   99.86% / 99.38%   99.74% / 99.22%
clock skew, clock slew     32.7 / 29.8 ps    83.6 / 50.2 ps
=========================  ================  ================

The power and the drop rest on the SRAMs' Liberty power plus the specification's 4 mW each, so they are
estimates, as for the release. The DRC deck drew the same 80 windows as the release run (seed 0); 49,131
markers lie in the 15 rules that stock blocks break too.

The ``[frozen]`` table keeps the release's ports, pins, pin order, outline, cell places, clock tree and the
supply straps on M8 and M9. Its exceptions, written by ``make eco-frozen`` into
``signoff/hoorn_dmp_eco.frozen.toml``, are the 299 removed gates, 52 cells that a repair stage resized and moved
(10 of them back at their released size after a later round) and the 93 new flops on the clock tree. Fill is
not compared; the finish stage put back 98,471 of the released 101,545 fill cells under their own names.

The goals bound the ECO's size from the patch: cells added 2,000 to 3,000, cells removed 250 to 400 and nets
rerouted 5,000 to 8,500. A rebuilt block would add, remove and reroute about 78,000 of each. To see them fail,
a copy of the configuration with the placed layout of release 1.0 (``3_3_legalise.def``) as its start was run
with ``--only frozen,goals``, as if the clock tree, routing and repair had been redone:

::

  fail cells_added/max: 10890 (at most 3000)
  fail cells_removed/max: 1563 (at most 400)
  fail nets_rerouted/max: 79695 (at most 8500)

The project's own checks ran on the ECO (``make eco-own-checks``): all 16 chains shifted with the new flops
(``scan: 16 passed, 0 failed``), the four-state runs passed 5 of 5 on the patched RTL and 5 of 5 on the ECO's
netlist, the SLVT share is 9.0% of 80,175 cells, the floorplan check passed (chains within 5%, pins, layers,
keep-outs), and the register-file port check passed with the ECO's parasitics: setup at SS from +187.9 ps
(read 3) to +384.2 ps (write 0), hold at FF from +26.3 ps (write 0), within 0.4 ps of release 1.0. The target
ended ``eco own checks: PASS``.

The equivalence checker proved the ECO's final netlist equal to the patched RTL with ``scan_en`` held at 0
(``make eco-equiv``, exit 0 in 1.9 minutes; its 4,033 dropped cells are the taps). Against the RTL of release
1.0 the same command found no proof (exit 2), as it must. ``eco-equiv`` was added to the ECO's own checks after
this run, so the run's log does not show it.

The netlist ECO's own check of its edits was seen to fail: in its first version, which took equal signatures
as equal nets without a proof, 24 ``u_softbit.u_window_table.remaining`` endpoints differed from the patched
synthesis on fresh patterns, and it stopped with ``FAIL, 24 endpoints disagree``.

What was not checked
--------------------

- ``make signoff`` was not run as a whole from a clean checkout. The release half is that of runs 10 and 11; the
  ECO half ran as ``make eco-signoff`` on a copy of the release build. Running the ECO stages in a fresh folder
  afterwards showed that the patch stage did not wait for the netlist edits; commit 6730ce6 makes them a
  prerequisite, which changes no result of this run.

- The lock check was not applicable in this worktree, which has no lock folder beside it.
- The hand-off views are those of release 1.0; the ECO has no ``[[rebuilt]]`` entries, and its views were not
  written.
- Mutant 95, ``u_crossbar.window_end`` stuck at 0, survived: no bench run overflows the staging store, so
  nothing in the sign-off bench needs the window-end mark. The white-box overflow runs, which do, were not run
  on the patched RTL.
- The rtl check proved 48,463 of 49,253 compare points and rests on 20,000 random cycles for 790 points in the
  lanes' multipliers.
- The setup slack at SS fell from +31.2 to +10.3 ps, and the router's own extraction reads it as -0.0 ps.
- The netlist ECO is not exactly reproducible. Its solver queries are limited in wall-clock time (500 ms to
  merge two nets, 2 s to reuse one), so a busier machine gives up on other queries. A later run on the same
  inputs, beside other jobs, added 2,223 cells and removed 296 instead of 2,389 and 299. A rebuilt ECO then
  differs from this one, and its frozen exceptions must be written again with ``make eco-frozen``.
