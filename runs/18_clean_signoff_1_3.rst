Release 1.3 from a clean checkout, and CI's flow group on the delivered RTL
============================================================================

Run 17 signed release 1.3 off from the working checkout's build. This record gives ``make signoff`` on a clean
checkout of release 1.3, and the flow group that ``make ci`` now runs on the delivered RTL.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran twice on a fresh clone, beside the project folder so that the sign-off command compares
the lock, with ``build/`` a link to an empty cache folder, at the flow's fixed eight threads. Each run builds
release 1.0's layout from synthesis to GDS and its views (the frozen table's start), then release 1.3's layout
from the patched RTL in ``build/r13``, release 1.3's views, the sign-off command on release 1.3 and the own
checks.

First run, commit 075f38f: 17:11 to 19:05 UTC (1 h 54 min 39 s), exit 2. The sign-off command ended
``SIGNOFF PASS`` with 31 checks. Every own check passed but the hand-off SDC check
(``make r13-handoff-sdc-check``), which failed on two of 98 slacks:

::

  handoff-sdc: FAIL func  ff     wgt   input_setup     271.049     -0.015     +2.025  2.030
  handoff-sdc: FAIL shift ff     wgt   input_setup    2782.803     -0.016     -0.222  0.226
  handoff-sdc-check: FAIL, 2 slacks differ, 0 other faults
  r13 own checks: FAIL: r13-handoff-sdc-check

The check then held the committed stand-alone file, read one corner a session, to the project's constraints
read with ss and ff in one session, to 0.005 ps. Run again on the same build it failed alike. The path is
``wgt_valid`` to ``u_weight_store.load_count[1]``. At ff, the rising slew at the output of the XOR2 cell
``u_weight_store._0905_`` reads 22.66 ps with both corners loaded and 23.93 ps with ff alone, with the same
slew at its input on that path. Read with both corners loaded, the stand-alone file gives the project's two-corner reading
exactly (all 56 lines of the functional report equal, 271.064 ps on that path), and read with ff alone it gives
271.049 ps in ``openroad`` as in ``sta``. The file is faithful; the two readings differed only in the corners
loaded. The check (commit a627d0c) now also reads the stand-alone files with both corners in one session and
compares each reading only with one of the same corners: two-corner to two-corner to 0.005 ps, one corner to
one corner within the reference pins' gap, as before. On the first run's build it passed (98 slacks, no
difference to the two-corner reading), and ``make r13-handoff-sdc-check-bad`` (new) refused the functional
file with a 401 ps weight-load budget at both corners, by 1.000 ps against the two-corner reading, and nothing
else.

Run 17's record lists no run of the hand-off SDC check on the committed ``handoff/1.3``; in its earlier form
the check fails on this layout.

Second run, commit a627d0c: 20:13 to 22:13 UTC (1 h 59 min 34 s), exit 0, with ``.ci/run`` beside it for its
first eight minutes. The sign-off command ended ``SIGNOFF PASS`` with 31 checks, and every own check passed.

The sign-off command's summary of the second run (``signoff run signoff/hoorn_dmp_13.toml -j 4``; the full
list of checks is in ``runs/18_clean_signoff_1_3/signoff.txt``):

::

  PASS  rebuilt      8 of 8 items passed, 1 s
  PASS  frozen       4 of 4 items passed, 256 s
  PASS  slack        45 of 45 items passed, 1287 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS hoorn_dmp_13: 31 passed; not applicable: antenna, levels, faults

``rebuilt`` compares the committed views in ``handoff/1.3`` with those that the run wrote, and ``record``
compares the run's figures with release 1.3's row of ``runs/signoff.csv``. The two runs' reports hold the
same 105 figures, all equal but the bench's simulation time, and every figure equals run 17's:

=====================================  ==========================================
Figure                                 Run 18, both clean checkouts
=====================================  ==========================================
setup, func / shift at SS              +13.1 / +513.6 ps
hold, func and shift, SS / TT / FF     +28.6 / +21.5 / +12.3 ps
clock skew, port skew at SS            58.5 ps, 30.0 ps
clock slew at TT                       23.9 ps
static IR drop, worst rail             1.34% (estimate)
power on the workload                  76.8 mW (estimate)
standard cells, synthesised / layout   79,117 / 78,855 (16,482 um2)
utilisation by sign-off's count        67.4%
router violations, DRC markers judged  0, 0 (the sign-off's own draw of windows)
throughput, workload / long window     2.0 / 2.0 REs a cycle
mutants, all / control                 90% (27 of 30), 95% (19 of 20)
coverage, lines / branches             99.61% / 98.49%
=====================================  ==========================================

The own checks of the second run (``make r13-own-checks``) all passed: scan shift of 16 chains, four-state
runs on the RTL and the routed netlist, SLVT share, floorplan and scan against release 1.0's floorplan,
register-file ports, white-box, overflow runs, long window at three depths, window table and queue sizes,
views, and the hand-off SDC check (98 slacks).

::

  r13 own checks: PASS (r13-scan-sim r13-xstate r13-xstate-netlist r13-slvt r13-floorplan r13-regfile-ports
    r13-whitebox r13-whitebox-overflow r13-long-window r13-whitebox-windows r13-views-check r13-handoff-sdc-check)

CI's flow group on the delivered RTL
------------------------------------

Until this run, ``make ci`` synthesised and placed only ``rtl/``. ``make r13-ci-flow`` now runs the same flow
group on the patched copy in ``build/r13/flow``: synthesis through global placement and scan stitching, the
flow's checks in both modes (constraints that name nothing, unconstrained endpoints, unclocked registers,
loops, macros, legal placement, supply pins), the floorplan and scan check, the proof of the placed netlist
against the patched RTL and ``signoff run signoff/hoorn_dmp_13.toml --early`` on the placed DEF. As in the
final layout's floorplan check, the starting utilisation is taken from release 1.0's floorplan, which sized
the frozen outline; pins, macros, straps, layers, chains and their balance are judged on the new placement.
``make ci`` runs it beside the function groups and the flow group of ``rtl/`` (``-j 4``).

In the working checkout at commit 3ee6fea, ``make r13-ci-flow`` passed in 243 s from an empty build, with
release 1.0's synthesis and floorplan: SLVT share 10.2% of 79,117 cells, both modes' checks clean, the
floorplan check with 48.17% at the start and 16 chains of 1,442 to 1,443 flops, the proof equivalent, and
the early sign-off's lock, placement (taps), exceptions, constrained and sdc checks passed.

On a fresh clone of commit 3ee6fea with an empty home folder and an empty build, ``.ci/run`` passed (exit 0)
in 520 s, while the first clean-checkout sign-off above was running its own checks beside it, and on a fresh
clone of commit a627d0c in 469 s, while the second was laying out release 1.3.

To see the group fail, a clone of commit 3ee6fea had four lines added to the new file of
``eco/window_queue.patch`` (``rtl/dmp_ready_queue.sv``), a kept register clocked by the queue's ``out_valid``,
which no clock of the constraints reaches:

::

  // broken copy: a register clocked by a data signal, which no clock of the constraints reaches
  (* keep *) logic probe;
  always_ff @(posedge out_valid) probe <= ~probe;

The register drives nothing, so the function is unchanged: on that clone the four-state runs and their broken
copies, both function groups (bench, coverage and mutants on the patched copy) and the flow group of
``rtl/`` passed. ``.ci/run`` with an empty home folder failed (exit 2, 399 s) at the functional-mode check of
the patched RTL's placement, which found one unclocked register pin (``u_softbit.u_ready_queue.probe``) and
three unconstrained endpoints, the new register's data and scan inputs and the scan input of the queue entry
that the chain puts behind it (the router's report is in ``tools/logs/ci_flow_unclocked_register.txt``):

::

  Check: timing setup not clean
  Check: func FAIL, 1 failures
  make[1]: *** [flow/release13.mk:80: r13-ci-flow] Error 2
  make: *** [Makefile:148: ci] Error 2

The proof step was given a bad input as well. On the fresh clone after ``.ci/run``, ``tools/equiv.sh``
compared release 1.3's placed netlist (``build/r13/flow/3_3_legalise.v``, with its own synthesis hints) with
``rtl/`` without the patches, a reference that it does not implement, by the one-off command
``make --eval 'equiv-bad: ; EQUIV_SECONDS=$(EQUIV_SECONDS) SYNTH_DIR=build/r13/flow/synth $(EQUIV_RUN)
build/r13/flow/3_3_legalise.v build/equiv_bad' equiv-bad``. The checker found 7,557 registers without a
partner and no proof, and ended undecided after 191 s, which the script counts as a failure
(``tools/logs/equiv_unpatched_reference.txt``):

::

  equiv: FAIL, exit 2 (only 0 is a proof)

Not run or unchecked
--------------------

- The early sign-off on the patched RTL was not seen to fail on a bad input; its checks are the sign-off
  command's. The proof's bad input above is a wrong reference, not a netlist that differs from its RTL in a
  few gates, and the checker answered it undecided, not with a counterexample.
- The sign-off DRC ran its own draw of windows only, as in run 17.
- Both times of ``.ci/run`` (520 and 469 s) were taken with a clean-checkout sign-off running beside it.
- The hand-off SDC check's present form was run on release 1.3's views only, not on release 1.0's
  (``make signoff-1.0``).
