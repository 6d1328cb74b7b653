release_1_1: three levels from a clean checkout
===============================================

A clean clone of commit ``79da014``, with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make views`` (22:15 to 23:46, 91 minutes). The flow rebuilt rev A from synthesis to GDS, the ECO rebuilt
rev B from rev A's final database, and rev C was built anew from its patched sources on rev B's floorplan
and pins. All three sign-off runs took the release bars, and every own check ran on each level::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  faults       4 of 4 items passed
   SIGNOFF PASS psd_engine_revb: 32 passed; not applicable: rebuilt, levels
   PASS eco: 0 of 7 limits failed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS psd_engine_revc: 32 passed; not applicable: rebuilt, levels
   Verdict: EQUIVALENT (exit 0) ...               (each level's synthesized and final netlist, six runs)
   clock report: PASS                             (each level)
   reset_x: PASS, SCAN SHIFT PASS, PASS floorplan (each level)
   gate_activity: PASS, 174 gates, no pulse without its reference
   four_state: PASS                               (three listed misses)
   revc: PASS as expected, capture_on_select: FAIL as expected
   unit proof: PASS, 7 units EQUIVALENT, 2 listed misses
   signoff exit 0
   PASS views                                     (rev A, rev B, rev C)
   views exit 0

Rev C's pending rows are the project's own (three four-state runs and two unit proofs, with their
causes), and the release bars of the sign-off command accepted them, since none names one of its checks.

Each README figure against this run:

.. list-table::
   :header-rows: 1

   * - README figure
     - README, rev A / rev B / rev C
     - This run, rev A / rev B / rev C
   * - setup slack
     - +1.420 / +0.489 / +0.801 ns
     - +1.420 / +0.489 / +0.801 ns
   * - hold slack
     - +0.134 / +0.134 / +0.096 ns
     - +0.134 / +0.134 / +0.096 ns
   * - mean clock arrival, slow corner
     - 2.948 / 2.949 / 3.126 ns
     - 2.948 / 2.949 / 3.126 ns
   * - power, workload
     - 71.5 / 71.6 / 36.5 mW
     - 71.545 / 71.560 / 36.483 mW
   * - IR drop
     - 7.95 / 7.96 / 4.24 mV
     - 7.953 / 7.955 / 4.238 mV
   * - cells, synthesized and placed
     - 32,261 and 36,306 / 32,517 and 36,367 / 27,540 and 31,914
     - the same
   * - loop time
     - 16,742 cycles at every level
     - 16,742 cycles at every level
   * - insertion and skew, slow corner
     - 2.980 to 3.176, 0.196 / 2.982 to 3.177, 0.195 / 3.116 to 3.442, 0.326 ns
     - the same
   * - clock load margin of the latest leaf
     - 298 / 297 / 44 fF
     - the same

Release 1.0.1's figures of rev A and rev B repeat exactly, so rev C's patch, flow folder and make
includes left both rebuilds as they were (design review RC-5).

Not checked in this run: the CI dry run ran apart, on commit ``6f1a6c2``, which differs from ``79da014``
only in the CI's running order and the stamps' temporary files, and passed in 18.5 minutes.
