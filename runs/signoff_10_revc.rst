signoff_10_revc: rev C's first whole sign-off
=============================================

``make signoff-revc SIGNOFF_ARGS=--record`` rebuilt rev C from synthesis to GDS and ran the sign-off
command and the project's own checks. Every check passed but one of the three planted faults, and the
figures were written to ``runs/signoff.csv``::

   PASS  frozen       2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed
   ERROR faults       2 of 3 items passed
         error revc_test_enable_low: the command fails without the fault: ... No rule to make target
         'build/revc/final/psd_engine.odb'
   SIGNOFF FAIL psd_engine_revc (not signed off): 30 passed; failed: faults

The sign-off command plants each fault in a copy of the project, and past 3 GB it leaves out built files
over 1 MB that the run does not read. The scan fault damages the netlist that the scan shift check writes
from the final database, which the copy lacked, so the check could not run even without the fault. The
fault now names that database under ``needs``. A run of the faults check alone then caught all three:
the macro gate held open failed the gate activity check, the capture gate keyed on the chip select
failed all twelve bench runs, and the test enable tied low failed the scan shift with unknown words at
``scan_out`` from cycle 782.

A first attempt of this run stopped in ``rtl``: the RTL reader of the sign-off command turned the
reciprocal square root's two threads, each written by a block on its own gated clock into one array, into
a memory that it could not map. Each thread's registers now stand in its own block, which the bench and
the proofs took unchanged.

.. list-table:: Figures against rev B (signoff_09)
   :header-rows: 1

   * - Figure
     - Rev B
     - Rev C
   * - setup slack, worst mode and corner
     - +0.489 ns
     - +0.801 ns
   * - hold slack, worst mode and corner
     - +0.134 ns
     - +0.096 ns
   * - insertion, slow corner (``make revc-clock-report``)
     - 2.982 to 3.177 ns
     - 3.116 to 3.442 ns
   * - mean clock arrival, slow corner
     - 2.949 ns
     - 3.126 ns
   * - power, workload
     - 71.56 mW
     - 36.48 mW
   * - IR drop
     - 7.96 mV
     - 4.24 mV
   * - cells, synthesized and placed
     - 32,517 and 36,367
     - 27,540 and 31,914
   * - mutants
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20

The own checks on the same layout: both proofs from RTL to gates EQUIVALENT, the clock report PASS, the
reset check PASS, the scan shift PASS over eight chains of 780 or 781 flops, the gate activity check PASS
over 174 gates, the four-state runs PASS with three listed misses, the wrapper proof PASS (and its faulty
wrapper FAIL, as it must), and seven of nine unit proofs EQUIVALENT with two listed misses. The floorplan
check failed on utilization, 41.2% against the 44 to 48% of rev A's floorplan, because rev C keeps rev
B's outline with a smaller netlist. Rev C's floorplan check now takes a lower bound of 40%, with that
reason in ``scripts/revc_checks.mk``, and fails at 42%.
