Model run: 256QAM outer points at Q1.11
========================================

The first version of the specification rounded the combined symbol to Q1.11.
A noiseless run of the reference model (``model/dmp_model.py``, every 256QAM
point of TS 38.211 section 5.1 through an ideal channel) decoded 287 of 9,440
bits wrongly, every one of them ``b6`` or ``b7`` at amplitude 15.

Cause: the equalized symbol is at unit average power, and 256QAM's outer
amplitude is 15/sqrt(170), about 1.15. Q1.11 holds values below 1, so ``y``
saturated to about 13.04 units, inside the decision region of amplitude 13,
and the last bit pair took the wrong sign. 64QAM's outer amplitude (7/sqrt(42),
1.08) also saturated but stayed on the right side of its threshold.

Fix: the combined symbol rounds at bit 10 (Q2.10), the thresholds carry two
more fraction bits (1295, 632 and 314 for 16QAM, 64QAM and 256QAM) and the LLR
rounds at bit 18, which keeps the LLR step at 1/4. The stimulus generator
gained faded channels with in-phase spikes, so the 12-bit saturation is still
reached (1.1% to 1.7% of REs per case).

=========================================  ==========  ==========
Figure                                     Q1.11       Q2.10
=========================================  ==========  ==========
wrong bits, noiseless 256QAM sweep         287         0
REs with ``y`` saturated, workload case    n/a         1.4%
=========================================  ==========  ==========

The model's unit tests (``tests/test_model.py``) now check every point of
16QAM, 64QAM and 256QAM for the sign of every bit.
