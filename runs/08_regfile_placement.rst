Register file between the lanes
===============================

The specification's floorplan puts the register file between the two lanes, so that its four read muxes stay
with the storage and only the four 64-bit read results leave it (review finding R8). In run 07 the register
file stands west of both lanes. This run measured the run-07 layout, tried the plan's placement once, and
judged both layouts at global route. The attempt lost on read-port slack, wire length and the tracks over the
crossbar, so the flow keeps the free placement and R8 stays a miss.

Run 07 as placed
----------------

``make regfile-ports`` on the final layout of run 07, with the parasitics of its sign-off, gives these cell
centres (mean, then the 10th to 90th percentile in x and y, in um):

::

  group                    cells           centre             x             y
  storage flops              512  (  82.8,   28.7)   76.0- 88.5   12.8- 46.8
  read logic lane 0          572  (  85.6,   30.1)   79.2- 91.3   13.6- 49.3
  read logic lane 1          574  (  85.5,   29.9)   79.4- 91.4   12.3- 49.3
  read registers lane 0      128  (  89.7,   28.3)   81.4- 94.4   15.0- 45.0
  read registers lane 1      128  (  89.2,   27.9)   82.2- 94.7   11.2- 45.8
  lane 0                    6566  ( 152.0,   21.7)  111.5-184.9    7.7- 35.8
  lane 1                    6611  ( 124.3,   33.4)   99.7-156.7   14.7- 43.9
  crossbar                  2031  ( 163.0,   68.6)  120.6-204.7   42.8- 99.5

Synthesis optimizes across unit borders and names the read-mux cells after the lanes, but the placer keeps
them beside the storage, and the lanes' read registers (``current1``, ``next1``) stand there too. The 1,024
storage bits therefore never leave the register file. What the plan's placement would change is where the
256 read results go: lane 1 stands 35 um east of the read registers and lane 0 another 28 um further east,
so lane 0's 128 read results cross lane 1. Global routing of run 07 left 11 gcell edges over the 25% reserve,
all with free tracks, and its tightest spot lies between the soft-bit SRAMs in the north, not near the
register file. Every port meets timing with margin (see the table below), and the worst read port is 134 ps
above the block's worst setup slack of 31.2 ps.

What was tried
--------------

Both layouts were built from the synthesis netlist of run 07 with ``THREADS=4``, the present one in
``build/base`` and the attempt in ``build/flow``. The present flow reproduced run 07 to global route exactly
(18.8 ps setup, 11 edges, 666,157 um of wire).

The attempt placed the design once as before, then took the register file's cells and its read logic (the
fan-in of the lanes' read registers less the registers at either end, 1,802 cells and 348.2 um2), measured
each lane's centre without them, and held them in regions before placing again from the start. A first try
with a region for the register file alone, midway between the lanes, left both lanes east of it::

  Place: lane 0 at (155.3, 36.9), register file at (137.5, 26.0), lane 1 at (157.1, 37.3)

so the attempt gave each lane a region of its own on its side of a strip, across the rows that most of both
lanes' cells use, the lanes in their east-west order of the first placement and each region as wide as its
cells need at its density (0.6 for the strip, the placement's 0.62 for the lanes)::

  Place: region lane1 (81.378, 7.560) to (129.492, 44.010), 48.1 x 36.5 um, 6836 cells
  Place: region register_file (129.492, 7.560) to (145.422, 44.010), 15.9 x 36.5 um, 1802 cells
  Place: region lane0 (145.422, 7.560) to (193.428, 44.010), 48.0 x 36.5 um, 6795 cells
  Place: lane 0 at (171.7, 25.7), register file at (137.4, 26.1), lane 1 at (104.2, 25.9)

This is the plan's order. The flow of commit 64dcd68 holds the attempt, and commit 7adfdac removes it again.

Results at global route
-----------------------

Port slacks and the crossbar's tracks come from ``make regfile-route``, which routes the stage's database
again and times it on the global routes. The crossbar's tracks are the gcells that route guides cover on each
layer over the box of the middle 80% of the crossbar's cells, against the tracks of that box, and
``CROSSBAR_BOX="120.6 42.8 204.7 99.5"`` measures the attempt over run 07's box. The other figures are the
stage's own log lines.

===========================================  ==============================  ==============================
Figure                                       Present (run 07)                Strip between the lanes
===========================================  ==============================  ==============================
read ports 0 to 3, setup at SS               168.5, 171.2, 169.4, 160.0 ps   180.4, 156.4, 112.4, 167.9 ps
read ports, hold at FF (func and shift)      34.6, 35.9, 22.9, 25.5 ps       32.9, 32.7, 19.3, 18.1 ps
write ports 0 and 1, setup at SS             377.2, 361.2 ps                 293.6, 336.6 ps
write ports, hold at FF (func and shift)     26.7, 25.1 ps                   27.8, 37.0 ps
setup WNS after repair, SS / FF              18.8 / 198.4 ps                 11.3 / 197.8 ps
hold WNS after repair, SS / FF               33.3 / 12.3 ps                  29.5 / 11.8 ps
setup WNS after the clock tree, SS           22.5 ps                         1.0 ps
first route, overflow before its rounds      15,529 tracks on 7,250 edges    11,538 tracks on 5,604 edges
first route, wire length                     666,157 um                      693,687 um (+4.1%)
overflow after repair                        11 edges, all with free tracks  14 edges, all with free tracks
crossbar tracks used, run 07's box           27.9%                           30.9%
crossbar tracks used, own box                27.9%                           34.8%
cells and cell area at global route          73,584, 12,100.5 um2            74,753, 12,176.7 um2
===========================================  ==============================  ==============================

The strip pulls the rotator and the input's entry-index registers east with it (``write_enable`` of rotation
path 0 moves from x 70.6 to 113.0 um, ``stage_entry[10]`` from 82.2 to 129.9 um), so the write data, the
weight reads and the entry indices all travel further. The strip is 36.5 um tall and each entry index decodes
into read muxes along all of it. The worst read path of the attempt runs from ``stage_entry[10]`` at (129.9,
47.8) to ``u_lane1.current1[44]`` at (128.1, 30.0). The lane regions press each lane into 48 by 36.5 um, and
the crossbar above them is pressed into a smaller box (91 by 47 um against 84 by 57 um). Over run 07's box M2
to M4 carry about 5 points more of their tracks, and over the crossbar's own box 8 to 11 points more. The
attempt ends global route with 1,169 more cells. Its first route starts with less overflow but ends with
more.

Not checked
-----------

The attempt was not routed in detail or signed off. One strip width, one lane order and the placer's default
seed were tried, so a better region may exist. The crossbar figure counts route guides, not the tracks that
the detailed router uses. ``make regfile-route`` routes again and finds 10 and 7 edges over the reserve where
the stages found 11 and 14.

Register-file ports of run 07
-----------------------------

``make regfile-ports`` with the final layout and the parasitics of run 07's sign-off:

::

  Cells of the final netlist, RF_DEPTH 8
    group                   cells  area um2
    storage flops             512     186.6
    clock gates                16       2.8
    other named u_regfile     130       5.8
    read logic               1146     152.9
    register file            1804     348.1

  Worst setup slack, func mode, slow corner
    port     slack ps endpoints  startpoint -> endpoint
    read0       180.7        64  u_input.stage_entry[1]$_DFFE_PP_/QN -> u_lane0.current1[47]$_DFF_P_/D
    read1       180.3        64  u_input.stage_entry[7]$_DFFE_PP_/QN -> u_lane0.next1[24]$_DFF_P_/D
    read2       176.3        64  u_input.stage_entry[11]$_DFFE_PP_/QN -> u_lane1.current1[10]$_DFF_P_/D
    read3       164.9        64  u_input.stage_entry[17]$_DFFE_PP_/QN -> u_lane1.next1[11]$_DFF_P_/D
    write0      396.4       260  u_rotator.gen_trp[0].u_path.write_enable$_SDFF_PP0_/QN -> u_regfile.gen_entry[3].u_gate.u_cell/ENA
    write1      378.3       260  u_rotator.gen_trp[1].u_path.write_entry[0]$_SDFFE_PP0P_/QN -> u_regfile.gen_entry[7].u_gate.u_cell/ENA

  Worst hold slack, func mode, fast corner
    port     slack ps endpoints  startpoint -> endpoint
    read0        38.9        64  u_regfile.gen_entry[6].value[10]$_DFF_P_/QN -> u_lane0.current1[10]$_DFF_P_/D
    read1        39.2        64  u_regfile.gen_entry[4].value[49]$_DFF_P_/QN -> u_lane0.next1[49]$_DFF_P_/D
    read2        24.9        64  u_regfile.gen_entry[5].value[19]$_DFF_P_/QN -> u_lane1.current1[19]$_DFF_P_/D
    read3        26.4        64  u_regfile.gen_entry[5].value[10]$_DFF_P_/QN -> u_lane1.next1[10]$_DFF_P_/D
    write0       26.4       260  u_rotator.gen_trp[0].u_path.write_data[17]$_DFF_P_/QN -> u_regfile.gen_entry[1].value[17]$_DFF_P_/D
    write1       23.3       260  u_rotator.gen_trp[1].u_path.write_data[54]$_DFF_P_/QN -> u_regfile.gen_entry[6].value[54]$_DFF_P_/D

  Worst hold slack, shift mode, fast corner
    port     slack ps endpoints  startpoint -> endpoint
    read0        38.9        64  u_regfile.gen_entry[6].value[10]$_DFF_P_/QN -> u_lane0.current1[10]$_DFF_P_/D
    read1        39.2        64  u_regfile.gen_entry[4].value[49]$_DFF_P_/QN -> u_lane0.next1[49]$_DFF_P_/D
    read2        24.9        64  u_regfile.gen_entry[5].value[19]$_DFF_P_/QN -> u_lane1.current1[19]$_DFF_P_/D
    read3        26.4        64  u_regfile.gen_entry[5].value[10]$_DFF_P_/QN -> u_lane1.next1[10]$_DFF_P_/D
    write0       26.4       260  u_rotator.gen_trp[0].u_path.write_data[17]$_DFF_P_/QN -> u_regfile.gen_entry[1].value[17]$_DFF_P_/D
    write1       23.3       260  u_rotator.gen_trp[1].u_path.write_data[54]$_DFF_P_/QN -> u_regfile.gen_entry[6].value[54]$_DFF_P_/D

Its figures equal sign-off's own slack for the same endpoints in the timing facts of run 07 to 0.1 ps, and
none is below sign-off's worst slack of the block (setup 31.2 ps at SS, hold 11.8 ps in ``func`` and 9.5 ps
in ``shift`` at FF). The check fails on a netlist with one line that is no Verilog (``unparsed line 200001``)
and on a missing parasitics file (``missing input``). A missing report section and a negative slack were not
provoked.

Its first full run failed in the shift session with ``no timed hold path to read0``. The kit's ICG cells
condition their arc from ``CLK`` to ``GCLK`` on the enable or the scan enable, and under the shift mode's case
analysis the timer passed no clock through them, so the read registers were not clocked. The check now times
on copies of the sequential libraries without that condition (ten arcs in each), after which every session
finds its paths.
