Hoorn-DMP release 1.0
=====================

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
-----------------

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
-------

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
------------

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

Release 1.1, in preparation
---------------------------

Release 1.1 is release 1.0's layout with a functional ECO that makes the
soft-bit overflow recovery hold at any count of waiting words with lost LLRs.
The RTL change is ``eco/overflow.patch``, and ``make eco-finish`` brings it
into the released database in ``build/eco``: the patched RTL is synthesised,
the changed registers' cones are copied into the routed netlist, the new
cells are placed among locked released cells, and only the touched nets are
routed again. ``signoff/hoorn_dmp_eco.toml`` signs it with the release's
limits, a ``[frozen]`` table against the release 1.0 layout and goals on the
patch's size. Its views are in ``handoff/1.1``, made and checked as those of
release 1.0 are (``make eco-views eco-handoff``).

The patch without the fix of the design review's finding V1 was signed off
in runs 12 and 13. With the fix, the ECO's layout meets timing at sign-off,
but its sign-off fails equivalence in five overflow status registers (run 14,
``runs/14_eco_v1_fix.rst``), so release 1.1 has no signed-off layout, and
``make signoff`` from a clean checkout and the release run with ``--release``
are still to be made. Until then, integrate release
1.0. The views in ``handoff/1.1`` are those of the present, unsigned layout.

To rebuild release 1.0 alone, check out its commit and run ``make signoff``
there, or run ``make finish`` and ``make views`` on any later commit: ``rtl/``
and the release flow are unchanged, and the sign-off's record check proves
the rebuilt layout equal to the released one (run 13).
