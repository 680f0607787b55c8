Run r07: the sign-off command's function checks at every level
==============================================================

``make ci`` ran ``signoff run --only lock,design,bench,mutants`` on every
level from a clean checkout of commit ``b4a0913``, four cores each, beside the
layout. The partitions are tested in place by the top-level testbench.

===========  ===========  =============  ==============  ================  ===================
Level        Bench runs   Simulation     Workload rate   Mutants, all      Mutants, control
===========  ===========  =============  ==============  ================  ===================
vde_lane     10 of 10     11.1 s         2,000           28 of 30 (93%)    16 of 20 (80%)
vde_setup    10 of 10     11.3 s         2,000           28 of 30 (93%)    18 of 20 (90%)
brent_vde    10 of 10     11.7 s         2,000           28 of 30 (93%)    19 of 20 (95%)
===========  ===========  =============  ==============  ================  ===================

The workload rate is micro-vertices per 1,000 cycles over the run's steady
window, against the 2,000 that the locked goal asks and the 1,940 (97% of the
planned rate) that the testbench asserts. The top's mutant score was 25 of 30
(83%) before the testbench gained the runs for the sensor window, the first
AXI cycle after a reset, full output queues and large per-step deltas.

Every level passes its bars, but these survivors still want better tests:

- ``fp_add`` in the lane's frame evaluation, ``sum_subtract`` stuck at 1.
- ``fp_scale_int``, bit 5 of the exponent in the infinity test. The model
  shows that the branch cannot be reached from the ports, so it wants a
  coverage exclusion rather than a test.
- ``lane_output_queue``, the reset of ``loaded`` (a core reset while the queue
  is loaded and the output is being taken).
- ``fp_mul`` in the lane's Gram-Schmidt, the overflow bound and ``zero_a``.
- ``fp_add`` in the rotation sums and the position sum, the leading-zero count
  (sums with heavy cancellation).
- ``fp_add`` in setup's tangent subtraction, the sign of an infinite operand
  (equivalent at the ports by the model).
- ``setup_delta``, the reset value of ``issue_step`` and the second setup entry
  being empty.
- ``setup_feed_issue``, the round-robin pointer of a bank.

Coverage was not run.
