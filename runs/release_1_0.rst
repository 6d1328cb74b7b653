release_1_0: both levels from a clean checkout, with the release bars
=====================================================================

A clean clone of commit ``7ef13ab`` ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make views``,
with nothing built beforehand. The flow rebuilt rev A from synthesis to GDS, the ECO rebuilt rev B from
rev A's final database, both sign-off runs took the release bars, and every own check ran on both
levels::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS eco: 0 of 7 limits failed
   SIGNOFF PASS psd_engine_revb: 31 passed; not applicable: rebuilt, levels, faults
   signoff_exit 0
   PASS views
   views_exit 0

With ``--release`` nothing may be open, and the record check compared the main figures of both levels
with runs/signoff.csv and passed. Each README figure against this run:

.. list-table::
   :header-rows: 1

   * - README figure
     - README, rev A / rev B
     - This run, rev A / rev B
   * - setup slack
     - +1.420 / +0.489 ns
     - +1.420 / +0.489 ns
   * - hold slack
     - +0.134 / +0.134 ns
     - +0.134 / +0.134 ns
   * - insertion, slow corner
     - 3.176 / 3.177 ns
     - 3.176 / 3.177 ns
   * - skew, slow corner
     - 0.196 / 0.195 ns
     - 0.196 / 0.195 ns
   * - IR drop
     - 0.44% (7.95 / 7.96 mV)
     - 0.44% (7.953 / 7.955 mV)
   * - DRC violations
     - 0 / 0
     - 0 / 0
   * - strobe-to-word count, smallest and largest
     - 3 / 3
     - 3 and 3 / 3 and 3
   * - loop time
     - 16,742 / 16,742 cycles
     - 16,742 / 16,742 cycles
   * - utilization at the floorplan
     - 45.2%
     - 45.2% / 45.2%
   * - cells synthesized and placed
     - 32,261 and 36,306 / 32,517 and 36,367
     - 32,261 and 36,306 / 32,517 and 36,367
   * - ECO changes
     - 62 of 36,306 (0.17%)
     - 61 added, 1 moved, 1 turned, 1 resized, 0 removed, 62 changed (0.17%, limit 726)
   * - power
     - 71.5 / 71.6 mW
     - 71.545 / 71.560 mW
   * - coverage, lines and branches
     - 99.9% and 99.8% / 99.9% and 99.8%
     - 99.89% and 99.76% / 99.89% and 99.77%
   * - mutants
     - 29 of 30, 20 of 20 / the same
     - 96.7% and 100% / 96.7% and 100%
   * - scan chains
     - 780 or 781 / 780 to 782
     - [780, 781, 780, 780, 780, 781, 780, 780] / [780, 781, 780, 782, 780, 781, 780, 780]
   * - clock load budget, latest leaf and ECO leaf
     - 298 and 362 fF / 297 and 354 fF
     - 298 and 362 fF / 297 and 354 fF

The views of both revisions passed their check against this run's sign-off reports. Not run here: CI's
early sign-off and equivalence of the placed netlist, which CI runs at every landing, and the unit
testbenches.
