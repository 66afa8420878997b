Frozen RTL, second power grid and its sign-off
==============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on the RTL of commit 16bd6d7, the frozen RTL, with the back-end
stages of commit ef36387: synthesis to GDS in ``build/flow``, the full sign-off with ``-j 4`` in
``build/signoff/hoorn_dmp``, then the project's own checks. Against run 06 three things changed.

- The LLR output register loads its word fields only with a word. The four-state simulation had found
  ``llr_tlast`` unknown from reset to the first word.
- The outline is fixed at a core of 238.248 by 147.150 um (die 242.568 by 151.470 um), from the area of the
  netlist before that change.
- The grid has its M7 to M9 mesh every 10.8 um instead of 21.6 um, centred in the core, and a macro grid of
  M5 and M6 straps every 2.16 um over each SRAM. The weight SRAMs stand 0.576 um apart and the soft-bit pairs
  0.54 um apart.

Before the grid was changed, a static drop estimate on the placed layout of run 06, with the workload powers
of run 06 and 4 mW added to each SRAM, gave 4.3% (sign-off had read 3.6%). The current flowed from each SRAM's
M4 stripes through one or two M5 straps and four M6 to M7 via stacks, all of them beside the one M7 strap that
crossed the SRAM. On a trial placement with the new grid the same estimate gave 1.1%.

Synthesis gave 62,682 cells (48.07% starting utilisation in the fixed outline). The flow from synthesis to
GDS took 5 minutes 20 seconds on 8 threads.

===============================  ================  ================  ================
Figure                           Clock tree        Global route      Sign-off
===============================  ================  ================  ================
setup WNS, func, slow            22.5 ps           18.8 ps           31.2 ps
setup WNS, func, typical / fast  191.0 ps (fast)   198.4 ps (fast)   147.1 / 204.4 ps
hold WNS, func, slow / fast      22.6 / 14.8 ps    33.3 / 12.3 ps    33.2 / 11.8 ps
hold WNS, shift, slow / fast     22.6 / 14.8 ps    33.3 / 12.3 ps    24.3 / 9.5 ps
setup WNS, shift, slow           453.0 ps          447.1 ps          514.4 ps
global route overflow                              11 edges over
                                                   the reserve, all
                                                   with free tracks
detailed route markers                                               0
===============================  ================  ================  ================

Sign-off
--------

The run took 84 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed. The three failed checks held nothing
but the pending rows of run 06, which no longer failed:

::

  FAIL  routing      6 of 7 items passed, 2476 s
          fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row hoorn_dmp:routing:rules/Metal_Spacing/M4: remove the row
  FAIL  ir           2 of 4 items passed, 3120 s
          fail pending/drop/VDD: nothing fails under the pending row hoorn_dmp:ir:drop/VDD: remove the row
          fail pending/drop/VSS: nothing fails under the pending row hoorn_dmp:ir:drop/VSS: remove the row
  PASS  drc          3 of 3 items passed, 4842 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 43968 markers lie in 15 rules that stock blocks break too, and are not judged
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row hoorn_dmp:record: remove the row
  SIGNOFF FAIL hoorn_dmp (not signed off): 26 passed; failed: routing, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run wrote its figures to ``runs/signoff.csv``, and the pending rows were removed.

==============================  =========================  =====
Figure                          Sign-off                   Limit
==============================  =========================  =====
setup slack, func SS / TT / FF  31.2 / 147.1 / 204.4 ps    0
hold slack, func SS / TT / FF   33.2 / 19.7 / 11.8 ps      0
hold slack, shift SS / TT / FF  24.3 / 13.6 / 9.5 ps       0
clock skew, port skew           45.4 ps, 16.5 ps
clock slew at registers         25.6 ps (typical)          60 ps
IR drop, VDD / VSS              1.35 / 1.25% (9.5 mV)      2%
router markers, DRC judged      0, 0 (43,968 in stock      0
                                rules)
placed cells, cell area         73,584, 12,100 um2
utilisation                     54.9%
power (workload, typical)       73.2 mW, of it 43.2 mW in
                                the SRAMs
==============================  =========================  =====

The power of each SRAM is its Liberty power (about 3.2 mW on the workload) with the specification's 4 mW added,
so the drop was judged with about 7.2 mW an SRAM.

Own checks
----------

``make signoff`` then ran the project's own checks: the scan shift simulation (16 of 16 chains), the four-state
simulation on the RTL and on the routed netlist (3 of 3 each), the SLVT share, the white-box checks (latency 12
cycles, register file read one cycle after the write, 2.0 REs a cycle at ``RF_DEPTH`` 8, 16 and 24) and the
views check (40 of 40) passed. The outline and scan check failed, because it had never been run on a routed
DEF: its wire query was no command of the database, and its chain trace stopped after six buffers, while
hold repair had strung more on the scan path of chain 8. Both were mended in commit 15724c9, after which the
check passed on this layout (16 chains of 992 to 993 flops, no signal wire above M7) and failed on a copy with
one M8 segment.

Second run
----------

``make signoff`` was run again on the same layout from commit d2e2e98, without the pending rows and with the
recorded figures; its own checks ran with the Makefile of commit 61e71af, which counts the SLVT share on the
final netlist. Every figure equalled the first run's. It took 80 minutes for the sign-off command and 9 for
the own checks:

::

  PASS  ir           2 of 2 items passed, 2499 s
  PASS  routing      6 of 6 items passed, 2517 s
  PASS  drc          3 of 3 items passed, 4547 s
  PASS  mutants      2 of 2 items passed, 4789 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan: 16 passed, 0 failed
  xstate_rtl: 3 passed, 0 failed
  xstate_netlist: 3 passed, 0 failed
  slvt_share: 77617 cells, LVT 18150, RVT 53230, SLVT 6237 (8.0%), limit 28%
  floorplan: PASS
  views: 40 passed, 0 failed
  own checks: PASS (scan-sim xstate xstate-netlist slvt-final floorplan-final whitebox views-check)

Worst paths
-----------

This record gives each check's slack but not its paths, so ``make worst-paths`` lists them. It reads the final DEF
and sign-off's extracted parasitics into one OpenROAD session for each mode and corner, sources the mode's SDC
after the clock tree as sign-off does (propagated clocks, 5% OCV and 10% on the SRAMs from the SDC, recovery,
removal and clock-gating checks on), and lists the five worst paths of each check, one per endpoint. The three
sessions take about ten minutes side by side (``make -j3 worst-paths``). On the layout of run 07, with sign-off's
own extraction, every worst slack equals sign-off's:

==============================  ============  ==========
Check                           Worst paths   Sign-off
==============================  ============  ==========
setup, func, SS                 31.2 ps       31.2 ps
setup, func, FF                 204.4 ps      204.4 ps
hold, func, SS                  33.2 ps       33.2 ps
hold, func, FF                  11.8 ps       11.8 ps
setup, shift, FF                734.1 ps      734.1 ps
hold, shift, FF                 9.5 ps        9.5 ps
==============================  ============  ==========

The tables below are written by the target (``build/flow/reports/paths/worst_paths.rst``). Depth counts the cells
of the data path after the launching register or the port's driver, with the buffers and inverters among them in
parentheses. Wire is the share of the data path's delay spent in the wires' own RC delay, so a wire's load shows
in the delay of the cell that drives it. Skew is the capture clock's arrival less the launch clock's, or at an
input port less the mean arrival from which the port budget counts. Path is the data path's delay from the
launching clock pin or the input delay. Register names are given without the suffix that synthesis adds (such as
``$_DFF_P_``).

Setup in ``func`` at SS:

========  ========================  ==============================  ================  ======  =======  ======  =======
Slack ps  Start                     End                             Units             Depth   Path ps  Wire %  Skew ps
========  ========================  ==============================  ================  ======  =======  ======  =======
31.2      ``u_lane1.samples2[31]``  ``u_lane1.product_qq3[1][20]``  u_lane1           19 (2)  772.3    1       -54.0
31.8      ``u_lane1.samples2[31]``  ``u_lane1.product_qq3[1][19]``  u_lane1           19 (2)  768.4    1       -54.0
32.8      ``llr_tready``            ``u_output.skid_last[0]``       port to u_output  9 (4)   293.2    1       -59.3
33.4      ``llr_tready``            ``u_output.skid_data[132]``     port to u_output  11 (6)  290.3    2       -60.7
36.0      ``llr_tready``            ``u_output.skid_last[1]``       port to u_output  11 (6)  295.1    2       -54.1
========  ========================  ==============================  ================  ======  =======  ======  =======

Hold in ``func`` at FF:

========  ====================================================================  ====================================================================  ================  =====  =======  ======  =======
Slack ps  Start                                                                 End                                                                   Units             Depth  Path ps  Wire %  Skew ps
========  ====================================================================  ====================================================================  ================  =====  =======  ======  =======
11.8      ``reg_wdata[24]``                                                     ``u_config.u_regport.port_wdata[24]``                                 port to u_config  2 (1)  34.2     3       12.5
12.2      ``reg_wdata[21]``                                                     ``u_config.u_regport.port_wdata[21]``                                 port to u_config  2 (1)  33.8     2       12.2
12.4      ``u_softbit.u_staging_store.g_entry[23].g_byte[8].data_inverted[7]``  ``u_softbit.u_staging_store.g_entry[22].g_byte[8].data_inverted[7]``  u_softbit         0 (0)  37.0     0       29.3
12.4      ``reg_wdata[28]``                                                     ``u_config.u_regport.port_wdata[28]``                                 port to u_config  2 (1)  34.1     3       11.9
12.6      ``reg_wdata[19]``                                                     ``u_config.u_regport.port_wdata[19]``                                 port to u_config  2 (1)  34.5     3       12.3
========  ====================================================================  ====================================================================  ================  =====  =======  ======  =======

Hold in ``shift`` at FF:

========  =================  =====================================  =========================  =====  =======  ======  =======
Slack ps  Start              End                                    Units                      Depth  Path ps  Wire %  Skew ps
========  =================  =====================================  =========================  =====  =======  ======  =======
9.5       ``cfg_rst_n``      ``u_port_reset_sync.stage1``           port to u_port_reset_sync  3 (3)  47.3     10      12.7
9.6       ``cfg_rst_n``      ``u_port_reset_sync.stage2``           port to u_port_reset_sync  3 (3)  47.3     10      12.7
11.8      ``reg_wdata[24]``  ``u_config.u_regport.port_wdata[24]``  port to u_config           2 (1)  34.2     3       12.5
12.2      ``reg_wdata[21]``  ``u_config.u_regport.port_wdata[21]``  port to u_config           2 (1)  33.8     2       12.2
12.4      ``reg_wdata[28]``  ``u_config.u_regport.port_wdata[28]``  port to u_config           2 (1)  34.1     3       11.9
========  =================  =====================================  =========================  =====  =======  ======  =======

The worst setup path is a whole multiplier in one cycle: the 12 by 10 product of antenna 1's Q weight and Q sample
in lane 1 (cycle 3, ``samples2`` to ``product_qq3``). It runs through the partial-product select (``AO33x2``),
four full adders and a carry-propagate adder. The four ``FAx1`` cells, the kit's only full adder, take 233 ps of
the 772 ps, and wires 1%. The two registers are clocked through different stage clock gates of the lane
(``stage_clk[2]`` and ``stage_clk[3]``), and the capture clock arrives 54 ps before the launch clock, of which the
reconvergence credit gives 28 ps back:

::

                              299.1279  299.1279   clock network delay (propagated)
       1    1.4780   58.8565   75.2564  699.5093 v u_lane1._12397_/SN (FAx1_ASAP7_75t_L)
       3    1.8715   73.1807   83.9914  783.5919 v u_lane1._12398_/SN (FAx1_ASAP7_75t_L)
                                       1071.4414   data arrival time
                              245.0919 1133.8918   clock network delay (propagated)
                               28.1407 1135.0326   clock reconvergence pessimism
                                         31.1758   slack (MET)

The next three are ``llr_tready``, the one input that is not registered first. After its 444 ps budget it reaches
the skid queue's registers through the port buffer and eight to ten more cells, and the skid registers are clocked
54 to 61 ps before the mean arrival from which the budget counts.

Every hold slack in the tables lies within 3 ps of the 10 ps margin to which hold is repaired on the global routes
(``ROUTE_HOLD_MARGIN``), so that margin sets them, not the design. The register-port inputs (``reg_wdata``) have a
hold budget of 0 ps, a data path of an input buffer and the enable multiplexer (34 ps), and capture registers
clocked 12 ps after the mean arrival:

::

                               67.9553   67.9553   clock network delay (propagated)
                                0.0000   67.9553 v input external delay
       1    2.6587   10.5409   14.9380   85.4154 v input5859/Y (BUFx2_ASAP7_75t_R)
                                        102.1127   data arrival time
                               80.4614   80.4614   clock network delay (propagated)
                                         11.7693   slack (MET)

The worst hold of ``shift`` is the removal check of ``cfg_rst_n`` at the port's reset synchronizer, through three
buffers (47 ps). The staging-store path in ``func`` is a scan hop from one flop's ``QN`` to the next flop's ``SI``
without a cell between them, which the timer checks in ``func`` as well, and its capture flop is clocked 29 ps
after the launching one.

To recover margin, you would try these next. None of them has been run.

- Balance the clock branches behind the lane's stage gates, or let the tree builder give ``product_qq3`` the
  skew that its path needs. The 26 ps that remain after the credit come close to the path's 31 ps of slack.
- Move the product stage's full adders and carry cells to SLVT. The final netlist has 8.0% SLVT cells against
  the specification's limit of 28%.
- Clock the skid registers of ``u_output`` nearer the mean arrival, or drive ``llr_tready`` with a stronger port
  buffer than ``BUFx2``.
- For more hold margin, raise ``ROUTE_HOLD_MARGIN`` above 10 ps. That adds hold buffers to the 5,405 already
  placed.

The worst paths were timed on the layout of run 07 only. The report was not run on any other layout, and the hold
paths at the slow corner and the setup paths of ``shift`` are not tabulated.