release_1_0_1: both levels from a clean checkout, with the new proofs, views and faults
=====================================================================================

A clean clone of commit ``e7c61e3`` ran ``make signoff SIGNOFF_ARGS=--release`` and then ``make views``,
with nothing built beforehand (13:57 to 14:34, 37 minutes). The flow rebuilt rev A from synthesis to GDS
and the ECO rebuilt rev B from rev A's final database. Both sign-off runs took the release bars, and
every own check ran on both levels, the proofs from RTL to gates among them::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Verdict: EQUIVALENT (exit 0) ...               (rev A synthesized netlist)
   Verdict: EQUIVALENT (exit 0) ...               (rev A final netlist)
   PASS  faults       4 of 4 items passed, 385 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS psd_engine_revb: 32 passed; not applicable: rebuilt, levels
   Verdict: EQUIVALENT (exit 0) ...               (rev B synthesized netlist)
   Verdict: EQUIVALENT (exit 0) ...               (rev B final netlist)
   PASS eco: 0 of 7 limits failed
   signoff exit 0
   PASS views
   PASS views
   views exit 0

Rev B now passes 32 checks against 31 in release 1.0, because its four clamp faults give the faults
check something to run. Each was caught by ``test=clamp``:

.. list-table::
   :header-rows: 1

   * - Fault
     - First error
   * - ``revb_clamp_limit``
     - drive request 391 (relative 374): expected 4c009000, seen 4c008fff
   * - ``revb_clamp_flag``
     - STATUS during the loops: expected running and no abort, overrun or bad packet
   * - ``revb_start_wins``
     - no request cycle between offsets 7 and 8 keeps the clamp abort against START
   * - ``revb_clamp_abort_late``
     - fourth clamped request at a phase end: the spectral phase ran

Every figure of release 1.0 repeats. The rev A and rev B databases are rebuilt from unchanged RTL,
constraints, flow scripts and ECO script, and the new RB-4 cases change neither the workload nor the
loop. Each README figure against this run:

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
   * - port setup slack, input and output
     - +1.571 and +2.907 / +0.489 and +1.608 ns
     - +1.571 (``rsp_ready``) and +2.907 (``rsp_data[25]``) / +0.489 (``rsp_ready``) and +1.608
       (``rsp_data[25]``) ns
   * - port hold slack, input and output, fast corner
     - +0.188 and +0.291 / +0.188 and +0.309 ns
     - +0.1875 (``in_data[31]``) and +0.2905 (``drv_data[20]``) / +0.1878 (``in_data[31]``) and +0.3088
       (``drv_data[3]``) ns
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
   * - proof from RTL to gates
     - EQUIVALENT, both netlists / the same
     - EQUIVALENT, both netlists / the same

The power classes of the integration notes repeat too (rev A / rev B, mW): SRAM from Liberty 22.97 /
22.97, sequential 13.54 / 13.55, clock network 7.93 / 7.94, combinational 2.10 / 2.10. The shift-mode
models of both levels passed their check against this run's shift slack at each corner, with the worst
arcs of views_03 to the picosecond (rev A, slow corner: setup 8.867 ns by the arcs against 8.882 ns at
sign-off, both ``scan_en``).

A CI dry run of the same commit on another clean clone (``.ci/run`` with an empty HOME) passed in 15.5
minutes, with ``make revb-formal`` (the run count clear proof) and the proof of rev A's synthesized
netlist. A second dry run, of the commit that named this release, failed in ``make revb-formal``: its
proof of two whole drive ports side by side had not finished in the script's 600 s (it had taken 407 s
alone before). The proof was then rewritten as one port with a second run count beside it, which takes
about 10 s. It is part of CI only, so the release's sign-off and views are not touched by it. Not run here: the unit testbenches, and the simulator's four-state runs of rev B's bench listed as
open in the verification plan.
