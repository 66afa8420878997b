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

This is release 1.0, and release 1.1 is in progress. Release 1.0's figures
come from run 10, `make signoff` on a clean checkout of commit cbb7726 with an
empty `build/` (`runs/10_closure_signoff.rst`), and from the release run 11,
`signoff run signoff/hoorn_dmp.toml --release` on the same build at commit
7da1671 (`runs/11_release.rst`). Both runs end `SIGNOFF PASS`, and the
project's own checks pass. Release 1.0 was rebuilt on a new machine from
commit fe4453e with an empty `build/` by `make finish` and `make signoff`
(run 13): `SIGNOFF PASS`, the 18 recorded figures equal, and the own checks
pass. What is delivered and where is in `doc/release.rst`.

Release 1.1 adds a fix of the soft-bit overflow recovery to the release 1.0
layout as a functional ECO, whose cells are highlighted below (`make
eco-picture`, run 14). `rtl/` and the release flow stay as they are, so `make` still
rebuilds the release 1.0 database. The RTL change is `eco/overflow.patch`,
which `make` applies to a copy in `build/eco/src`; it now carries the fix of
the design review's finding V1. The ECO's stages are in
`flow/functional_eco.mk`, its sign-off configuration is
`signoff/hoorn_dmp_eco.toml` with the release's limits, a `[frozen]` table
against the release 1.0 layout and goals on the patch's size, and `make
signoff` runs both sign-offs. Its hand-off views are in `handoff/1.1`.

![ECO cells on the release layout](doc/images/eco.png)

The patch without that fix was signed off in runs 12 and 13 (commit b4fdbb4,
`runs/13_eco_rebuild.rst`). With the fix, the ECO's layout meets timing at
sign-off, but its sign-off fails equivalence in five overflow status
registers (run 14, `runs/14_eco_v1_fix.rst`, at commit 3ee3306), so release
1.1 has no signed-off layout and is not released (see Open below).

The RTL was frozen at commit 16bd6d7 with the outline, a die of 242.568 x
151.470 um (core 238.248 x 147.150 um), which the limits now hold as a goal.
One change followed, with its reason: commit ee5e53a makes an overflow of the
soft-bit staging store or completion queue recoverable (review finding B1).
The ECO of release 1.1 is the second.

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures come from run 10 unless the row names another run or command. The
specification's limits are in `signoff/hoorn_dmp.limits.toml`.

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

The ECO of release 1.1 against the same targets and its own goals: the patch
without the V1 fix as signed off in run 13 (`signoff run
signoff/hoorn_dmp_eco.toml` at commit b4fdbb4: `SIGNOFF PASS`), and the
patch with it in run 14 (`make eco-signoff` at commit 3ee3306: `SIGNOFF
FAIL`, 28 checks passed, equiv and rtl failed):

| Target | Specification or goal | Run 13, without the V1 fix | Run 14, with it | Release 1.0 |
| --- | --- | --- | --- | --- |
| setup at SS, func | slack >= 0 | +11.2 ps | +1.7 ps | +31.2 ps |
| hold, both modes | slack >= 0 | +9.2 ps at FF | +4.5 ps at FF | +11.6 ps at FF |
| equivalence to the patched RTL | proved | proved | fails: 5 registers (`u_softbit.overflow`, `overflow_carrier[3:0]`) | n/a |
| cells added / removed, nets rerouted | goals | 2,430 / 300, 6,563 | 6,830 / 2,732, 15,875 | n/a |
| released cells moved after resizing | frozen exceptions | 61 | 1,376 | n/a |
| new flops | scan flops in 16 chains within 5% | 93, chains of 1,001 to 1,036 | 93, chains of 1,001 to 1,031 | 1,001 to 1,002 |
| soft-bit overflow | recovery at any count, words as the overflow table states | 8 of 8 white-box runs; sweep race of finding V1 open | 8 of 8 white-box runs, sweep race bench passes | fails at a store of 18 |
| clock skew, clock slew | slew <= 60 ps | 83.9 ps, 52.5 ps | 111.5 ps, 41.3 ps | 32.7 ps, 29.8 ps |
| IR drop, power | <= 2%; reported | 1.46%, 73.7 mW | 1.46%, 74.1 mW | 1.46%, 73.5 mW |
| DRC | no error beyond a stock block's | 0 judged markers, 251 of 400 windows in eight draws | 0 judged markers in the sign-off's 80 windows | 268 of 400 windows, 0 |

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
the views, and the stand-alone hand-off SDC (`make handoff-sdc-check`). For
the ECO of release 1.1: its review (findings V1 to V3, V1 fixed in the
patch), the overflow table and the white-box runs that judge every word by
it, and the ECO's sign-off and own checks for the patch without the V1 fix
(run 13). The size estimate is corrected to about 63,000 synthesised cells
at `RF_DEPTH` 8 (about 74,000 placed), with each unit's cells against its
booking in the specification.

Open:

- The register file is placed west of the lanes, not between them (review
  finding R8). Its ports meet timing (worst read setup +188.2 ps), and a
  strip between the lanes was worse at global route: worst read-port setup
  +112.4 against +160.0 ps, 4.1% more wire and 30.9 against 27.9% of the
  crossbar's tracks (run 08).
- The overflow recovery of release 1.0 holds while at most three words with
  lost LLRs wait at once: with a store of 18 entries the block stops (`make
  whitebox-overflow-any` shows it failing on release 1.0). Release 1.1's patch
  recovers from any number, with the fix of the design review's finding V1:
  the eight white-box overflow runs judge every word against the interface
  specification's overflow table and pass, the 18-entry store passes, and the
  staging store's unit benches pass (`make whitebox-overflow
  whitebox-overflow-any whitebox-overflow-faults`, run 14). The item stays
  open until release 1.1 is released. The worst case found by the search does
  not overflow, but bank 0 reaches its full 9 entries and the bound is a
  search result, not a proof.
- Release 1.1 is not released. The ECO of the patch with the V1 fix passes
  28 sign-off checks, timing included (+1.7 ps of setup at SS), but the
  equivalence and RTL checks find five overflow status registers
  (`u_softbit.overflow`, `u_softbit.overflow_carrier[3:0]`) whose next states
  differ from the patched design. The netlist ECO left their released logic
  in place: it compares endpoints on random patterns and proves only the
  endpoints of units with a changed endpoint, and these differ only under
  rare conditions. Three other causes were found and fixed on the way (new
  flops crowding one clock leaf and one scan-enable net, and leaves behind
  clock gates), and the router's timing (-13.8 ps) and sign-off's (+1.7 ps)
  differ. Not done either: `make signoff` as one command from a clean
  checkout, the release run with `--release`, and the sixteen DRC draws on
  the ECO's final GDS. The hand-off views in `handoff/1.1` are those of this
  unsigned layout (run 14).
- The mutant that holds `u_crossbar.window_end` at 0 survives the sign-off
  bench, which never overflows the full-size store. `make
  whitebox-overflow-mutants` shows the 18-entry store run catching it (the
  stall check ends the run), but that run is not part of the sign-off's
  mutant count.
- Three mutants survive without a test, each argued in the test notes:
  completion-queue slot 4 (4 words found at most), store entry 17 (bank 1
  found at 8 of 9) and SRAM 1's write enable held during reads (it writes a
  row that the same read frees).
- The sign-off DRC deck cuts windows of the die by a draw. On release 1.0's
  GDS nine draws cut 268 of the 400 windows (67.0%), and on the GDS of the
  patch without the V1 fix eight draws cut 251 (run 13), with no judged
  marker. The uncut windows are not checked, and no draw has run on the
  present ECO's GDS.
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
generator, the four-state reset simulation and its check on broken copies,
then side by side the sign-off function checks
(`signoff run signoff/hoorn_dmp.toml --only lock,design,bench,coverage,mutants`)
and the flow from synthesis through global placement and scan stitching with
its constraint, macro and supply checks, the floorplan and scan check, the
proof of the placed netlist against the RTL and the early sign-off on the
placed DEF. It took 8.6 minutes on commit 6d0c316 from a fresh checkout with
an empty home folder.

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
| `make signoff` | rebuild to GDS and views, run the sign-off command, then `make own-checks`, then the same for the ECO |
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
| `doc/release.rst` | release 1.0: what is delivered, where, how to rebuild it, and its known limits |
| `handoff/README.rst` | the committed hand-off views and their manifest |
| `doc/design_review.rst` | the review findings and what covers each |
| `tests/README.rst` | the test cases and their file format |
| `runs/runs.rst` | the table of flow runs, with a record of each |
