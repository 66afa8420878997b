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

Not signed off. The full design is routed to GDS and the sign-off command
has been run on it in both modes at every corner (83 minutes): 26 checks
passed and three failed, all listed in `signoff/pending`. Setup and hold are
met everywhere. The misses are the static IR drop (3.6% against 2%), one M4
spacing marker where the two weight SRAMs abut, and the run's figures not yet
recorded in `runs/signoff.csv`. The RTL is not frozen yet, so the outline still follows the
synthesized area.

## Targets and results

Figures come from commit 8a1604c (RTL) with the back-end stages of 92d2de9 unless the row names another run. The
specification's limits are in `signoff/hoorn_dmp.limits.toml`.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 888.8 ps, slack >= 0 | +26.7 ps (func), +554.5 ps (shift) | full sign-off, `runs/06_final_signoff.rst` |
| hold at SS and FF, 8 ps | slack >= 0 | +29.3 ps SS, +11.2 ps FF, both modes | full sign-off |
| register-port clock | 4 ns, asynchronous | met; crossings bounded and checked | full sign-off (slack, crossings) |
| port budgets (356, 400, 444 ps, 2 ns) | from the mean clock arrival | met; sdc, constrained and clocks pass | full sign-off |
| throughput | 2 REs a cycle, no bubbles | 2.0000 REs a cycle | bench run workload |
| latency, accepted RE to soft-bit buffer | <= 14 cycles | 12 cycles (SRAM write 13 to 17) | `make whitebox` |
| register-file read | one cycle, written in n readable in n+1 | one cycle; n+1 shown by the directed bench | `make whitebox` |
| bit-exact against the Python model | every word | 11 of 11 bench runs pass | sign-off bench |
| standard cells | about 50,000 (estimate) | 62,561 synthesized; 74,329 placed (12,183 um2) with scan, clock tree and repair | synthesis, `runs/02_first_synthesis.rst` |
| `RF_DEPTH` | 8 to 24, nearest the estimate | 8; throughput 2.0 at 8, 16 and 24 | `make whitebox` |
| SLVT share | <= 28% of cells | 10.9% | `scripts/slvt_share.sh` on the final netlist |
| outline | 1.6:1 at 48% starting utilization | die 241.650 x 151.200 um (1.598), 47.99% at the start, 55.1% after routing | `make check-floorplan`, full sign-off |
| scan | 16 chains within 5% | 16 chains of 1,000 flops | scan stitch, `make check-floorplan` |
| layers | signals M1 to M7, power M8 and M9 | held | sign-off routing |
| static IR drop | <= 2% per rail, 4 mW per SRAM | 3.58% VDD, 3.47% VSS (estimate) | full sign-off, open |
| SRAM area | 7,022 um2 | 7,022.4 um2 | sign-off goals |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | CI on bf0a22a (9.6 minutes in all) |
| DRC, LVS | no error beyond a stock block's | 0 judged markers; LVS passes (SRAMs as black boxes) | full sign-off |
| clocks | skew, slew, port skew | 47.8 ps skew, 24.4 ps slew, 22.3 ps port skew | full sign-off |
| power | reported | 73.8 mW on the workload (estimate) | full sign-off |
| coverage | 90% lines and branches | 99.9% lines, 99.4% branches | CI on bf0a22a |


## Closed and open

Closed, with the run that shows it: every bench run (all serious review
findings R1 to R7 and the second review's cases S1 to S6, see
`doc/design_review.rst`), mutants and coverage, equivalence of the routed
netlist to the synthesized one and to the RTL, gate-level simulation of
both netlists, power, crossings, structure, DRC, LVS,
grid, macros, electrical rules, clocks, constraints and slack in both modes.

Open:

- Static IR drop is 3.6% per rail at the soft-bit SRAM in the north-east
  corner, against 2%. The M5 straps over the soft-bit SRAMs are too sparse for
  4 mW per SRAM.
- One M4 spacing marker where the two weight SRAMs abut; a gap between them
  removes it in a trial run. A second marker, between the two soft-bit pairs,
  is not counted by the sign-off routing check and also needs a gap.
- The sign-off figures are not recorded in `runs/signoff.csv` yet.
- The register file is placed west of the lanes, not between them (review
  finding R8); its read ports have positive slack.
- The design has about 62,500 cells against the estimate of 50,000, with
  `RF_DEPTH` already at its smallest accepted value.
- RTL freeze, the frozen outline, the hand-off views (`make views`), a scan
  shift simulation through every chain and a four-state reset simulation are
  not done yet.
- There is one flat level, so flat timing across a hierarchy does not apply.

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
placed DEF.

| Command | Result |
| --- | --- |
| `make ci` | everything that CI runs |
| `make sim` / `make sim TEST=resets` | the testbench runs of `design.json` in Verilator |
| `make whitebox` | register-file, latency and throughput checks inside the design |
| `make synth`, `make place` | synthesis, and the flow through legal placement, in `build/flow` |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make signoff` | rebuild to GDS and run the sign-off command |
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
