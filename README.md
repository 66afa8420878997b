# Hoorn-DMP

Hoorn-DMP is the multi-TRP PDSCH demapper of a 5G NR handset modem. It takes
two data REs a cycle from the channel estimator for up to four FR2 carriers,
combines the two receive antennas with phase-corrected weights, demaps QPSK to
256QAM to 8-bit max-log LLRs, places them at their codeword positions for FDM
schemes A and B, and streams them out as 128-bit words. It is one flat ASAP7
macro at 1.125 GHz with two 256x64 weight SRAMs and four 256x128 soft-bit
SRAMs.

![Routed layout](doc/images/routed.png)

## Status

This is release 1.3: a new layout, in the frozen outline, of the RTL with
the mend of the window table. Release 1.2 held the input for hundreds of
cycles after a long window while the output was taking words (1.64 REs a
cycle on the case `long_window`); release 1.3 sustains 2.0 REs a cycle there
at `RF_DEPTH` 8, 16 and 24, with every word exact. Its RTL is `rtl/` with
`eco/overflow.patch` and `eco/window_queue.patch`, which `make` applies to a
copy in `build/r13/src`.

What changed, and why (run 17, `runs/17_window_queue.rst`): the window table
held each window until the reader took it, one word a cycle, so a window of
384 words kept its slot for 384 cycles while the short windows behind it
filled the other seven and the input stopped. The table now frees a slot once
the window's words have landed, a ready-window queue of 288 windows holds the
complete windows for the reader, and the table has 16 slots. The queue adds
about 13,000 cells, more than an ECO on the routed layout can place, so the
block is laid out again with release 1.0's flow and settings
(`flow/release13.mk`, `build/r13`), signed with `signoff/hoorn_dmp_13.toml`
(the release's limits, a `[frozen]` table that keeps release 1.0's ports,
pins, pin order and outline, and a clock-slew goal). Its hand-off views are in
`handoff/1.3`.

Release 1.3 is signed off by run 18 (`runs/18_clean_signoff_1_3.rst`):
`make signoff` on a clean checkout of commit a627d0c with an empty `build/`,
in a clone beside the project so that the lock is compared, built release
1.0's and release 1.3's layouts, ended `SIGNOFF PASS` with 31 checks in both
modes at every corner (the committed views and the recorded figures equal
to the rebuilt ones), and its own checks passed. Its figures equal those of
run 17 (`runs/17_window_queue.rst`): `make r13-signoff` in the working
checkout at commit ecc0732 and the release run at commit 6f8fffe, which also
ended `SIGNOFF PASS` with 31 checks.

The ECO stages of releases 1.1 and 1.2 (`flow/functional_eco.mk`,
`flow/clock_eco.mk`) stay in the tree but are out of `make signoff` and CI,
which release 1.3 does not need. They run, and rebuild releases 1.0, 1.1 and
1.2 bit for bit, at commit ddf6bf7, the last commit of release 1.2.

Release 1.2 stays valid as released: release 1.1's layout with a clock ECO
that restored the clock tree's balance (clock skew 32.1 ps, port skew 14.4
ps, clock slew 31.4 ps), from run 16 (`runs/16_clock_eco.rst`), with release
1.1's function.

Release 1.1 stays valid as released. Its figures come from run 15
(`runs/15_release_1_1.rst`): `make signoff` on a clean checkout of commit
77329e0 and the release run at commit 5c31376. `make eco-finish` on any later
commit rebuilds it, and `make signoff` checks that its DEF, GDS and views come
out equal to the released ones (`signoff/released_layouts.sha256`,
`handoff/1.1/MANIFEST`); `make signoff-1.1` signs it off in full.

Release 1.0 stays as it was released. Its figures come from run 10, `make
signoff` on a clean checkout of commit cbb7726, and from the release run 11 at
commit 7da1671 (`runs/10_closure_signoff.rst`, `runs/11_release.rst`). `rtl/`
and the release flow are unchanged, so `make finish` on any later commit
rebuilds it, and `make signoff` checks that its DEF, GDS and views come out
equal to the released ones; `make signoff-1.0` signs it off in full.

The ECO's cells are highlighted below (`make eco-picture`, run 15). The RTL
change is `eco/overflow.patch`, which `make` applies to a copy in
`build/eco/src`, with the fix of the design review's finding V1. The ECO's
stages are in `flow/functional_eco.mk`: synthesis of the patched RTL, a
netlist ECO that copies the changed registers' cones into the routed netlist
and removes dead gates, placement of the new cells among locked released
cells, repair, incremental routing of the touched nets, fill and GDS. Its
sign-off configuration is `signoff/hoorn_dmp_eco.toml`, with the release's
limits, a `[frozen]` table against the release 1.0 layout and goals on the
patch's size. Its hand-off views are in `handoff/1.1`.

![ECO cells on the release layout](doc/images/eco.png)

The RTL was frozen at commit 16bd6d7 with the outline, a die of 242.568 x
151.470 um (core 238.248 x 147.150 um), which the limits now hold as a goal.
One change followed, with its reason: commit ee5e53a makes an overflow of the
soft-bit staging store or completion queue recoverable (review finding B1).
The ECO of release 1.1 is the second. Release 1.2 changes no RTL. The mend
of the window table in release 1.3 (`eco/window_queue.patch`, review findings
W1 to W3) is the third.

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

The first table is release 1.0's. Figures come from run 10 unless the row
names another run or command. The specification's limits are in
`signoff/hoorn_dmp.limits.toml`. Release 1.3's table follows it.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.8 ps, slack >= 0 | +31.2 ps (func), +504.8 ps (shift) | sign-off, runs 10 and 11 |
| hold at SS, TT and FF, 8 ps | slack >= 0 | +27.3, +20.5, +11.6 ps in both modes | sign-off, runs 10 and 11 |
| register-port clock | 4 ns, asynchronous | met; crossings bounded and checked | sign-off (slack, crossings) |
| port budgets (356, 400, 444 ps, 2 ns) | from the mean clock arrival | met; sdc, constrained and clocks pass | sign-off |
| throughput | 2 REs a cycle, no bubbles | 2.0000 REs a cycle | bench run workload |
| latency, accepted RE to soft-bit buffer | <= 14 cycles | 12 cycles (SRAM write 13 to 17) | `make whitebox`, run 10 |
| register-file read | one cycle, written in n readable in n+1 | one cycle; n+1 shown by the directed bench | `make whitebox`, run 10 |
| register-file ports, worst slack | reported | see the table below; 1,806 cells, 348.3 um2 | `make regfile-ports`, run 10 |
| bit-exact against the Python model | every word | 12 of 12 bench runs pass | sign-off bench |
| soft-bit staging size | no overflow | worst case found 9 of 9 entries in one bank, 23 of 27 in the store, 4 of 5 queued; none overflows | `make bound-search`, bench run `store_bound` |
| soft-bit overflow | recoverable (review finding B1) | store of 21 entries and a one-word queue recover, next case exact | `make whitebox-overflow` on the RTL of ee5e53a |
| standard cells | about 50,000, corrected to about 63,000 synthesised at `RF_DEPTH` 8 | 62,347 synthesised; 74,022 placed (12,197 um2) with scan, clock tree and repair | synthesis, sign-off |
| `RF_DEPTH` | 8 to 24, nearest the estimate | 8; throughput 2.0 at 8, 16 and 24 | `make whitebox` |
| SLVT share | <= 28% of cells | 8.7% of the final netlist's 78,055 cells | `make slvt-final` |
| outline | 1.6:1 at 48% starting utilization | die 242.568 x 151.470 um (1.601, 36,742 um2), 48.17% at the start, 55.2% after routing | `make floorplan-final`, sign-off goals |
| scan | 16 chains within 5% | 16 chains of 1,001 to 1,002 flops; all shift | `make floorplan-final`, `make scan-sim` |
| unknown control outputs after reset | none | none on the RTL and the routed netlist, three release orders and each reset alone in mid-traffic; four broken copies found | `make xstate xstate-netlist xstate-bad` |
| layers | signals M1 to M7, power M8 and M9 | held | sign-off routing, `make floorplan-final` |
| static IR drop | <= 2% per rail, 4 mW per SRAM | 1.46% VDD, 1.28% VSS (estimate, 7.2 mW per SRAM) | sign-off |
| SRAM area | 7,022 um2 | 7,022.4 um2 | sign-off goals |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off |
| DRC, LVS | no error beyond a stock block's | 0 judged markers in nine draws of 80 windows (268 of 400 windows); 0 router markers; LVS passes (SRAMs as black boxes) | sign-off, `--only drc --seed 1` to `8` |
| clocks | skew, slew, port skew | 32.7 ps skew, 29.8 ps slew, 14.8 ps port skew | sign-off |
| power | reported | 73.5 mW on the workload, 43.2 mW of it in the SRAMs (estimate) | sign-off |
| coverage | 90% lines and branches | 99.86% lines, 99.38% branches | sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; 40 of 40 view checks; 8 of 8 committed views equal to the built ones | `make views views-check`, sign-off rebuilt |

Release 1.3 against the same targets, from run 17 (`make r13-signoff` at
commit ecc0732 and the release run), equal in run 18 (`make signoff` on a
clean checkout of a627d0c); signed with `signoff/hoorn_dmp_13.toml`:

| Target | Specification or goal | Release 1.3 (runs 17 and 18) | Release 1.2 (run 16) |
| --- | --- | --- | --- |
| throughput after a long window (`long_window`) | 2 REs a cycle at `RF_DEPTH` 8 to 24 | 2.0000 at 8, 16 and 24 (`make r13-long-window`) | 1.6449 at 8, 16 and 24 |
| throughput, workload | 2 REs a cycle | 2.0000 | 2.0000 |
| latency, accepted RE to soft-bit buffer | <= 14 cycles | 12 cycles (`make r13-whitebox`) | 12 cycles |
| register-file read | written in n, readable in n+1 | shown (`make r13-whitebox`) | shown |
| setup at SS, func / shift | slack >= 0 | +13.1 / +513.6 ps | +13.8 / +504.9 ps |
| hold at FF, both modes | slack >= 0 | +12.3 ps (+28.6 at SS, +21.5 at TT) | +9.3 ps |
| clock skew, port skew at SS | reported (release 1.2's goals 40 and 20 ps) | 58.5 ps, 30.0 ps (limit of the check 44.4 ps) | 32.1 ps, 14.4 ps |
| clock slew at TT | limit 60 ps, goal <= 35 ps | 23.9 ps | 31.4 ps |
| frozen ports, pins, pin order, outline | unchanged from release 1.0 | 4 of 4 | 9 of 9 (with placement, clock tree, M8, M9) |
| scan | 16 chains within 5% | 16 chains of 1,442 to 1,443 flops; all shift (`make r13-scan-sim`) | 1,001 to 1,022 |
| outline, starting utilization | 48% at RTL freeze | outline unchanged (48.17% with release 1.0's netlist); release 1.3's netlist fills 57.3% at the start, 67.4% after routing | 48.17%, 55.2% (release 1.0) |
| standard cells | about 50,000 (corrected to 63,000 synthesised) | 79,117 synthesised, 78,855 in the layout (16,482 um2) | 64,627, 77,051 |
| SLVT share | <= 28% of cells | 7.0% of the final netlist's 101,266 cells (`make r13-slvt`) | 8.7% |
| static IR drop, power | <= 2% per rail; reported | 1.30% VDD, 1.34% VSS; 76.8 mW (estimates) | 1.46%, 73.9 mW |
| mutants, coverage | 85% of 30, 70% of 20; 90% | 27 of 30, 19 of 20; 99.61% lines, 98.49% branches | 27 of 30, 19 of 20 |
| DRC, LVS | no error beyond a stock block's; pass | 0 judged markers in the sign-off's draw, 0 router markers; pass | pass, pass |
| own checks | pass | pass in run 18: scan shift, four-state, SLVT, floorplan, register-file ports, white-box, overflow runs, long window, windows, views, hand-off SDC | pass |

Release 1.2 against the same targets and its own goals, from run 16
(`make signoff` at commit cff5b55 and the release run at 5fa9496; the clock ECO signed with `signoff/hoorn_dmp_eco12.toml`):

| Target | Specification or goal | Release 1.2 (run 16) | Release 1.1 (run 15) | Release 1.0 (run 10) |
| --- | --- | --- | --- | --- |
| clock skew, SS / TT / FF | goal <= 40 ps | 32.1 / 25.6 / 22.9 ps | 113.6 / 83.3 / 66.3 ps | 32.7 / 25.7 / 22.9 ps |
| port skew, worst mode, SS / TT / FF | goal <= 20 ps | 14.4 / 10.1 / 8.2 ps | 96.4 / 69.3 / 54.5 ps | 14.8 / 10.3 / 8.3 ps |
| clock slew at TT | limit 60 ps, goal <= 35 ps | 31.4 ps | 40.0 ps | 29.8 ps |
| setup at SS, func / shift | slack >= 0; goal >= release 1.1's | +13.8 / +504.9 ps | +12.8 / +504.9 ps | +31.2 / +504.8 ps |
| hold at FF, both modes | slack >= 0; goal >= release 1.1's | +9.3 ps (+22.8 at SS, +16.2 at TT) | +7.3 ps | +11.6 ps |
| patch: cells added / removed, nets rerouted | goals <= 300 / <= 300, 7 to 2,000 | 10 / 0 (hold buffers), 522; 38 resized, 23 moved | n/a | n/a |
| useful skew | none, unless listed in `doc/flow.rst` | none | n/a | none |
| frozen ports, pins, outline, placement, clock tree, M8 and M9 | unchanged but for listed exceptions | 9 of 9 (23 placement and 18 clock-tree exceptions) | 9 of 9 | n/a |
| equivalence to the patched RTL | proved | proved (equiv and rtl, and `make eco12-equiv`) | proved | n/a |
| IR drop, power | <= 2%; reported | 1.46%, 73.9 mW | 1.46%, 73.9 mW | 1.46%, 73.5 mW |
| DRC, LVS | no error beyond a stock block's; pass | 0 judged markers in 80 windows, 0 router markers; pass (SRAMs as black boxes) | pass, pass | pass, pass |
| own checks | pass | pass: scan shift of 16 chains, four-state, equivalence, SLVT, floorplan, register-file ports, white-box and overflow runs, views, hand-off SDC | pass | pass |

Release 1.1 against the same targets and the ECO's own goals, from run 15
(`make signoff` and the release run; the ECO signed with
`signoff/hoorn_dmp_eco.toml`):

| Target | Specification or goal | Release 1.1 (run 15) | Release 1.0 |
| --- | --- | --- | --- |
| setup at SS, func / shift | slack >= 0 | +12.8 ps / +504.9 ps | +31.2 / +504.8 ps |
| hold, both modes | slack >= 0 | +7.3 ps at FF (+18.5 at SS, +13.5 at TT) | +11.6 ps at FF |
| equivalence to the patched RTL | proved | proved (equiv and rtl) | proved to its own RTL |
| cells added / removed / resized, nets rerouted | goals: 6,000 to 8,000 / 3,300 to 4,000 / none, 14,000 to 20,000 | 6,630 / 3,611 / 483, 15,345 | n/a |
| released cells moved | only those that the patch resizes, listed as frozen exceptions | 486 (318 of them back at their released size) | n/a |
| frozen ports, pins, pin order, outline, placement, clock tree, M8 and M9 | unchanged but for the listed exceptions | 9 of 9 items pass | n/a |
| new flops | scan flops in 16 chains within 5% | 93, chains of 1,001 to 1,022 | 1,001 to 1,002 |
| soft-bit overflow | recovery at any count, words as the overflow table states | 8 of 8 white-box runs, the 18-entry store passes, sweep race bench passes | fails at a store of 18 |
| placed cells, cell area | about 50,000 (corrected to 63,000 synthesised) | 77,041, 12,547 um2 | 74,022, 12,197 um2 |
| clock skew, clock slew, port skew | slew <= 60 ps; reported | 113.6 ps, 40.0 ps, 96.4 ps | 32.7 ps, 29.8 ps, 14.8 ps |
| IR drop, power | <= 2%; reported | 1.46%, 73.9 mW | 1.46%, 73.5 mW |
| mutants, coverage | 85% of 30, 70% of 20; 90% | 27 of 30, 19 of 20; 99.74%, 99.22% | 27 of 30, 20 of 20; 99.86%, 99.38% |
| DRC | no error beyond a stock block's | 0 judged markers; 301 of 400 windows in 19 draws | 268 of 400 windows, 0 |
| LVS | pass | pass (SRAMs as black boxes) | pass |

The sign-off command adds the specification's 4 mW to each SRAM's own Liberty
power (about 3.2 mW on the workload), so the drop is judged with more current
than the specification assumes.

Register-file ports with sign-off's parasitics (ps):

| Port | Setup, func, SS | Hold, func, FF | Hold, shift, FF | Worst setup path |
| --- | --- | --- | --- | --- |
| read 0 | +196.8 | +37.5 | +37.5 | `u_input.stage_entry[2]` to `u_lane0.current1[19]` |
| read 1 | +188.8 | +37.3 | +37.3 | `u_input.stage_entry[8]` to `u_lane0.next1[6]` |
| read 2 | +203.4 | +39.5 | +39.5 | `u_input.stage_entry[13]` to `u_lane1.current1[37]` |
| read 3 | +188.2 | +39.4 | +39.4 | `u_input.stage_entry[16]` to `u_lane1.next1[22]` |
| write 0 | +384.4 | +26.3 | +26.3 | `u_rotator.gen_trp[0].u_path.write_enable` to `u_regfile.gen_entry[3].u_gate` enable |
| write 1 | +348.6 | +31.4 | +31.4 | `u_rotator.gen_trp[1].u_path.write_enable` to `u_regfile.gen_entry[7].u_gate` enable |

The register file has 1,806 cells and 348.3 um2: 512 storage flops (186.6
um2), 16 clock gates, 1,148 read-logic cells (153.1 um2) and 130 others
(`make regfile-ports`, run 10). The port paths are defined in the
specification.

## Closed and open

Closed, with the run that shows it: every bench run (all serious review
findings R1 to R7, the second review's cases S1 to S6 and the staging review's
B1 and B2, see `doc/design_review.rst`), mutants and coverage, equivalence of
the routed netlist to the synthesized one and to the RTL, gate-level
simulation of both netlists, power, IR drop, crossings, structure, DRC, LVS,
routing, grid, macros, electrical rules, clocks, constraints and slack in both
modes, the outline goal, the committed hand-off views, the recorded figures,
the scan shift and four-state simulations, the register-file port figures and
the views, and the stand-alone hand-off SDC (`make handoff-sdc-check`). The
size estimate is corrected to about 63,000 synthesised cells at `RF_DEPTH` 8
(about 74,000 placed), with each unit's cells against its booking in the
specification.

Closed by release 1.3 (run 17): two REs a cycle after a long window. The
input no longer waits for a window slot behind a window that the reader is
still reading: `make r13-long-window` gives 2.0000 REs a cycle at
`RF_DEPTH` 8, 16 and 24, where release 1.2's RTL gives 1.6449, and the new
layout is signed off in both modes at every corner with its own checks, from
a clean checkout (run 18). The design review of the change (W1 to W3) is in
`doc/design_review.rst`. CI checks the delivered RTL as it checks `rtl/`: the
sign-off function group and the four-state runs (run 17), and the flow group
through global placement with its checks, the proof and the early sign-off
(run 18).

Closed by release 1.2 (run 16): the clock tree's balance after the
functional ECO. Clock skew 32.1 ps, port skew 14.4 ps and clock slew 31.4 ps
meet the goals of 40, 20 and 35 ps, setup (+13.8 ps) and hold (+9.3 ps) are
above release 1.1's, and `doc/integration.rst` gives the clock table of each
release. The clean-checkout `make signoff`, with releases 1.0 and 1.1
rebuilt bit for bit, and the release run pass.

Closed by release 1.1 (run 15): the soft-bit overflow recovery holds at any
count of waiting words with lost LLRs. Release 1.0 stops with a store of 18
entries (`make whitebox-overflow-any` shows it failing there). With the patch,
the eight white-box overflow runs judge every word against the interface
specification's overflow table and pass, the 18-entry store passes, no run
needs a core reset, STATUS[7] and the carriers' bits show each loss, and the
next case is exact (`make whitebox-overflow whitebox-overflow-any
whitebox-overflow-faults`). The patch's review (findings V1 to V3, V1 fixed in
the patch) is in `doc/design_review.rst`. The ECO is signed off in both modes
at every corner, with equivalence to the patched RTL, and its own checks pass.

Open:

- Release 1.3's clock skew is 58.5 ps and its port skew 30.0 ps at SS,
  within the sign-off command's limits (port skew at most 44.4 ps) but above
  release 1.0's 32.7 and 14.8 ps. The latest sinks are the SRAM write
  registers behind their clock gates. A layout with the tree's skew bound at
  20 ps (`build/r13x`) was built and its clocks were not measured (run 17).
- Release 1.3's netlist fills 57.3% of the frozen outline at the start,
  against the 48% that sized the outline at RTL freeze; the floorplan check
  holds the outline with release 1.0's netlist (48.17%), as it did for the
  ECO releases. The ready-window queue's 6,314 flops are most of the growth.
- Release 1.3's DRC ran only the sign-off's own draw of windows (runs 17
  and 18).
- The queue's bound assumes windows that bring at most one word a cycle.
  With 256QAM windows of one 1-RB PRG, whose codewords end on padded words,
  the output limits the input and the queue or the ring fills first.
- With 16 table slots, a word that waits long in the completion queue can
  make the walker wait for a slot behind a run of three-RE windows
  (specification, Soft-bit buffer; review finding W2). No run showed it:
  `make whitebox-windows` found the table full (16 of 16) and no walker
  wait, and at most 17 cycles from a window's last beat to its release.
- No bench run comes near the queue's bound of 279 windows (43 at most),
  because the bench writes every register of a bank for each slot.
- Slots whose carriers each hold one 1-RB PRG (case `short_windows`) reach
  1.952 REs a cycle at `RF_DEPTH` 8, where four register-file entries a TRP,
  refilled eight cycles after release, cannot keep up with three-RE PRGs of
  one TRP, 1.987 at 16 and 1.993 at 24, with the walker never waiting for a
  window slot (`make whitebox-windows`, run 17). The throughput target names
  PRGs of 2 and 4 RBs.
- The 385-word window of review finding W3 is not among the committed cases,
  and the queue's pointer wrap is not reached by the sign-off bench.

- The register file is placed west of the lanes, not between them (review
  finding R8). Its ports meet timing (worst read setup +188.2 ps), and a
  strip between the lanes was worse at global route: worst read-port setup
  +112.4 against +160.0 ps, 4.1% more wire and 30.9 against 27.9% of the
  crossbar's tracks (run 08).
- No white-box overflow run meets the sweep race of finding V1: `make
  whitebox-overflow-race` fails with `the sweep race was not found` and
  stays as a listed miss. Only the staging store's unit bench shows the race
  and its fix.
- The mutant that holds `u_crossbar.window_end` at 0 survives the sign-off
  bench, which never overflows the full-size store. `make
  whitebox-overflow-mutants` shows the 18-entry store run catching it (the
  stall check ends the run), but that run is not part of the sign-off's
  mutant count.
- Three mutants survive without a test, each argued in the test notes:
  completion-queue slot 4 (4 words found at most), store entry 17 (bank 1
  found at 8 of 9) and SRAM 1's write enable held during reads (it writes a
  row that the same read frees).
- The sign-off DRC deck cuts windows of the die by a draw. On release 1.1's GDS the sign-off's own draw and eighteen more
  (seeds 9 to 26) cut 301 of the 400 windows (75.2%), with no judged
  marker (run 15). `runs/15_drc_uncut.txt` lists the 99 windows that no
  draw cut, with what they hold: 65 hold part of an SRAM, 69 hold no logic
  cell, and 30 hold logic. They are not checked. On release 1.0's GDS
  nine draws cut 268 windows.
- On release 1.2's GDS the sign-off DRC ran only its own draw of 80
  windows (no judged marker, run 16); the further draws that release 1.1
  had were not repeated. The clock ECO changed the wires of 522 nets.
- The netlist ECO compares endpoints on twelve draws of random patterns and
  proves an agreeing endpoint only when its cone reads other sources than
  before or a changed register, when it toggles rarely, or when its unit
  changed. An endpoint outside these groups whose function changed only under
  rare conditions would be missed by the ECO and found only by the sign-off's
  equivalence check, as five were in run 14.
- The router's timing and sign-off's differ on the ECO (+0.5 ps against
  +12.8 ps in run 15, -13.8 against +1.7 ps in run 14; the causes are in
  the next item), and the repair's outcome depends on small changes of its
  start (run 14).
- The flow's timer reads setup 10 to 19 ps lower than sign-off on the 20
  worst endpoints of release 1.2: 8 to 15 ps from the flow's extraction, and
  up to 8.1 ps from the router's own timer on the same wires, which reads
  some multi-input cells with several conditional arcs slower than OpenSTA
  (OpenSTA, one corner a session, gives sign-off's slack on all 40
  endpoints). Hold agrees within 1.6 ps. The repair's margins follow from
  this (run 16, `make timer-correlation timer-single`).
- The clock ECO's slew rule keeps a fixed 4 ps margin for a moved flop,
  whatever its wire, and relies on rounds of routing to catch a long one;
  at the end three leaves read up to 0.03 ps over the rule's limit on the
  flow's wires (31.4 ps at sign-off, goal 35).
- The hand-off SDC files name one reference pin a clock for every corner.
  Sign-off's own reading picks the pin nearest the mean at each corner
  alone, so a port slack of the hand-off files differs from it by up to
  0.33 ps in the functional mode and 2.05 ps in scan shift
  (`make handoff-sdc-check`, integration notes).

Known weaknesses of the own checks: the scan shift simulation has no timing
and no capture; the four-state runs use one case and one reset point, never
cut a register access by a core reset and never use `test_mode` or
`scan_en`; the views' three SPEFs share one RC model; the idle and shift power
figures are vectorless estimates.

Figures that rest on the SRAMs' abstract views (their timing, which is
typical-only, their power and the IR drop) are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests and the check that the committed test cases match their
generator, the four-state reset simulation and its check on broken copies on
`rtl/` and on the delivered RTL (the patched copy in `build/r13/src`), then
four groups side by side: the sign-off function checks on `rtl/`
(`signoff run signoff/hoorn_dmp.toml --only lock,design,bench,coverage,mutants`),
the same group on the delivered RTL
(`signoff run signoff/hoorn_dmp_13.toml --only lock,design,bench,coverage,mutants`),
and the flow group on each: synthesis through global placement and scan
stitching, the flow's constraint, endpoint, macro and supply checks in both
modes, the floorplan and scan check, the proof of the placed netlist against
its RTL and the early sign-off on the placed DEF, for `rtl/` in `build/flow`
with `signoff/hoorn_dmp.toml` (`make ci-flow`) and for the delivered RTL in
`build/r13/flow` with `signoff/hoorn_dmp_13.toml` (`make r13-ci-flow`, whose
floorplan check takes the starting utilisation from release 1.0's
floorplan, which sized the frozen outline). A later RTL fix that lands as a
patch in `flow/release13.mk` is checked the same way. A patch that breaks
the delivered RTL's function (run 17) or gives it an unclocked register
(run 18) fails `make ci`. `.ci/run` passed in 7.8 minutes on commit a627d0c
from a fresh clone with an empty home folder (run 18).

| Command | Result |
| --- | --- |
| `make ci` | everything that CI runs |
| `make sim` / `make sim TEST=resets` | the testbench runs of `design.json` in Verilator |
| `make whitebox` | register-file, latency and throughput checks inside the design |
| `make whitebox-overflow` | the staging store and completion queue made smaller until they overflow, every word judged against the overflow table, on the patched RTL |
| `make whitebox-overflow-any`, `-release`, `-faults`, `-mutants` | the 18-entry store on release 1.0 and with the patch, all runs on release 1.0, the staging store's unit benches, the surviving window-end mutant caught by the 18-entry store run |
| `make eco-finish` | the functional ECO of release 1.1 on the release layout: patched synthesis, netlist ECO, placement, repair, fill and GDS in `build/eco` |
| `make eco-signoff` | the sign-off command on the ECO, then its own checks (`make eco-own-checks`) |
| `make eco-frozen` | write the ECO's frozen exceptions from the released and the ECO's layout |
| `make eco-views`, `make eco-handoff` | the ECO's hand-off views in `build/eco/views`, and their committed copies in `handoff/1.1` |
| `make bound-search`, `make whitebox-bound` | worst-case search of the staging store's cycle model, and the bound case on the RTL |
| `make synth`, `make place` | synthesis, and the flow through legal placement, in `build/flow` |
| `make cts route eco finish` | clock tree, routing, post-route repair, fill and GDS |
| `make signoff` | build release 1.3 and release 1.0 (the frozen table's start) side by side, then sign off release 1.3 with its own checks (`make r13-signoff`) |
| `make r13-sources`, `make r13-finish` | the patched copy in `build/r13/src`, and release 1.3's layout from synthesis to GDS in `build/r13/flow` |
| `make r13-signoff`, `make r13-own-checks` | the sign-off command on release 1.3, then its own checks |
| `make r13-views`, `make r13-handoff`, `make r13-picture` | release 1.3's views, their copies in `handoff/1.3`, the routed picture |
| `make r13-long-window`, `make long-window` | the `long_window` case at `RF_DEPTH` 8, 16 and 24 on the delivered RTL, or on `DESIGN_JSON` |
| `make r13-function-check`, `make r13-xstate`, `make r13-xstate-bad` | the sign-off function group and the four-state runs on the delivered RTL |
| `make r13-ci-flow` | CI's flow group on the delivered RTL, in `build/r13/flow` |
| `make signoff-1.0`, `make signoff-1.1` | full sign-off of release 1.0 or 1.1 with its own checks (the ECO targets below are run at commit ddf6bf7) |
| `make eco12-finish`, `make eco12-views`, `make eco12-handoff`, `make eco12-frozen` | release 1.2's clock ECO on release 1.1's layout in `build/eco12`, its views, their copies in `handoff/1.2`, its frozen exceptions |
| `make eco12-signoff`, `make eco12-own-checks` | the sign-off command on release 1.2, then its own checks |
| `make timer-correlation`, `make timer-single` | the flow's timer against sign-off on the 20 worst setup and hold endpoints of release 1.2, in the flow's session and one corner a session in the router's timer and in OpenSTA |
| `make eco12-picture` | the layout pictures of release 1.2's clock changes in `doc/images` |
| `make own-checks` | scan shift, four-state, SLVT, outline and scan, white-box, view, hand-off SDC and register-file port checks |
| `make views`, `make handoff` | hand-off views in `build/views`, and the text views and manifest copied to `handoff/` |
| `make handoff-sdc-check` | port slacks of the stand-alone hand-off SDC against the project's constraints, both modes at ss and ff |
| `make worst-paths`, `make unit-cells` | worst paths with sign-off's parasitics, cells by unit |
| `make scan-sim`, `make xstate` | scan shift simulation of the final netlist, four-state reset simulation |
| `python3 tests/gen_cases.py` | regenerate the test cases from the reference model |

`build/` is where every result goes. Make it a link to a cache folder if you
want results to survive a fresh checkout.

## Tools

The project needs the `signoff` command (the project's sign-off, configured in
`signoff/`), Verilator, OpenROAD, KLayout, Python 3 with pytest, and the
team's synthesis, place-and-route, simulation and equivalence tools, which
`tools/README.rst` lists with their versions and the steps each one runs. The
ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Content |
| --- | --- |
| `doc/plan.rst` | the specification: function, arithmetic, units, pipeline, buffers, clocks and resets |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/flow.rst` | floorplan, pins, power grid, scan, constraints, clock tree and routing |
| `doc/integration.rst` | what chip integration needs to know |
| `doc/release.rst` | releases 1.0 to 1.3: what each delivers, where, how to rebuild it, and its known limits |
| `handoff/README.rst` | the committed hand-off views and their manifest |
| `doc/design_review.rst` | the review findings and what covers each |
| `tests/README.rst` | the test cases and their file format |
| `runs/runs.rst` | the table of flow runs, with a record of each |
