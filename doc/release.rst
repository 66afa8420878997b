Hoorn-DMP releases
==================

Release 1.3 is the present hand-off of the ``hoorn_dmp`` macro. Releases
1.0, 1.1 and 1.2 stay valid for a chip that has already integrated them. All
four have the same outline, pins and pin order, so a chip can move from one
to another without a change of floorplan. Releases 1.1 and 1.2 have the same
function, and release 1.3 adds the mend below to it.

Release 1.3
-----------

Release 1.3 sustains two REs a cycle after a long window. In releases 1.0
to 1.2 the window table held a window until the reader took it, one word a
cycle, so a window of 384 words kept its slot while the short windows behind
it filled the table, and the input stopped for hundreds of cycles while the
output was taking words. In release 1.3 a window leaves the table once its
words have landed, a ready-window queue of 288 windows holds the complete
windows for the reader, and the table has 16 slots. What you see at the ports
changes only in when ``re_tready`` is low.

The RTL is ``rtl/`` with ``eco/overflow.patch`` and
``eco/window_queue.patch``. The queue adds about 13,000 cells, so release 1.3
is a new layout of that RTL with release 1.0's flow and settings in the
frozen outline: ``make r13-finish`` builds it in ``build/r13``, and
``signoff/hoorn_dmp_13.toml`` signs it with the release's limits, a
``[frozen]`` table that keeps release 1.0's ports, pins, pin order and
outline, and a clock-slew goal. The records are ``runs/17_window_queue.rst``
and ``runs/18_clean_signoff_1_3.rst``.

Release 1.3 is signed off: ``make signoff`` on a clean checkout of commit
a627d0c with an empty ``build/`` and the lock compared ended ``SIGNOFF PASS``
with 31 checks in both modes at every corner, with the committed views and
the recorded figures equal to the rebuilt ones, and the own checks passed
(run 18). The release run of the sign-off command at commit 6f8fffe also
ended ``SIGNOFF PASS`` with 31 checks (run 17).

===========================  ==============================  ===================================
View                         Where                           How to rebuild
===========================  ==============================  ===================================
text views and manifest      ``handoff/1.3/``                ``make r13-views r13-handoff``
GDS, netlist, SPEF, chains   ``build/r13/views/``            ``make r13-views``
sign-off report              ``runs/18_clean_signoff_1_3``   ``make signoff``, and the release
                                                             run of the sign-off command
patches                      ``eco/overflow.patch``,         committed
                             ``eco/window_queue.patch``
layout picture               ``doc/images/routed.png``       ``make r13-picture``
===========================  ==============================  ===================================

To rebuild release 1.3, check out its commit, make ``build/`` an empty folder
or a link to one, and run ``make signoff``. It builds release 1.3 and release
1.0, whose layout the frozen table compares it with, and signs off release
1.3 with its own checks. The ECO stages of releases 1.1 and 1.2 run at commit
ddf6bf7.

==============================  ===============================================
Figure                          Runs 17 and 18 (equal)
==============================  ===============================================
throughput after a long window  2.0 REs a cycle at ``RF_DEPTH`` 8, 16 and 24
                                (release 1.2: 1.6449)
setup slack, func at SS         +13.1 ps
hold slack at FF, both modes    +12.3 ps
clock skew, port skew at SS     58.5 ps, 30.0 ps
clock slew at TT                23.9 ps
static IR drop, VDD / VSS       1.30% / 1.34% (estimate)
power on the workload           76.8 mW (estimate)
standard cells                  79,117 synthesised, 78,855 in the layout
cell area, utilisation          16,482 um2, 67.4% after routing
scan                            16 chains of 1,442 to 1,443 flops
==============================  ===============================================

Known limits of release 1.3 are those of release 1.1, and these:

- Clock skew and port skew are higher than release 1.0's and 1.2's (58.5
  and 30.0 ps against 32.1 and 14.4 ps), within the sign-off command's
  limits. The port budgets count from the mean clock arrival, as before.
- The netlist fills 57.3% of the frozen outline at the start, against the
  48% that sized it at RTL freeze.
- The ready-window queue's bound assumes windows that bring at most one
  word a cycle; beyond that the output limits the input.

Release 1.2
-----------

Release 1.2 is release 1.1's routed layout with a clock ECO that restores the
clock tree's balance. Release 1.1's functional ECO had clocked seven new flops
from nets of clock gates and buffers, one stage ahead of the balanced
registers, and had loaded some register leaves beyond the released tree's
slew, so its clock skew was 113.6 ps, its port skew 96.4 ps and its clock slew
40.0 ps, against 32.7, 14.8 and 29.8 ps in release 1.0. Release 1.2 moves those
flops onto register leaves of the same clock gate or port, moves new flops off
leaves above the slew of the leaves that the ECO left alone, repairs timing
with margins set from a correlation of the flow's timer with sign-off, and
routes again only the nets whose pins changed. No cell is added to the clock
tree and no register has useful skew.

``make eco12-finish`` builds it in ``build/eco12`` from release 1.1's
database (stages 8_1 to 8_4 in ``flow/clock_eco.mk``, described in
``doc/flow.rst``). ``signoff/hoorn_dmp_eco12.toml`` signs it with the
release's limits, a ``[frozen]`` table against release 1.1's layout, goals
on the patch's size and the goals of the clock: skew at most 40 ps, port skew
at most 20 ps, clock slew at most 35 ps, and setup and hold no lower than
release 1.1's. The record is ``runs/16_clock_eco.rst``.

``make signoff`` on a clean checkout of commit cff5b55 with an empty
``build/`` rebuilt releases 1.0 and 1.1 bit for bit (their DEF, GDS and views
equal the recorded ones), built the clock ECO and signed it off, and the
sign-off command passed it with its release bars at commit 5fa9496, which
adds only a generated table (run 16). Both end ``SIGNOFF PASS`` in both modes
at every corner, the release run with the locked limits compared, and the own
checks pass. ``make signoff`` took 1 h 43 min.

===========================  ============================  ===================================
View                         Where                         How to rebuild
===========================  ============================  ===================================
text views and manifest      ``handoff/1.2/``              ``make eco12-views eco12-handoff``
GDS, netlist, SPEF, chains   ``build/eco12/views/``        ``make eco12-views``
sign-off report              ``runs/16_clock_eco.rst``     ``make signoff``, and the release
                                                           run of the sign-off command
layout picture               ``doc/images/clock_eco.png``  ``make eco12-picture``
===========================  ============================  ===================================

To rebuild release 1.2, check out its commit, make ``build/`` an empty folder
or a link to one, and run ``make signoff``. It rebuilds releases 1.0 and 1.1,
checks their layouts and views against ``signoff/released_layouts.sha256``
and their manifests, builds the clock ECO and signs it off, followed by its
own checks. ``make signoff-1.0`` and ``make signoff-1.1`` sign off the older
releases in full.

==============================  ===============================================
Figure                          Run 16
==============================  ===============================================
clock skew, SS / TT / FF        32.1 / 25.6 / 22.9 ps (goal at most 40 ps)
port skew, worst mode           14.4 / 10.1 / 8.2 ps (goal at most 20 ps)
clock slew at TT                31.4 ps (goal at most 35 ps, limit 60 ps)
setup slack, func at SS         +13.8 ps (release 1.1: +12.8 ps)
hold slack at FF, both modes    +9.3 ps (release 1.1: +7.3 ps)
static IR drop, VDD             1.46% (estimate)
power on the workload           73.9 mW, 43.2 mW of it in the SRAMs (estimate)
standard cells                  64,627 synthesised, 77,051 placed
clock ECO size                  10 cells added (hold buffers), 0 removed,
                                38 resized, 23 moved, 522 nets rerouted,
                                18 registers on another clock leaf
==============================  ===============================================

Known limits of release 1.2 are those of release 1.1, and these:

- The slew rule of the clock ECO keeps a fixed 4 ps margin for a moved flop,
  whatever its wire: one flop 24.5 um from a leaf driver raised that leaf's
  slew by about 9 ps, and a further round of routing moved it back.
- The repair stopped 0.1 ps under its 3 ps setup margin on the flow's timer,
  which reads setup 10 to 19 ps lower than sign-off (run 16).

Release 1.1
-----------

Release 1.1 is release 1.0's layout with a functional ECO that makes the
soft-bit overflow recovery hold at any count of waiting words with lost LLRs.
After any number of overflowing words the block never hangs and never needs a
core reset, every later slot is bit-exact, and STATUS[7] and the carrier's bit
show the loss. What a slot with an overflow may deliver is stated in the
interface specification's overflow table.

The RTL change is ``eco/overflow.patch``, and ``make eco-finish`` brings it
into the released database in ``build/eco``: the patched RTL is synthesised,
the changed registers' cones are copied into the routed netlist with dead
gates removed, the new cells are placed among locked released cells, the new
flops become scan flops in their nearest chain, every corner of both modes is
repaired, and only the touched nets are routed again. ``rtl/`` and the release
flow are unchanged. ``signoff/hoorn_dmp_eco.toml`` signs the ECO with the
release's limits, a ``[frozen]`` table against the release 1.0 layout and
goals on the patch's size.

``make signoff`` on a clean checkout of commit 77329e0 with an empty
``build/`` rebuilt release 1.0, built the ECO on it and signed off both, and
the sign-off command passed the ECO with its release bars at commit 5c31376,
which adds only recorded figures and documents (run 15). All three end
``SIGNOFF PASS`` in both modes at every corner, and the own checks pass. The
record is in ``runs/15_release_1_1.rst``.

===========================  ============================  ===================================
View                         Where                         How to rebuild
===========================  ============================  ===================================
text views and manifest      ``handoff/1.1/``              ``make eco-views eco-handoff``
GDS, netlist, SPEF, chains   ``build/eco/views/``          ``make eco-views``
sign-off report              ``runs/15_release_1_1.rst``   ``make signoff``, and the release
                                                           run of the sign-off command
patch                        ``eco/overflow.patch``        committed
===========================  ============================  ===================================

To rebuild release 1.1, check out its commit, make ``build/`` an empty folder
or a link to one, and run ``make signoff``. It rebuilds and signs off release
1.0, builds the ECO on it beside that sign-off, and signs off the ECO, each
followed by the own checks. With four sign-off jobs and other runs beside it,
run 15 took about four and a half hours.

==============================  ===============================================
Figure                          Run 15
==============================  ===============================================
setup slack, func at SS         +12.8 ps
hold slack at FF, both modes    +7.3 ps
static IR drop, VDD             1.46% (estimate)
power on the workload           73.9 mW, 43.2 mW of it in the SRAMs (estimate)
standard cells                  64,627 synthesised, 77,041 placed
ECO size                        6,630 cells added, 3,611 removed, 483 resized,
                                15,345 nets rerouted
new flops                       93, scan flops in 16 chains of 1,001 to 1,022
throughput                      2.0 REs a cycle
==============================  ===============================================

Known limits of release 1.1 are those of release 1.0 below, except the
overflow limit, which it removes, and these:

- No white-box run meets the sweep race of the design review's finding V1.
  Only the staging store's unit bench shows the race and its fix.
- The mutant that holds the crossbar's window end at 0 survives the sign-off
  bench, which never overflows the full-size store. The 18-entry store run
  catches it.
- The DRC deck of the sign-off command checks a draw of the die's windows.
  Nineteen draws covered 301 of the 400 windows of release 1.1's GDS with no
  judged marker, and ``runs/15_drc_uncut.txt`` lists the others.

Release 1.0
-----------

Release 1.0 is the first hand-off of the ``hoorn_dmp`` macro to chip
integration: the multi-TRP PDSCH demapper as one flat ASAP7 macro at
1.125 GHz, with two 256x64 weight SRAMs and four 256x128 soft-bit SRAMs, in
its frozen outline of 242.568 x 151.470 um. The RTL is that of commit ee5e53a.

The layout was rebuilt from a clean checkout of commit cbb7726 with an empty
``build/`` by ``make signoff`` (run 10), and the sign-off command passed it
with its release bars at commit 7da1671 (run 11), which changes nothing that
the flow or the sign-off command reads. Both runs end ``SIGNOFF PASS`` in both
modes at every corner, and the project's own checks pass. The records are in
``runs/10_closure_signoff.rst`` and ``runs/11_release.rst``.

What is delivered
~~~~~~~~~~~~~~~~~

The text views are committed in ``handoff/``. The GDS, the netlist, the
parasitics and the scan chain order are not committed, because the project
keeps no netlists, GDS or SPEF under version control. ``make views`` rebuilds
them in ``build/views`` from the final layout, and ``handoff/MANIFEST`` gives
the size and SHA-256 of each, so you can show that a rebuilt file is the
released one. The flow is deterministic at a fixed thread count, and the
sign-off command proves every file in ``handoff/`` equal to the one just built,
the manifest included.

======================  =========================================  ======================================
View                    Where                                      How to rebuild
======================  =========================================  ======================================
LEF abstract            ``handoff/hoorn_dmp.lef``                  ``make views handoff``
Liberty, ff, tt and ss  ``handoff/hoorn_dmp_*.lib``                ``make views handoff``
SDC with port budgets   ``handoff/hoorn_dmp_func.sdc``,            ``make views handoff``
                        ``handoff/hoorn_dmp_shift.sdc``
pin-order file          ``handoff/hoorn_dmp_pin_order.txt``        ``make views handoff``
manifest                ``handoff/MANIFEST``                       ``make views handoff``
GDS                     ``build/views/hoorn_dmp.gds``              ``make views``
final netlist           ``build/views/hoorn_dmp.v``                ``make views``
SPEF, ff, tt and ss     ``build/views/hoorn_dmp_*.spef``           ``make views``
scan chain order        ``build/views/hoorn_dmp_scan_chains.txt``  ``make views``
sign-off report         ``runs/10_closure_signoff.rst``,           ``make signoff``, and the release run
                        ``runs/11_release.rst``                    of the sign-off command
RTL and testbench       ``rtl/``, ``tb/``, ``tests/``              committed
constraints by mode     ``constraints/``                           committed
flow and ECO scripts    ``flow/``, ``scripts/``, ``tools/``        committed
======================  =========================================  ======================================

To rebuild the release, check out its commit, make ``build/`` an empty folder
or a link to one, and run ``make signoff``. It synthesizes, lays out and
signs off the design and then runs the project's own checks, in about an hour
and a half on eight cores. The integration notes tell you how to use each
view, and ``doc/flow.rst`` how to make a metal-only change on the released
layout.

Results
~~~~~~~

==============================  ===============================================
Figure                          Run 10
==============================  ===============================================
setup slack, func at SS         +31.2 ps
hold slack at FF, both modes    +11.6 ps
static IR drop, VDD and VSS     1.46% and 1.28% (estimate)
power on the workload           73.5 mW, 43.2 mW of it in the SRAMs (estimate)
standard cells                  62,347 synthesised, 74,022 placed
utilisation                     48.17% at the start, 55.2% after routing
throughput                      2.0 REs a cycle
==============================  ===============================================

Known limits
~~~~~~~~~~~~

- The register file stands west of both lanes, not between them as the plan
  says (review finding R8). Its ports meet timing, and placing it between the
  lanes was worse at global route (run 08).
- An overflow of the soft-bit staging is recovered while at most three words
  with lost LLRs wait at once. The worst case that the search found does not
  overflow, but it fills one bank of the store, and the bound is not proven.
- Three mutants survive without a test. The test notes give the reason for
  each.
- The DRC deck of the sign-off command checks a draw of the die's windows.
  Nine draws covered 268 of the 400 windows with no marker.
- The SRAMs' timing, power and the IR drop rest on their abstract views and
  are estimates.
- The SDC files name one reference pin a clock for every corner, where
  sign-off picks one at each corner. Port slacks differ from sign-off's by
  up to 0.33 ps in the functional mode and 2.05 ps in scan shift (integration
  notes, stand-alone constraints).

To rebuild release 1.0 alone, check out its commit and run ``make signoff``
there, or run ``make finish`` and ``make views`` on any later commit: ``rtl/``
and the release flow are unchanged, and the sign-off's record check proves
the rebuilt layout equal to the released one (runs 13 and 15).
