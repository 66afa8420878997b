Release 1.0
===========

``signoff run signoff/hoorn_dmp.toml --release -j 10 --out build/release`` was run on the build of run 10, in the
same clean checkout, after it had been brought to commit 7da1671. That commit adds run 10's figures to
``runs/signoff.csv`` and changes documents and tests that neither the flow nor the sign-off command reads, so the
layout, the views and the configuration are those of run 10. A release applies every check with its release bars:
no pending row may stand, the recorded figures are compared, and extra benches do not count for mutants.

The run took 57 minutes and ended ``SIGNOFF PASS`` with 30 checks passed. Its report is in
``build/release/report.json`` of that checkout. There is no ``signoff/pending``.

::

  PASS  rebuilt      8 of 8 items passed, 5 s
  PASS  equiv        6 of 6 items passed, 440 s
  PASS  crossings    6 of 6 items passed, 487 s
  PASS  lvs          7 of 7 items passed, 680 s
  PASS  slack        45 of 45 items passed, 708 s
  PASS  bench        16 of 16 items passed, 988 s
  PASS  routing      6 of 6 items passed, 1276 s
  PASS  power        4 of 4 items passed, 1775 s
  PASS  gatesim      24 of 24 items passed, 1830 s
  PASS  ir           2 of 2 items passed, 2076 s
  PASS  drc          3 of 3 items passed, 2224 s
  PASS  mutants      2 of 2 items passed, 2292 s
  PASS  clocks       16 of 16 items passed, 3436 s
  PASS  sdc          21 of 21 items passed, 3436 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hoorn_dmp: 30 passed; not applicable: frozen, antenna, levels, faults

Slack by mode and corner (ps):

======  ======  ======  ======  ======  ======  ======
Mode    Setup                   Hold
------  ----------------------  ----------------------
\       SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    +31.2   +157.6  +213.2  +27.3   +20.5   +11.6
shift   +504.8  +642.9  +719.5  +27.3   +20.5   +11.6
======  ======  ======  ======  ======  ======  ======

::

  slack setup/func/SS pass 0.031198 ns (at least 0), u_lane0.samples2[1]$_DFF_P_/QN to u_lane0.product_ii3[0][20]$_DFF_P_/D
  slack hold/func/TT pass 0.020464 ns (at least 0), u_lane1.samples2[36]$_DFF_P_/QN to u_lane1.samples2[37]$_DFF_P_/SI
  slack output_hold/func/SS pass 0.13491 ns (at least 0), u_output.llr_tdata[71]$_SDFFE_PP0P_/QN to llr_tdata[71]
  slack recovery/func/SS pass 0.7141 ns (at least 0), rst_n to u_core_reset_sync.stage2$_DFF_PN1_/SETN

IR drop, DRC, LVS and power:

::

  ir drop/VDD pass 1.461 % (at most 2), 10.2 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.45)
  ir drop/VSS pass 1.2817 % (at most 2), 8.97 mV at clkbuf_leaf_5_u_lane1__01169_ (148.392, 9.72)
  drc gds/wires pass 0 wires, vias or pins of the database are missing from the GDS
  drc gds/cells pass 0 cells differ between the GDS and the database
  drc deck pass ran 258 rules
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 44426 markers lie in 15 rules that stock blocks break too, and are not judged
  lvs ports pass 0 of 474 ports lack their label on their pin
  lvs shorts pass 0 shorts
  lvs opens pass 0 of 77631 nets open
  lvs wells pass 0 n-wells reach no tap (fill every row)

=====================  =========
Power on the workload  mW
=====================  =========
total                  73.5
SRAMs                  43.2
clock tree             8.0
leakage                0.87
=====================  =========

The SRAMs' power is their Liberty power plus the specification's 4 mW each, so the power and the drop are
estimates. The record check compared 16 figures with run 10's, and all were equal.

The DRC deck of this run drew the same 80 windows as run 10 (seed 0). The eight more seeds of run 10's record are
the only other DRC coverage: with them, 268 of the 400 windows (67.0%) were checked, with no judged marker. The white-box overflow runs,
the store bound search and the own checks are not part of the sign-off command; they passed in run 10 and by their
own targets on the same RTL.
