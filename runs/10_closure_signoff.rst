Overflow recovery, post-route repair stage and the closure sign-off
====================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8 THREADS=8`` was run on a clean checkout of commit cbb7726
with an empty ``build/``: synthesis to GDS, the hand-off views, the full sign-off and the project's own checks.
Against run 07 these things changed.

- The RTL of commit ee5e53a makes an overflow of the soft-bit staging store or the completion queue recoverable
  (review finding B1). A word that finds no entry loses only the LLRs that it brings, a completion that the full
  queue cannot take is counted without a write, and three lost entries hold the key and mask of a word that is
  still waiting for its other parts. STATUS[7] and the carrier's bit in STATUS[3:0] are set, and the block goes
  on.
- The flow has the post-route repair stage ``5_3_eco`` between detailed routing and fill (run 09).
- ``make signoff`` builds the hand-off views first, and the sign-off configuration proves the committed views in
  ``handoff/`` equal to them (``[[rebuilt]]``).
- The limits hold the frozen die area as a goal (36,740 to 36,744 um2).

A second version of the recovery (commit 35dccfa on its own branch) was not taken. It moves the piece marks of an
overflowed word off the store's placement result, because synthesis estimated that path 28 ps over the clock. The
layout of ee5e53a showed no such miss: the router's extracted setup slack at the slow corner was 24.0 ps, as in
run 07 (24.2 ps), and sign-off's 31.2 ps, so the second version's 784 more cells buy nothing. The white-box
overflow runs pass on ee5e53a (``make whitebox-overflow``: store of 21 entries and one-word queue, each with the
next case exact).

Synthesis gave 62,347 cells (starting utilisation 48.17% in the frozen outline). The post-route repair found
nothing failing on the extracted routes and passed the routed database on unchanged:

::

  ECO, before repair: slow setup 24.0 ps, hold 27.5 ps
  ECO, before repair: fast setup 211.1 ps, hold 12.0 ps
  ECO, before repair: slow_shift setup 455.1 ps, hold 27.5 ps
  ECO, before repair: fast_shift setup 691.7 ps, hold 12.0 ps
  ECO, before repair: 0 failing
  ECO: nothing fails (setup margin 0 ps, hold margin 0 ps), build/flow/5_2_route.odb kept unchanged

Sign-off
--------

The sign-off command ran for 63 minutes with 8 cores and ended ``SIGNOFF PASS``:

::

  PASS  rebuilt      8 of 8 items passed, 6 s
  PASS  lvs          7 of 7 items passed, 732 s
  PASS  equiv        6 of 6 items passed, 960 s
  PASS  slack        45 of 45 items passed, 1437 s
  PASS  bench        16 of 16 items passed, 2028 s
  PASS  gatesim      24 of 24 items passed, 2389 s
  PASS  ir           2 of 2 items passed, 2810 s
  PASS  drc          3 of 3 items passed, 2936 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 44426 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3052 s
          note: survivor 2 (all): rtl/dmp_staging_store.sv:662: u_softbit.u_staging_store.g_completion[4].value[27] inverted
          note: survivor 5 (all): rtl/dmp_clock_gate.sv:10: ... test_enable inverted at pin SE of u_softbit.u_staging_store.g_entry[17].u_key_gate.u_cell
          note: survivor 23 (all): rtl/dmp_sram_256x128.sv:12: u_softbit.g_queue[1].u_write_queue.pop stuck at 1 at pin we_in of u_softbit.u_sram1.u_macro
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hoorn_dmp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks that followed passed: scan shift through 16 chains of 1,001 to 1,002 flops, the four-state runs
(five on the RTL and five on the routed netlist, each reset alone in mid-traffic among them), SLVT share 8.7% of
78,055 cells, outline and scan balance of the final layout, the white-box checks, 40 of 40 view checks and the
register-file port figures.

==============================  ====================  ====================
Figure                          Run 07                Run 10
==============================  ====================  ====================
synthesised cells               62,676                62,347
placed cells                    73,584                74,022
cell area                       12,100 um2            12,197 um2
utilisation after routing       54.9%                 55.2%
setup, func, SS / TT / FF       31.2 / 147.1 / 204.4  31.2 / 157.6 / 213.2
hold, func, SS / TT / FF        33.2 / 19.7 / 11.8    27.3 / 20.5 / 11.6
setup, shift, SS                514.4                 504.8
hold, shift, SS / TT / FF       24.3 / 13.6 / 9.5     27.3 / 20.5 / 11.6
clock skew, slew, port skew     45.4, 25.6, 16.5 ps   32.7, 29.8, 14.8 ps
IR drop, VDD / VSS              1.35 / 1.25%          1.46 / 1.28%
power on the workload           73.2 mW               73.5 mW
wire length                     509,265 um            511,392 um
router and DRC markers          0, 0                  0, 0
mutants caught                  26 of 30, 20 of 20    27 of 30, 20 of 20
lines, branches covered         99.86%, 99.38%        99.86%, 99.38%
==============================  ====================  ====================

Slacks are in ps. The synchroniser-reset mutant of run 07 is now caught by the ``resets`` run, whose one-edge core
reset in test mode between the port's request and the core's acknowledge must abort the access. The three
survivors are argued in the test notes: completion-queue slot 4 is never reached (the search found 4 words at
most), store entry 17 is taken only when bank 1 holds 9 pieces (the search found 8), and SRAM 1's write enable held
during a read writes a row that the same read frees. The two lines that no run covers
(``dmp_staging_store.sv`` 672 and 673) are the completion queue's overflow, which only a smaller queue reaches
(``make whitebox-overflow``), and so is one of the three branches. The other two (lines 123 and 191, a fragment of
channel B that joins channel C's word) were not covered in run 07 either.

The drop rose from 1.35 to 1.46% on VDD. Its worst point is a leaf clock buffer of lane 1 near the south edge
(148.4, 9.5 um).

DRC over more windows
---------------------

Sign-off's DRC deck cuts 80 of the die's 400 windows of about 10 um, drawn by a seed and weighted toward the windows
that hold more wires. Eight more draws ran on the GDS of this run, each as ``signoff run signoff/hoorn_dmp.toml
--only drc --seed N -j 2 --out build/drc_final_seedN``, four side by side during the sign-off and four after it, and
``scripts/drc_windows.py`` counted the windows that the draws cut from the cut files of each run.

======  ========  ==========================  ===========================
Seed    Windows   Judged markers              Markers of stock rules
======  ========  ==========================  ===========================
0       80        0                           44,426 in 15 rules
1       80        0                           46,236 in 13 rules
2       80        0                           45,784 in 13 rules
3       80        0                           45,733 in 15 rules
4       80        0                           45,145 in 14 rules
5       80        0                           44,783 in 14 rules
6       80        0                           45,562 in 14 rules
7       80        0                           45,308 in 13 rules
8       80        0                           46,621 in 13 rules
all     268       0
======  ========  ==========================  ===========================

The first five draws cut 221 of the 400 windows (55.2%), all nine 268 (67.0%). Each draw favours the windows with
more signal wires, so the draws overlap more and more, and the 132 windows that none of them cut are among those
with fewer wires. Which they are was not listed.
Seeds 1 and 2 had also run on run 07's GDS (134 of 400 windows together, no judged marker). No marker was found,
so nothing was fixed. The remaining windows are not checked.

Worst paths
-----------

``make -j3 worst-paths`` on this layout with sign-off's parasitics gives the same worst slacks as sign-off (setup
31.2 ps in ``func`` at SS, hold 11.6 ps in ``func`` at FF). The five worst setup paths:

========  =========================================  =======================================================  ======  =======  ======  =======
Slack ps  Start                                      End                                                      Depth   Path ps  Wire %  Skew ps
========  =========================================  =======================================================  ======  =======  ======  =======
31.2      ``u_lane0.samples2[1]``                    ``u_lane0.product_ii3[0][20]``                           20 (3)  765.5    1       -55.4
32.1      ``u_lane0.equalized6[1][1]``               ``u_lane0.scaled7[1][24]``                               21 (2)  772.2    1       -49.4
33.6      ``u_lane0.samples2[1]``                    ``u_lane0.product_ii3[0][15]``                           19 (3)  761.0    0       -54.4
33.6      ``u_rotator.gen_trp[1].u_path.cos3[2]``    ``u_rotator.gen_trp[1].u_path.q_cos4[1][21]``            23 (3)  786.6    1       -49.8
34.2      ``u_softbit.u_staging_store.open_key[8]``  ``u_softbit.u_staging_store.g_entry[10].mask_value[7]``  22 (4)  770.9    2       -48.2
========  =========================================  =======================================================  ======  =======  ======  =======

Every one is a deep arithmetic or compare path of 19 to 23 cells inside one unit, with almost no wire delay and a
capture clock 48 to 55 ps earlier than the launch clock, because launch and capture sit behind different stage
clock gates of their unit. The skew, not the logic, takes the margin: the paths themselves are 765 to 787 ps of
the 862 ps that the period leaves after the 27 ps uncertainty. The fifth is the staging store's key compare into
an entry's mask register, which now also compares the three lost entries; it has 34.2 ps.

The worst hold paths are scan hops from one flop's ``QN`` to the next flop's ``SI`` with no cell between them,
11.6 to 12.9 ps in ``func`` and 13.9 to 14.6 ps in ``shift`` at FF, all within a few ps of the 10 ps margin to
which the flow repairs hold, so that margin sets them.

To recover setup margin, you would balance the clock branches behind the stage gates of the lanes and the rotator
first (about 25 ps of real skew cost on each worst path), then move the lanes' adders to SLVT (8.7% of the 28%
allowed is used). None of this was run.

Not checked
-----------

The whole layout was not checked by the DRC deck (132 windows were not cut by any of the nine draws). The white-box overflow runs are not
part of ``make signoff``; they ran separately on the RTL of ee5e53a. The SRAMs' timing, power and the drop rest
on their abstract views and are estimates.
