Hoorn-DMP integration notes
===========================

Hoorn-DMP is delivered as one flat hard macro, ``hoorn_dmp``, with its GDS,
LEF, Liberty views, netlist, parasitics, SDC and the south-edge pin order. The
modem carries two instances, one per downlink cluster. This note gives what
you need to place, connect and time the macro at the chip level. The ports
and registers are specified in the Hoorn-DMP interface specification.

Every figure below comes from run 10 (commit cbb7726, the RTL with the
soft-bit overflow recovery and the back-end stages with post-route repair)
unless it names another run, and names the command that made it. These
are release 1.0's figures. Releases 1.1, 1.2 and 1.3 keep its outline, pins
and pin order; their views are in ``handoff/1.1``, ``handoff/1.2`` and
``handoff/1.3``, and the clock tables below give each release's own figures. The last
section lists the figures to take again after a new final run.

Hand-off package
----------------

The views are made from the final layout in ``build/flow`` and kept in two
places. The text views that you read into your own tools are committed in
``handoff/``. The layout, netlist, parasitics and scan chain order are not
committed, because the project keeps no netlists, GDS or SPEF files under
version control. ``make views`` rebuilds them in ``build/views``, and
``handoff/MANIFEST`` gives the size and SHA-256 of every view, so you can show
that a rebuilt file is the released one.

===============================  ===========  =====================================
File                             Kept in      Contents
===============================  ===========  =====================================
``hoorn_dmp.lef``                handoff      abstract with the signal pins, VDD
                                              and VSS as M9 straps, and every layer
                                              that the block uses blocked across
                                              its outline
``hoorn_dmp_ff.lib``             handoff      timing model of the block as one
                                              cell, fast corner
``hoorn_dmp_tt.lib``             handoff      the same, typical corner
``hoorn_dmp_ss.lib``             handoff      the same, slow corner
``hoorn_dmp_func.sdc``           handoff      functional constraints with the
                                              port budgets
``hoorn_dmp_shift.sdc``          handoff      scan shift constraints
``hoorn_dmp_pin_order.txt``      handoff      south-edge pin order, west to east
``MANIFEST``                     handoff      size and SHA-256 of every view
``hoorn_dmp.gds``                build/views  layout, with the kit's cell layouts
                                              merged in and the SRAMs as empty
                                              cells
``hoorn_dmp.v``                  build/views  final netlist, without fill cells
``hoorn_dmp_ff.spef``            build/views  parasitics of the routed nets, one
                                              file for each corner
``hoorn_dmp_tt.spef``            build/views
``hoorn_dmp_ss.spef``            build/views
``hoorn_dmp_scan_chains.txt``    build/views  every scan chain, flop by flop
===============================  ===========  =====================================

Each view is rebuilt as follows.

=======================================  ==========================================
View                                     How it is made
=======================================  ==========================================
LEF                                      ``make views``: the router writes the
                                         abstract of the final database
Liberty, SPEF                            ``make views``: one router session per
                                         corner extracts the routed wires and
                                         writes the timing model
netlist, GDS                             ``make views`` copies the final netlist
                                         and the merged GDS of ``make finish``
SDC                                      ``make views`` writes each mode's
                                         constraints with the port budgets'
                                         reference pins resolved on the final
                                         netlist and parasitics
                                         (``flow/handoff_sdc.tcl``)
pin order                                ``make views`` copies
                                         ``constraints/pin_order.txt``
scan chain order                         ``make views`` traces the chains through
                                         the final netlist
``handoff/``                             ``make handoff`` copies the committed
                                         views and the manifest
=======================================  ==========================================

Every view starts with a comment line that says it is generated and names the
script that wrote it, and the manifest says the same of itself. The GDS is
written with zero dates, so the same layout always gives the same file. A
rebuild of run 07 from synthesis to GDS at four threads gave the same
synthesized netlist, DEF and final netlist byte for byte as the original run
at eight, and the same GDS once both were written with zero dates, so the
manifest's checksums hold for a fresh build of the same commit.

``make signoff`` builds the views before it runs the sign-off command, and the
command's rebuilt check then proves every file in ``handoff/`` equal to the
one just built, the Liberty figures within 1%. Because the manifest is among
them, a GDS, netlist, SPEF or chain order that differs from the released one
fails sign-off too. After the final layout, run ``make views handoff`` and
commit ``handoff/``.

======  ==============  ======================================================
Corner  Conditions      Cell libraries
======  ==============  ======================================================
ss      0.63 V, 100 C   SS, the slow corner of synthesis and of the flow
tt      0.70 V, 25 C    TT
ff      0.77 V, 0 C     FF, the fast corner of the flow
======  ==============  ======================================================

Each Liberty file is written by the router in a session of its own, with only
that corner's libraries loaded. With the slow corner loaded beside it, the
fast view was seen to take the slow corner's minimum periods. The SRAMs'
typical view serves all three corners. The SPEF files are extracted with the
kit's extraction rules, which hold a single model, so the three files carry
the same resistance and capacitance.

The timing models cover the functional mode. They are written from the
functional constraints, with the port budgets counted from the built clock
tree as at sign-off, but without the ``set_driving_cell`` line. Every input
table is indexed by the transition at the macro's pin, so the driver is left
to the top, which times its own cell into that pin. To time the macro in scan
shift, use the netlist and SPEF with ``hoorn_dmp_shift.sdc``. Both SDC files are
plain SDC (see the next section). Their times are in ps and their loads in fF.

Every arc counts from the macro's ``clk`` or ``cfg_clk`` pin and includes the
block's own clock tree. The insertion delay is also given on each clock pin
(``min_clock_tree_path`` and ``max_clock_tree_path``), so that the top's tree
builder can clock the macro early by that amount. The input hold times below
count from the clock at the macro's pin, so they include that insertion
delay. The figures are those of the views of run 10 (``make views`` on the
layout of commit cbb7726), at zero input transition.

==========================================  =========  =========  =========
Figure (ps)                                 ff         tt         ss
==========================================  =========  =========  =========
``clk`` insertion delay, earliest, latest   105, 170   129, 211   171, 282
``cfg_clk`` insertion delay                 56, 63     66, 74     83, 94
``clk`` minimum period                      507        628        865
``cfg_clk`` minimum period                  438        591        869
latest clock to output                      355        446        614
largest input hold time                     118        135        165
==========================================  =========  =========  =========

The setup, hold, pulse-width and period figures include the block's derates
(5% on cells and nets, 10% on the SRAMs). The clock-to-output arcs and the
insertion delays are written without them, so your own derate applies there.
The router leaves exceptions with ``-to`` or ``-through`` out of a model. In
the functional constraints these are the two clock crossings, which lie
inside the block, so no port path changes. The Liberty area is the area of
the cells. Take the outline from the LEF.

``make views-check`` checks that the pins of the LEF and of every Liberty
file equal the netlist's ports in name and direction, that VDD and VSS are on
M8 or M9, and that ``clk`` and ``cfg_clk`` are the clock pins. Every
clock-to-output arc, minimum period and insertion delay must be at least 1%
shorter at ff than at tt, and at tt than at ss. Each SPEF must name the design
and hold a ``*D_NET`` for every port and for every hundredth inner net with
two pins or more. ``make views-check-bad`` gives the check an ff view copied
from the ss one and passes only when the check refuses it.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints in ``constraints/`` count every port budget from
the mean clock arrival at the macro's registers. They take it from the
sign-off command's SDC helper, which returns, once the clock tree is built,
the clock with one register clock pin as its ``-reference_pin``. Your tools
do not have the helper, so ``make views`` resolves it. ``flow/handoff_sdc.tcl``
reads the final netlist with the ss and ff libraries and SPEF in one
session, reads the mode's constraints with the helper, and writes them again
with ``-clock clk -reference_pin [get_pins {PIN}]`` (and the same for
``cfg_clk``) in place of the helper's words. It also writes
``set_propagated_clock [all_clocks]``, which the helper sets. The first line of
each file names the generator, and a comment names each pin with its
arrival.

With both corners loaded, the helper takes the register whose clock
arrival, midway between early and late, lies nearest its clock's mean
arrival at both corners together, so that the larger of the two gaps is the
smallest. SRAMs and clock gates are not counted in the mean. These are the
pins of the views of run 10's layout, rebuilt at commit d7fb05e. Every other
view of that rebuild is byte-equal to the released one.

=====  ===========  =====================================================================  ==============  ==============
Mode   Clock        Reference pin                                                          ss, mean (ps)   ff, mean (ps)
=====  ===========  =====================================================================  ==============  ==============
func   ``clk``      ``u_lane1.samples1[39]$_DFF_P_/CLK``                                   277.55, 277.47  164.13, 164.21
shift  ``clk``      ``u_softbit.u_staging_store.g_entry[23].mask_value[7]$_DFFE_PP_/CLK``  274.81, 274.81  165.02, 165.03
both   ``cfg_clk``  ``u_config.u_regport.reg_rdata[25]$_DFFE_PP_/CLK``                     104.98, 104.92  66.91, 66.95
=====  ===========  =====================================================================  ==============  ==============

Sign-off times one corner a session, and there the helper picks the pin
nearest the mean of that corner alone. That is another register at each
corner (for ``clk`` in the functional mode, ``u_output.skid_data[248]`` at
ss and ``u_softbit.u_staging_store.g_entry[1].g_byte[0].data_inverted[7]``
at ff). One file must serve every corner, so the hand-off keeps the pin
chosen with both corners loaded. Pins with the same midpoint can still
differ in their early and late arrivals, and a port slack then moves by that
difference. In the functional mode this is at most 0.33 ps, and in scan
shift at ss 2.05 ps, against more than 60 ps of hold and 2.5 ns of setup
there. Where the stand-alone file is the more optimistic of the two in the
functional mode, it gives at most 0.17 ps more hold (inputs at ff), well
inside the 4 ps of input hold kept in reserve under Port timing, and
0.14 ps more setup (scan outputs at ss).

``make handoff-sdc-check`` shows that the files time the ports as the
project's constraints do. On the netlist and SPEF of the views it runs
twelve timing sessions: the committed stand-alone files in OpenSTA's own
``sta`` with no helper, as you would read them, one corner a session and
with ss and ff in one session; the project's constraints with the helper in
``openroad`` with ss and ff in one session, as the files were resolved; and
the project's constraints one corner a session, as at sign-off. Each session
writes the reference pins with their early and late arrival, and for every
port group (``re_*``, ``wgt_*``, ``cpe_*``, ``llr_*``, ``reg_*``, ``scan_*``
and the two resets) the worst setup and hold slack into the macro and out
of it. The check fails when a stand-alone slack with both corners loaded
differs by more than 0.005 ps from the project's two-corner reading, or a
stand-alone slack of one corner from the project's one-corner reading by
more than the gap between the two pins' arrivals. Readings are compared
only with readings of the same corners, because the timer's slews with two
corners loaded differ slightly from those of one corner alone: on release
1.3's views the weight-load input setup at ff reads 271.064 ps with both
corners and 271.049 ps alone, from the stand-alone file in ``sta`` and in
``openroad`` alike. It also fails when the stand-alone file names
another pin than the helper, on a reference arrival that differs from the
helper's, and on a missing report, group, pin or line count and on a line
that it cannot parse. A plain session that finds the helper loaded fails as
well.

=============  ========  ==============================  ==============================
Mode, corner   Slacks    Largest difference to the       Largest difference to the
                         two-corner reading (ps)         one-corner reading (ps)
=============  ========  ==============================  ==============================
func, ss       25        0.000                           0.139
func, ff       25        0.000                           0.331
shift, ss      26        0.000                           2.053
shift, ff      26        0.000                           0.045
=============  ========  ==============================  ==============================

The figures come from ``make handoff-sdc-check`` on those views, which
passed with 102 slacks compared (the resets' input hold is a false path in
the functional mode, so it has no slack in any of the readings). That run
used the check's earlier form, which held the stand-alone files' one-corner
slacks to the two-corner reading. On release 1.3's views that form failed by
0.015 and 0.016 ps (weight-load input setup at ff in both modes); the
present form passes them with 98 slacks compared and no difference to the
two-corner reading (run 18). ``make handoff-sdc-check-bad`` gives the
check a functional file whose weight-load input budget is 401 ps, not 400 ps,
and passes only when the check refuses exactly that group's input setup at
both corners. On those views it refused them by 1.000 ps at both corners
against the two-corner reading and passed. The check was also seen to fail
on a missing report, on a report with one line removed, on a reference pin
removed and on a slack written with its unit, and a plain session fails on
``constraints/func.sdc``, which loads the helper.

Clocks
------

==============  ==========  ==================================================
Clock           Period      Notes
==============  ==========  ==================================================
``clk``         888.8 ps    every register but the register port's own
``cfg_clk``     4 ns        register port only, asynchronous to ``clk``
both, scan      5 ns        shift mode, driven by the tester
==============  ==========  ==================================================

The clock arrives at the registers after the block's own tree. The tables
give the arrival from the macro's clock pin to the clock pins of every
register in the functional mode, as sign-off timed it with its own extraction
and the 5% derates. Skew is the latest arrival less the earliest. The SRAMs
are clocked early on a branch of their own and are not in the tables. The
port-register figure is the largest distance of a register on a port path
from its clock's mean arrival, in the worst mode (scan shift, whose port
paths reach the chains' first and last flops). All figures are in ps.

Release 1.0 (run 10, ``make integration-figures``; the same figures in run
16's ``--only parasitics,slack,clocks`` reading of the rebuilt layout):

===========  ======  ========  ======  ======  ======  =============
Clock        Corner  Earliest  Mean    Latest  Skew    Port register
===========  ======  ========  ======  ======  ======  =============
``clk``      SS      263.9     278.5   296.5   32.7    14.8
``clk``      TT      194.8     205.8   220.5   25.7    10.3
``clk``      FF      154.6     165.2   177.5   22.9    8.3
``cfg_clk``  SS      105.4     106.6   107.2   1.9     1.2
``cfg_clk``  TT      81.3      82.4    83.1    1.9     1.1
``cfg_clk``  FF      67.0      68.4    69.3    2.3     1.4
===========  ======  ========  ======  ======  ======  =============

The clock slew at the registers is at most 29.8 ps at the typical corner.

Release 1.1 (run 16's reading of the rebuilt layout, equal to run 15's
figures). Its functional ECO clocked seven new flops from nets of clock gates
and buffers, a stage ahead of the balanced registers, so its earliest
arrival and its port register in scan shift (``u_softbit.u_staging_store.sweep``)
lie up to 96.4 ps from the mean. In the functional mode its port registers
lie within 14.2 ps of the mean.

===========  ======  ========  ======  ======  ======  =============
Clock        Corner  Earliest  Mean    Latest  Skew    Port register
===========  ======  ========  ======  ======  ======  =============
``clk``      SS      183.5     279.9   297.1   113.6   96.4
``clk``      TT      137.6     206.9   220.9   83.3    69.3
``clk``      FF      111.6     166.1   177.9   66.3    54.5
``cfg_clk``  SS      105.4     106.6   107.2   1.9     1.2
``cfg_clk``  TT      81.3      82.4    83.1    1.9     1.1
``cfg_clk``  FF      67.0      68.4    69.3    2.3     1.4
===========  ======  ========  ======  ======  ======  =============

Its clock slew at the registers is at most 40.0 ps at the typical corner.

Release 1.2 (run 16, the sign-off of its final layout at commit 2bcaf8d,
``build/signoff/eco12_record``). Its clock ECO moves the seven flops onto
register leaves of the balanced tree and keeps the released tree's slew, so
the figures return to within 1.3 ps of release 1.0's:

===========  ======  ========  ======  ======  ======  =============
Clock        Corner  Earliest  Mean    Latest  Skew    Port register
===========  ======  ========  ======  ======  ======  =============
``clk``      SS      265.0     279.8   297.1   32.1    14.4
``clk``      TT      195.3     206.8   220.9   25.6    10.1
``clk``      FF      155.0     166.0   177.9   22.9    8.2
``cfg_clk``  SS      105.4     106.6   107.2   1.9     1.2
``cfg_clk``  TT      81.3      82.4    83.1    1.9     1.1
``cfg_clk``  FF      67.0      68.4    69.3    2.3     1.4
===========  ======  ========  ======  ======  ======  =============

Its clock slew at the registers is at most 31.4 ps at the typical corner.

Release 1.3 (run 17, the sign-off of its final layout at commit ecc0732,
``build/signoff/hoorn_dmp_13``, tabulated by ``scripts/clock_sinks.py``) has
a new tree. Its latest sinks are the SRAM write registers behind their clock
gates, so its skew is above release 1.2's, within the sign-off limits:

===========  ======  ========  ======  ======  ======  =============
Clock        Corner  Earliest  Mean    Latest  Skew    Port register
===========  ======  ========  ======  ======  ======  =============
``clk``      SS      270.5     289.7   329.0   58.5    30.0
``clk``      TT      197.8     215.1   246.2   48.4    25.4
``clk``      FF      157.2     173.5   200.8   43.6    22.8
``cfg_clk``  SS      139.0     140.7   141.9   2.9     1.7
``cfg_clk``  TT      105.7     107.2   108.2   2.4     1.5
``cfg_clk``  FF      86.9      88.2    89.2    2.3     1.3
===========  ======  ========  ======  ======  ======  =============

Its clock slew at the registers is at most 23.9 ps at the typical corner.

If you balance the macro into a chip-level tree, take the mean arrival as its
insertion delay, because the port budgets count from it.

Port timing
-----------

Budgets count from the mean clock arrival at the macro's registers, so they
hold whatever insertion delay the macro's own tree has. Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and with a minimum delay
of zero outside the macro.

=================  ==========================================================
Ports              Budget inside the macro (input and output)
=================  ==========================================================
``re_*``           356 ps of ``clk``
``wgt_*``          400 ps of ``clk``
``cpe_*``          400 ps of ``clk``
``llr_*``          444 ps of ``clk``
``reg_*``          2 ns of ``cfg_clk``
=================  ==========================================================

The register-port inputs and the weight and phase data go straight into
registers. ``re_tvalid`` and the RE beat pass the input's skid multiplexer
and tag compare, ``cpe_valid`` and ``wgt_valid`` their port's ready logic,
and ``llr_tready`` is the hold enable of the output register. Every output
comes from a register, and every handshake output from a register
gated by the asserted reset of its domain, so ``rst_n`` reaches
``re_tready``, ``wgt_ready``, ``cpe_ready`` and ``llr_tvalid``, and
``cfg_rst_n`` reaches ``reg_ack``, through logic.

The table gives the slack left at the pins of each interface in the
functional mode: setup at the slow corner, and hold at every corner. A hold
slack is what a parent's flat timing may use. Data that changes that much
earlier than the budget's zero minimum delay still meets hold inside the
macro. The figures come from ``make port-margins``, which times the final
database with the views' SPEF and the committed constraints, one corner at a
time (run 10).

=============  =============  ===================  =============  ===================
Interface      Input setup    Input hold           Output setup   Output hold
               ss             ff / tt / ss         ss             ff / tt / ss
=============  =============  ===================  =============  ===================
``re_*``       47.7           17.3 / 34.6 / 63.8   61.3           48.7 / 74.3 / 106.2
``wgt_*``      51.0           24.6 / 46.1 / 80.7   140.7          60.7 / 89.2 / 125.8
``cpe_*``      165.3          29.4 / 50.3 / 78.8   71.2           74.8 / 110.7 / 159.8
``llr_*``      44.3           31.9 / 48.5 / 71.0   78.6           42.9 / 64.3 / 99.4
``reg_*``      1,789.9        17.9 / 28.1 / 51.0   1,546.0        73.0 / 104.8 / 158.0
=============  =============  ===================  =============  ===================

All figures are in ps. The smallest hold margin is at ``re_tdata`` (17.3 ps
at ff), and the smallest setup margin at ``llr_tready`` (44.3 ps at ss). The
worst output setup of the ready and valid outputs starts at ``rst_n``. In
scan shift the scan inputs keep 23.6 / 40.7 / 66.8 ps of hold and the scan
outputs 51.8 / 78.9 / 122.6 ps (ff / tt / ss), with more than 2.6 ns of setup.

On the layout of run 07, the same session on sign-off's own parasitics at the
slow corner gave input hold figures 1.4 to 3.5 ps smaller than the table's,
because the two extractions differ. That comparison was not repeated on run
10. In run 10, sign-off's own output hold figures are 17 to 36 ps larger than
the table's on the four streams (at ``llr_tdata`` 60.6, 87.9 and 134.9 ps),
and at ``reg_rdata`` up to 2.5 ps smaller. The cause of the difference on the
streams was not found. Take the smaller figure of the two in each
case, and keep 4 ps of the input hold margins in reserve.

Pins and layers
---------------

Every bus and ``rst_n`` is on the south (long) edge on M5 and M7, west to east
``wgt_*``, ``cpe_*``, ``rst_n``, ``re_*``, ``llr_*``. The west edge carries
``cfg_rst_n``, ``reg_*`` and ``scan_in[7:0]``, the east edge ``scan_in[15:8]``
and ``scan_out[15:0]``, and the north edge ``clk``, ``cfg_clk``, ``scan_en``
and ``test_mode``. Signals use M1 to M7. M8 and M9 carry the power mesh, and
the supply pins (VDD, VSS) are M9 straps across the macro.

The pin-order file (``hoorn_dmp_pin_order.txt``, a copy of
``constraints/pin_order.txt``) lists the 358 south pins one name a line, west
to east, with comment lines that start with ``#``. The pins lie in exactly
that order in the LEF, from ``wgt_valid`` at x = 3.468 um to
``llr_tdata[127]`` at x = 239.056 um, 0.612 to 0.708 um apart, alternately on
M5 and M7 (``make integration-figures`` checks the order and gives the span).
The stream switch that abuts the south edge takes its facing pins in the same
order from the same file, so that every bit runs straight across the gap on
its own track and no two buses cross. Take the exact positions from the LEF.

Power
-----

The macro's supply pins are the M9 straps of VDD and VSS. Sign-off computes
the static drop inside the macro from those pins, with ideal supplies there.

=====  ========================  ==============  ==========================
Rail   Drop in the macro         Limit           Left for the parent
=====  ========================  ==============  ==========================
VDD    1.46% (10.2 mV)           2% (14 mV)      0.54% (3.8 mV)
VSS    1.28% (9.0 mV)            2% (14 mV)      0.72% (5.0 mV)
=====  ========================  ==============  ==========================

The figures are of a 0.70 V rail at the workload's power with the SRAMs' own
power plus the specification's 4 mW each, so they are estimates (sign-off,
run 10). In a hierarchy the IR-drop limit is shared out between the levels,
because their drops add. Where the chip holds 2% per rail from its supply to
the cells, the macro takes the share that it measures, and the parent's grid
may drop no more than the rest between its supply and the macro's M9 pins.
The macro draws about 105 mA on the workload (73.5 mW at 0.70 V), so the
parent's grid must stay below about 36 mOhm to each instance on VDD and
48 mOhm on VSS. If the final run's drop rises, the parent's share falls with
it.

Power by mode, at the typical corner:

=================  ==========================  =======  ============  =========================
Mode               Condition                   Power    Of it, SRAMs  Source
=================  ==========================  =======  ============  =========================
functional         testbench workload, 2 REs   73.5 mW  43.2 mW       sign-off, run 10
                   a cycle at 1.125 GHz
functional, idle   clocks running, no          40.9 mW  18.9 mW       ``make mode-power``,
                   transfer                                           estimate
scan shift         both clocks at 200 MHz,     24.7 mW  4.0 mW        ``make mode-power``,
                   random data on every chain                         estimate
clocks stopped     leakage                     0.86 mW  0.77 mW       both
=================  ==========================  =======  ============  =========================

The workload figure takes its activity from the testbench and adds the
specification's 4 mW to each SRAM. The idle and shift figures have no
workload: every data input is held (in shift, each ``scan_in`` changes in
half the cycles, as random data does), the register outputs follow from the
cells' functions, and the SRAMs draw their Liberty power alone. The idle estimate gives the clock
tree 10.3 mW, more than the workload's 8.0 mW, so it takes the gated clocks
as running and is an upper figure.

Resets
------

Both resets are active low, assert asynchronously and are released inside the
macro through two-flop synchronizers, so you can drive them from any domain.
Each domain's reset state reaches the other through a synchronizer of its
own, so the two resets need no order. In test mode (``test_mode`` high) the
synchronizers are bypassed and the reset pins act directly.

==============  ==============================================================
Reset alone     Effect
==============  ==============================================================
``rst_n``       clears configuration, status, counters, pipeline and soft-bit
                buffer, and the weight SRAMs keep their contents, except that
                the last two words that the weight port accepted before the
                reset can be lost, so load them again.
                ``re_tready``, ``wgt_ready``, ``cpe_ready`` and ``llr_tvalid``
                fall at once. A core reset that asserts after the port has
                passed a request and before ``reg_ack`` rises either aborts
                the access or lets it end with the core's read data, and the
                abort flag tells which. A core reset after ``reg_ack`` has
                risen changes nothing.
``cfg_rst_n``   returns the register port to idle, and ``reg_ack`` falls at
                once. The core finishes its side of an access and ignores the
                request line until the reset has ended. A write cut by this
                reset takes effect only if the core had seen the request.
==============  ==============================================================

At power-up, assert both, start both clocks and release the resets in either
order. The stream ready outputs stay low until the synchronizer of ``rst_n``
has let the core go. The register port takes no access in the two
``cfg_clk`` cycles after ``cfg_rst_n`` is released. Read PORT_STATUS until bit 1 reads 0, which
shows that the core is out of reset and has seen the request line low, then
load the weights and write the first bank. A core reset alone later needs the
same PORT_STATUS read before the next access, and every bank must be written
again.

Scan
----

The macro has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced
within 5%, shifted at 5 ns with ``scan_en`` high and ``test_mode`` high.
Shift is the only test mode that is signed off. In the functional mode both
pins must be held low, as the functional constraints assume. Scan flops
drive the next flop from their inverting output. The clock gates take
``scan_en`` as their test enable. The chain that starts with the ``cfg_clk``
flops passes a lockup latch before its ``clk`` flops, so both clocks may
shift in phase.

``make views`` traces the chains through the final netlist and writes
``build/views/hoorn_dmp_scan_chains.txt``. It starts with a table of every
chain (flops, polarity from scan input to scan output, lockup latches,
buffers and inverters, and the clock of each run of flops), followed by every
chain from its scan input, one flop or latch a line under its netlist name.
In run 10, chains 0 to 12 have 1,002 flops and chains 13 to 15 have 1,001.
Chain 6 has 87 ``cfg_clk`` flops, the lockup latch and 915 ``clk`` flops.
Chains 13 to 15 invert from scan input to scan output and chains 0 to 12 do
not. ``make
scan-sim`` shifts every chain of the final netlist in simulation against this
trace.

SRAM estimates
--------------

The SRAMs are the kit's fakeram_256x64 and fakeram_256x128 abstracts, with a
typical timing view only. Every figure that rests on them is an estimate: the
setup and hold of paths to and from the SRAMs (taken with a 10% derate on
their timing), the SRAMs' power, which the sign-off power and IR drop take as
their Liberty power plus 4 mW each, the IR drop that follows from it, and the
idle and shift power above.

Programming
-----------

You write a configuration bank through the register port and then set its
READY bit in BANK_CONTROL. Slots alternate between the two banks, starting
with bank 0, so you prepare the next slot's bank, and load its weights into a
weight region that the running slot does not read, while the other bank runs.
Load the weights before you set the bank's READY bit, because the block
plans a READY bank at once and can read the first weights of its slot as
soon as the running slot frees register-file entries.
Phase inputs must be sent for every symbol, carrier and TRP with data, in
arrival order, even in a slot that ends by a tag error.

Figures to refresh
------------------

The figures of this note are those of run 10 unless they name another run.
After a new final run, take them again as follows and replace them here.

======================================  ========================================
Figures                                 Command
======================================  ========================================
committed views and manifest            ``make views handoff``, then commit
                                        ``handoff/``
stand-alone SDC and its port slacks     ``make views handoff``, then
                                        ``make handoff-sdc-check``
Liberty figures (insertion delay,       read from ``handoff/hoorn_dmp_*.lib``
minimum period, clock to output,
input hold)
clock latency and skew, sign-off's      ``make integration-figures`` on the
output hold, IR drop, workload power    final sign-off run (``INTEGRATION_RUN``,
                                        ``build/signoff/hoorn_dmp`` by default)
port margins                            ``make port-margins``
idle and shift power                    ``make mode-power``
scan chain lengths and polarity         head of
                                        ``build/views/hoorn_dmp_scan_chains.txt``
south pin span                          ``make integration-figures``
======================================  ========================================

``make port-margins``, ``make mode-power``, ``make handoff-sdc-check`` and
``make integration-figures`` fail when an input is missing, a port group matches no port or a report lacks
a figure.
