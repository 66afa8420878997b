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

The RTL is frozen at commit 16bd6d7, and the outline with it: a die of
242.568 x 151.470 um (core 238.248 x 147.150 um). After freeze, an RTL change
needs a reason from a report, a review or a failing test.

The full design is routed to GDS and passes every check of the sign-off
command in both modes at every corner (run 07, `runs/07_frozen_signoff.rst`),
and every check of its own: scan shift through all 16 chains, the four-state
reset simulation, SLVT share, outline, scan balance, register-file,
latency and throughput figures, and the hand-off views. Its second run ended
`SIGNOFF PASS` (29 checks passed, five not applicable), and `make signoff`
passed with the own checks. The items under Open below are not judged by
either and stay open.

There is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Figures come from the RTL of commit 16bd6d7 with the back-end stages of
ef36387 (run 07) unless the row names another run. The specification's limits
are in `signoff/hoorn_dmp.limits.toml`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.8 ps, slack >= 0 | +31.2 ps (func), +514.4 ps (shift) | full sign-off, run 07 |
| hold at SS and FF, 8 ps | slack >= 0 | func +33.2 ps SS, +11.8 ps FF; shift +24.3 ps SS, +9.5 ps FF | full sign-off |
| register-port clock | 4 ns, asynchronous | met; crossings bounded and checked | full sign-off (slack, crossings) |
| port budgets (356, 400, 444 ps, 2 ns) | from the mean clock arrival | met; sdc, constrained and clocks pass | full sign-off |
| throughput | 2 REs a cycle, no bubbles | 2.0000 REs a cycle | bench run workload |
| latency, accepted RE to soft-bit buffer | <= 14 cycles | 12 cycles (SRAM write 13 to 17) | `make whitebox` |
| register-file read | one cycle, written in n readable in n+1 | one cycle; n+1 shown by the directed bench | `make whitebox` |
| bit-exact against the Python model | every word | 11 of 11 bench runs pass | sign-off bench |
| standard cells | about 50,000 (estimate) | 62,682 synthesized; 73,584 placed (12,100 um2) with scan, clock tree and repair | synthesis, full sign-off |
| `RF_DEPTH` | 8 to 24, nearest the estimate | 8; throughput 2.0 at 8, 16 and 24 | `make whitebox` |
| SLVT share | <= 28% of cells | 8.0% of the final netlist's 77,617 cells | `make slvt-final` |
| outline | 1.6:1 at 48% starting utilization | die 242.568 x 151.470 um (1.601), 48.07% at the start, 54.9% after routing | `make floorplan-final`, full sign-off |
| scan | 16 chains within 5% | 16 chains of 992 to 993 flops; all shift | `make floorplan-final`, `make scan-sim` |
| unknown control outputs after reset | none | none on the RTL and the routed netlist, three release orders each | `make xstate xstate-netlist` |
| layers | signals M1 to M7, power M8 and M9 | held | sign-off routing, `make floorplan-final` |
| static IR drop | <= 2% per rail, 4 mW per SRAM | 1.35% VDD, 1.25% VSS (estimate, 7.2 mW per SRAM) | full sign-off |
| SRAM area | 7,022 um2 | 7,022.4 um2 | sign-off goals |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | full sign-off; CI on a89bf10 |
| DRC, LVS | no error beyond a stock block's | 0 judged markers, 0 router markers; LVS passes (SRAMs as black boxes) | full sign-off |
| clocks | skew, slew, port skew | 45.4 ps skew, 25.6 ps slew, 16.5 ps port skew | full sign-off |
| power | reported | 73.2 mW on the workload, 43.2 mW of it in the SRAMs (estimate) | full sign-off |
| coverage | 90% lines and branches | 99.9% lines, 99.4% branches | full sign-off; CI on a89bf10 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written; 40 of 40 view checks | `make views views-check` |

The sign-off command adds the specification's 4 mW to each SRAM's own Liberty
power (about 3.2 mW on the workload), so the drop is judged with more current
than the specification assumes.

## Closed and open

Closed, with the run that shows it: every bench run (all serious review
findings R1 to R7 and the second review's cases S1 to S6, see
`doc/design_review.rst`), mutants and coverage, equivalence of the routed
netlist to the synthesized one and to the RTL, gate-level simulation of both
netlists, power, IR drop, crossings, structure, DRC, LVS, routing, grid,
macros, electrical rules, clocks, constraints and slack in both modes, the
recorded figures, the scan shift and four-state simulations and the views.

Open:

- The register file is placed west of the lanes, not between them (review
  finding R8); its read ports have positive slack.
- The design has about 62,700 cells against the estimate of 50,000, with
  `RF_DEPTH` already at its smallest accepted value.
- The staging store's 27 entries and the completion queue's 5 slots are
  sizes measured on the test cases, not proven bounds.
- Four mutants survive: an unused completion-queue slot and a store entry
  beyond the measured need, an SRAM write enable held during reads, and a
  synchronizer's reset. They are argued unobservable and have no test.
- The sign-off DRC deck runs on a sample of the die's windows (80 of 400 in
  run 07).

Figures that rest on the SRAMs' abstract views (their timing, which is
typical-only, their power and the IR drop) are estimates.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the reference
model's tests and the check that the committed test cases match their
generator, then side by side the sign-off function checks
(`signoff run signoff/hoorn_dmp.toml --only lock,design,bench,coverage,mutants`)
and the flow from synthesis through global placement and scan stitching with
its constraint, macro and supply checks, the floorplan and scan check, the
proof of the placed netlist against the RTL and the early sign-off on the
placed DEF. It also runs the four-state reset simulation and its check on a
broken copy. It took 10 minutes on a89bf10 from a fresh checkout.

| Command | Result |
| --- | --- |
| `make ci` | everything that CI runs |
| `make sim` / `make sim TEST=resets` | the testbench runs of `design.json` in Verilator |
| `make whitebox` | register-file, latency and throughput checks inside the design |
| `make synth`, `make place` | synthesis, and the flow through legal placement, in `build/flow` |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make signoff` | rebuild to GDS, run the sign-off command, then `make own-checks` |
| `make own-checks` | scan shift, four-state, SLVT, outline and scan, white-box and view checks |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) in `build/views` |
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
| `doc/design_review.rst` | the review findings and what covers each |
| `tests/README.rst` | the test cases and their file format |
| `runs/runs.rst` | the table of flow runs, with a record of each |
