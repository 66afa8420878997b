First placements
================

The flow through global placement and scan stitching ran first on the RTL of
commit 7a09c41 (90,856 cells, ``RF_DEPTH`` 16), and then on the working tree
with the rebuilt soft-bit buffer while it was being written. Timing is at the
slow corner with 5% derates, 27 ps setup uncertainty and ideal clocks.

====================================  =============  ==============
Figure                                7a09c41        soft-bit WIP
====================================  =============  ==============
cells after synthesis                 90,856         61,731
synthesis estimate                    met by 3 ps    missed by 441 ps
placed setup WNS                      -43.8 ps       -391.4 ps
placed setup TNS                      -159 ps        -358,192 ps
failing endpoints                     19             1,600
====================================  =============  ==============

The first placement was within the 5% target (-44 ps). Its failing endpoints
were one lane path (``real4`` to ``sum5``, the antenna sum) and 18 rotator
paths (``sin3``/``cos3`` to ``i_sin4``/``q_cos4``, the rotation products),
all within 44 ps.

The second run missed by 391 ps. The report put its worst paths in the lanes,
which had not changed. The synthesis log gave the cause: the clock was out of
reach, so synthesis had stopped aiming at it for the whole design, and the
latest path ran from ``u_crossbar.fragment_word[7]`` to the enable of the clock
gate ``u_softbit.u_staging_store.g_entry[9].u_mask_gate`` (the log lines are
in ``tools/logs/synthesis_clock_out_of_reach.txt``).

One new path in the staging store, from the crossbar's word index through the
key compare to the store's clock-gate enables, missed by about 440 ps. The
synthesis tool then stopped aiming at the clock for the whole design, and
built the lane adders as slow chains. The store was reworked (keys and masks
written in cycle 11 from registered compares, banks with one writer each), and
the synthesis of commit 8a1604c met its estimate by 1 ps with 62,561 cells.
The clock tree and routing records follow in this folder.
