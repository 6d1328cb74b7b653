signoff_08: rev A with rst_n timed for hold in the flow and the clock mux at the middle of the sinks
======================================================================================================

Rev A's last changes before it became the ECO's start: the flow SDC times ``rst_n`` for hold against
``scan_clk`` as the shift mode does (commit ``05ab136``), and the tree script moves the clock mux to the
middle of the clock sinks (``f3328c6``, run record cts_04). The bench now prints the strobe-to-word count
(``68b7f7a``), and the lock holds the drive latency goals, the outline's area and the one-lane loop
budget. ``make signoff-reva SIGNOFF_ARGS=--record`` rebuilt the flow from synthesis in the tree of
``7281c59`` and ran the whole sign-off and the project's own checks::

   PASS  drc          3 of 3 items passed, 757 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_loop_cycles=16742 bench_drive_latency_cycles=3 synth_cells=32261 ... power_mw=71.545
            period_ns=13.333 setup_slack_ns=1.4205 hold_slack_ns=0.13384
   SIGNOFF PASS psd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Hold margin
-----------

In signoff_06 and signoff_07 the worst hold slack was +0.070 ns, from ``rst_n`` into the first stage of
``u_reset_sync`` in mode ``shift`` at the fast corner. The flow SDC took hold off every path from
``rst_n``, so the flow's repair, with its 0.15 ns margin, never saw it. With the tester's minimum delay
on ``scan_clk`` in the flow SDC, the repair buffers that path and the removal paths of the reset bypass
like any other, and the worst hold slack anywhere is now +0.134 ns (func and shift, fast corner), on a
data path. The flow and sign-off now agree within the 0.15 ns margin of the repair less the clock
uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_07
     - signoff_08
   * - setup slack, slow corner
     - +2.148 ns
     - +1.420 ns
   * - hold slack, fast corner
     - +0.070 ns (``rst_n`` to ``u_reset_sync``)
     - +0.134 ns
   * - insertion, slow corner (registers and SRAM clock pins)
     - 3.114 to 3.344 ns
     - 2.980 to 3.176 ns
   * - skew, slow / typical / fast
     - 0.230 / 0.146 / 0.099 ns
     - 0.196 / 0.126 / 0.088 ns
   * - load budget of the latest leaf net
     - not measured
     - 298 fF
   * - IR drop
     - 0.44%
     - 0.44% (7.95 mV)
   * - power, workload
     - 71.8 mW
     - 71.5 mW
   * - placed cells
     - 36,704
     - 36,306
   * - coverage, lines and branches
     - 99.9% and 99.8%
     - 99.9% and 99.8%
   * - mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - strobe-to-word count
     - not printed
     - 3 in every run

The setup slack fell by 0.7 ns because the layout changed with the constraint: the placement differs from
signoff_07's, and the worst path is now in the reciprocal square root unit. It stays inside the period
with room.

Own checks on the same layout, each PASS: the clock report (above), the clock load margin (298 fF on the
latest leaf net, 362 fF on the leaf net of ``u_drive_port.request_d2``), the reset check from X and 16
random starts, the scan shift through 8 chains of 780 or 781 flops (845 cycles at 40 ns), and the floorplan
check (45.2% utilization at the floorplan, pins, channels, chains).

This database, the build of ``f3328c6``, is rev B's start. Not run here: the hand-off views, which are
written by ``make views`` and recorded with the release.
