First synthesis
===============

The first synthesis of the whole RTL (slow corner, 888.8 ps, registers kept,
``RF_DEPTH`` 16) gave 90,938 cells with 18,744 registers, against the
requirements' estimate of about 50,000 cells.

======================  ======  =========  ============
Unit                    Cells   Registers  Plan cells
======================  ======  =========  ============
``u_softbit``           46,921  8,742      8,000
``u_sequencer``         10,073  2,239      3,000
``u_lane0``             8,048   1,256      7,000
``u_lane1``             8,000   1,256      7,000
``u_rotator``           7,092   1,096      9,000
``u_config``            2,775   1,432      3,000
``u_output``            2,283   587        1,500
``u_crossbar``          1,955   665        5,000
``u_regfile``           1,187   1,024      4,500
``u_input``             880     292        1,000
``u_weight_store``      574     151        1,000
top level               1,144   0
total                   90,938  18,744     about 50,000
======================  ======  =========  ============

Cause: the soft-bit buffer's staging store held 32 part words of 128 bits with
four fragments merged into any entry in a cycle and three 32:1 read ports for
completed words (about 35,000 cells), and four write queues of four words
(about 7,000).

Fix: completed words now leave the store through one read port, since a
completed word is already in the buffer, and the store and queues were sized
to what the occupancy argument and sweep support. The next synthesis run
(working tree of the soft-bit change) gave 61,375 cells, with ``u_softbit`` at
17,309 cells and 5,926 registers. The sequencer's two queues of 16 planned
PRGs remain above the plan; they let the planner run two windows ahead, which
keeps the input free of bubbles after one-PRG windows.
