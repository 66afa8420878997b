Hoorn-DMP runs
==============

One row for each run of the flow that decided something. Timing is at the slow
corner with 5% OCV and 27 ps setup uncertainty; before the clock tree it uses
ideal clocks and estimated wires. Area is the standard-cell area without the
SRAMs (7,022.4 um2). The record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Cells
     - Area um2
     - Record
   * - first synthesis
     - 4650454
     - synthesis
     - -361 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 90,938
     - 13,624
     - 02_first_synthesis.rst
   * - soft-bit area change, working tree
     - a059338 + soft-bit change
     - global placement
     - -29.5
     - -568
     - -4.0 (ideal clocks)
     - n/a
     - n/a
     - 61,375
     - 9,630
     - 03_first_placement.rst
   * - first pass to GDS
     - a059338 + soft-bit change, back-end stages before 7ac7eee
     - GDS
     - -174.6 (global route)
     - -173,254
     - 0.5 (fast, global route)
     - 10 edges over the 25% reserve
     - 2 (router)
     - 79,132
     - 12,165
     - 04_first_route.rst
   * - first sign-off of a routed layout
     - 7ac7eee + soft-bit change
     - sign-off, stopped after 54 min
     - 21.2 (sign-off, func)
     - 0
     - 6.2 (func, FF); -100 (shift, SS)
     - 25 edges over the 25% reserve
     - 2 (router), 1 (sign-off routing)
     - 81,146
     - 12,654
     - 05_signoff_shift_hold.rst
   * - RF_DEPTH 8, rebuilt soft-bit staging
     - 8a1604c, back-end stages of 92d2de9
     - full sign-off (FAIL: routing, ir, record)
     - 26.7 (sign-off, func)
     - 0
     - 11.2 (func and shift, FF)
     - none
     - 2 (router), 1 (sign-off routing), 0 (DRC)
     - 74,329
     - 12,183
     - 06_final_signoff.rst
   * - frozen RTL, second power grid
     - 16bd6d7, back-end stages of ef36387
     - full sign-off twice: FAIL on the stale pending rows of run 06, then SIGNOFF PASS
     - 31.2 (sign-off, func)
     - 0
     - 9.5 (shift, FF)
     - 11 edges over the 25% reserve, all with free tracks
     - 0 (router), 0 (sign-off routing), 0 (DRC)
     - 73,584
     - 12,100
     - 07_frozen_signoff.rst
   * - register file between the lanes
     - 64dcd68, reverted in 7adfdac
     - global route
     - 11.3 (global route)
     - 0
     - 11.8 (fast, global route)
     - 14 edges over the 25% reserve, all with free tracks
     - n/a
     - 74,753
     - 12,177
     - 08_regfile_placement.rst
   * - post-route repair, hold margin 20 ps
     - 150ec22, on the routed layout of run 07
     - post-route repair and fill, sign-off slack and electrical (PASS)
     - 31.2 (sign-off, func)
     - 0
     - 18.4 (func and shift, FF, sign-off)
     - n/a (incremental routes)
     - 0 (router)
     - 76,247
     - 12,297
     - 09_eco_stage.rst
   * - overflow recovery and post-route repair stage, closure sign-off
     - cbb7726 (RTL of ee5e53a), clean checkout
     - make signoff: SIGNOFF PASS and own checks; DRC with eight more seeds
     - 31.2 (sign-off, func)
     - 0
     - 11.6 (func and shift, FF)
     - 22 edges over the 25% reserve, all with free tracks
     - 0 (router), 0 (sign-off routing), 0 (DRC, nine seeds)
     - 74,022
     - 12,197
     - 10_closure_signoff.rst
   * - release 1.0
     - 7da1671, on the build of run 10
     - signoff --release: SIGNOFF PASS, recorded figures equal
     - 31.2 (sign-off, func)
     - 0
     - 11.6 (func and shift, FF)
     - as run 10
     - 0 (DRC)
     - 74,022
     - 12,197
     - 11_release.rst
   * - functional ECO of the overflow recovery (release 1.1)
     - ad1c53b, on the build of release 1.0
     - make eco-signoff: SIGNOFF PASS and the ECO's own checks
     - 10.3 (sign-off, func)
     - 0
     - 8.8 (func and shift, FF)
     - n/a (incremental routes)
     - 0 (router), 0 (DRC)
     - 76,142
     - 12,464
     - 12_functional_eco.rst
   * - release 1.0 rebuilt on a new machine
     - fe4453e, empty build
     - make finish, make signoff: SIGNOFF PASS, recorded figures equal, own checks
     - 31.2 (sign-off, func)
     - 0
     - 11.6 (func and shift, FF)
     - as run 10
     - 0 (DRC)
     - 74,022
     - 12,197
     - 13_eco_rebuild.rst
   * - functional ECO again, netlist ECO bounded by solver resources (release 1.1)
     - b4fdbb4, on the rebuilt release 1.0
     - signoff on the ECO: SIGNOFF PASS; the ECO's own checks but the sweep race bench
     - 11.2 (sign-off, func)
     - 0
     - 9.2 (func and shift, FF)
     - n/a (incremental routes)
     - 0 (router), 0 (DRC)
     - 76,152
     - 12,465
     - 13_eco_rebuild.rst
   * - functional ECO with the fix of finding V1, leaves by slack (layout C, release 1.1)
     - bbe6c4e, on the rebuilt release 1.0
     - make eco-signoff, stopped: equiv failed (34 new flops behind clock gates), electrical passed
     - 7.9 (sign-off, func)
     - 0
     - 4.8 (sign-off)
     - n/a (incremental routes)
     - 0 (router)
     - n/a
     - n/a
     - 14_eco_v1_fix.rst
   * - functional ECO with the fix of finding V1, leaves behind the same gate (layout E, release 1.1)
     - 3ee3306, on the rebuilt release 1.0
     - make eco-signoff: SIGNOFF FAIL, equiv and rtl (5 overflow status registers); 28 checks pass
     - 1.7 (sign-off, func)
     - 0
     - 4.5 (func and shift, FF)
     - n/a (incremental routes)
     - 0 (router), 0 (DRC)
     - 78,120
     - n/a
     - 14_eco_v1_fix.rst
   * - release 1.0 and the ECO from a clean checkout, netlist ECO proving by sources (release 1.1)
     - 77329e0, empty build
     - make signoff: release 1.0 SIGNOFF PASS (record equal) and own checks; ECO SIGNOFF PASS, figures recorded, ECO own checks; exit 0
     - 12.8 (sign-off, func)
     - 0
     - 7.3 (func and shift, FF)
     - n/a (incremental routes)
     - 0 (router), 0 (DRC)
     - 77,041
     - 12,547
     - 15_release_1_1.rst
   * - release 1.1
     - 5c31376, on the build of the row above
     - signoff --release on the ECO: SIGNOFF PASS, 30 checks, recorded figures within bounds
     - 12.8 (sign-off, func)
     - 0
     - 7.3 (func and shift, FF)
     - as above
     - 0 (DRC)
     - 77,041
     - 12,547
     - 15_release_1_1.rst
   * - clock ECO, first build (release 1.2)
     - 0bc5d92 (working tree), recorded at 2141d91
     - signoff on the clock ECO: SIGNOFF FAIL on goals (slew 35.2 ps, setup +11.8 ps, hold +7.2 ps) and the record row, 29 checks passed; skew 32.1 ps, port skew 14.4 ps
     - 11.8 (sign-off, func)
     - 0
     - 7.2 (func and shift, FF)
     - as above
     - 0 (DRC)
     - 77,041
     - 12,548
     - 16_clock_eco.rst
   * - clock ECO, slew rule without kept clock wires (release 1.2, intermediate)
     - 504edf9 (working tree)
     - signoff on the clock ECO: 29 checks passed, rebuilt (views of another build) and record failed; slew 33.2 ps after the repair rerouted 18 clock nets
     - 14.5 (sign-off, func)
     - 0
     - 9.1 (func and shift, FF)
     - as above
     - 0 (DRC)
     - 77,052
     - 12,548
     - 16_clock_eco.rst
   * - clock ECO, final build (release 1.2)
     - 2bcaf8d, recorded at 2bc4e03
     - signoff --only the figure groups with --record: SIGNOFF PARTIAL, 11 of 11 passed; skew 32.1 ps, port skew 14.4 ps, slew 31.4 ps
     - 13.8 (sign-off, func)
     - 0
     - 9.3 (func and shift, FF)
     - as above
     - 0 (router)
     - 77,051
     - 12,548
     - 16_clock_eco.rst
   * - releases 1.0 and 1.1 rebuilt and release 1.2 from a clean checkout
     - cff5b55, empty build
     - make signoff: releases 1.0 and 1.1 rebuilt bit for bit, layouts and views; release 1.2 SIGNOFF PASS (30 checks, record equal, goals met) and own checks; exit 0
     - 13.8 (sign-off, func)
     - 0
     - 9.3 (func and shift, FF)
     - n/a (incremental routes)
     - 0 (router), 0 (DRC)
     - 77,051
     - 12,548
     - 16_clock_eco.rst
   * - release 1.2
     - 5fa9496, on the build of the row above
     - signoff --release on the clock ECO, in a clone beside the project so that the lock is compared: SIGNOFF PASS, 31 checks, recorded figures within bounds
     - 13.8 (sign-off, func)
     - 0
     - 9.3 (func and shift, FF)
     - as above
     - 0 (DRC)
     - 77,051
     - 12,548
     - 16_clock_eco.rst
   * - release 1.3 RTL, eight table slots
     - working tree before ecc0732
     - new layout to GDS; sign-off subset of slack, electrical, parasitics: slew over at nine pins of one repair net, llr_tready without a port buffer
     - 24.1 (flow), slack passed at sign-off
     - 0
     - 12.7 (flow, FF)
     - 80 gcell edges over, 0 short
     - 0 (router)
     - 75,964 synthesised
     - 12,481 synthesised
     - 17_window_queue.rst
   * - release 1.3
     - ecc0732, working checkout
     - make r13-signoff: every check but rebuilt, record and release 1.2's skew goals; own checks pass with the overflow trace fix
     - 13.1 (sign-off, func)
     - 0
     - 12.3 (func and shift, FF)
     - 19 gcell edges over, 0 short
     - 0 (router), 0 (DRC)
     - 78,855
     - 16,482
     - 17_window_queue.rst
   * - release 1.3, release run
     - 6f8fffe, on the build of the row above
     - signoff --release in a clone beside the project so that the lock is compared: SIGNOFF PASS, 31 checks, recorded figures within bounds
     - 13.1 (sign-off, func)
     - 0
     - 12.3 (func and shift, FF)
     - as above
     - 0 (DRC)
     - 78,855
     - 16,482
     - 17_window_queue.rst
   * - release 1.3 from a clean checkout, first run
     - 075f38f, empty build
     - make signoff: release 1.0 and release 1.3 built; release 1.3 SIGNOFF PASS (31 checks, views and record equal, lock compared); own checks but the hand-off SDC check (0.015 ps, corners loaded); exit 2
     - 13.1 (sign-off, func)
     - 0
     - 12.3 (func and shift, FF)
     - 19 gcell edges over, 0 short
     - 0 (router), 0 (DRC)
     - 78,855
     - 16,482
     - 18_clean_signoff_1_3.rst
   * - release 1.3 from a clean checkout, second run
     - a627d0c, empty build
     - make signoff: release 1.3 SIGNOFF PASS (31 checks, views and record equal, lock compared) and all own checks; exit 0
     - 13.1 (sign-off, func)
     - 0
     - 12.3 (func and shift, FF)
     - 19 gcell edges over, 0 short
     - 0 (router), 0 (DRC)
     - 78,855
     - 16,482
     - 18_clean_signoff_1_3.rst
   * - CI's flow group on release 1.3's RTL
     - 3ee6fea, empty build
     - make r13-ci-flow: checks, floorplan and scan, proof and early sign-off pass; .ci/run passes in 520 s; fails on a broken patch (unclocked register)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,117 synthesised
     - n/a
     - 18_clean_signoff_1_3.rst
