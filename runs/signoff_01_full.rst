signoff_01 to signoff_03: whole sign-off of the first GDS
=========================================================

Both runs read the final layout of the 23:58 netlist (``final_03``): ``build/psd_engine/final/psd_engine.def``
and ``.gds``, with the synthesized netlist, in the functional and shift modes. Each took about 11 minutes
on the whole machine.

signoff_01 passed 29 checks and failed one:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for psd_engine: run once with --record, and commit it
   SIGNOFF FAIL psd_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The project had no recorded figures yet. signoff_02 was the same run with ``--record``, which wrote
``runs/signoff.csv``:

::

   PASS  slack        48 of 48 items passed, 224 s
   PASS  routing      6 of 6 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 267 s
   PASS  lvs          10 of 10 items passed, 405 s
   PASS  ir           2 of 2 items passed, 439 s
   PASS  drc          3 of 3 items passed, 706 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_loop_cycles=16742 synth_cells=32314 die_area_um2=4.0638e+06 core_area_um2=3.9628e+06 cell_area_um2=3.8634e+05 wire_length_um=2.3911e+06 power_mw=71.684 period_ns=13.333 setup_slack_ns=1.4153 hold_slack_ns=0.1438 timed_endpoints=34325 exceptions=5 excepted_endpoints=4 max_delays_ns=6
   SIGNOFF PASS psd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - setup slack, functional mode
     - 1.415 ns
     - 4.740 ns
     - 5.259 ns
   * - hold slack, functional mode
     - 0.508 ns
     - 0.250 ns
     - 0.144 ns
   * - setup slack, shift mode
     - 11.565 ns
     - 15.384 ns
     - 16.826 ns
   * - hold slack, shift mode
     - 0.428 ns
     - 0.238 ns
     - 0.144 ns

Power was 71.7 mW with the workload's activity, 8.1 mW of it in the clock, and the static drop 8.0 mV
(0.45%) against the 3% limit. Sign-off's clock figures, over registers only, were 3.218 ns of latency,
0.238 ns of skew and 106.6 ps of clock-pin slew at the typical corner.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, every register and SRAM clock pin, sign-off's SPEF
     - PASS, insertion 3.179 to 3.484 ns and skew 0.305 ns at the slow corner (``cts_03``)
   * - scan shift through the routed database
     - PASS, 8 chains, longest 781 flops, 845 cycles at 40 ns
   * - reset from an unknown state (RTL)
     - PASS, four-state run and 16 random starts give one trace
   * - floorplan and scan targets on the placed design
     - PASS, utilization 45.2% at the floorplan

signoff_03 was ``make signoff`` in a fresh clone of commit cb3d8db, beside the same shared files. It
synthesized, took the netlist to GDS and ran the whole sign-off and the project's checks in 12.5 minutes,
with the same figures as signoff_02 to the last digit:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   slow     spef            6242     11    3.179    3.484  0.305
   clock report: PASS
   reset_x: PASS
   SCAN SHIFT PASS: 8 chains, longest 781 flops, 845 cycles at 40.0 ns
   PASS floorplan: 0 checks failed

Not checked here: the density rules after metal fill (no fill was added), timing with the SRAM's own slow
and fast views (the kit ships a typical one only, so SRAM paths are estimates), and the shift mode's
scan clock in the clock report. The bench and ``design.json`` held uncommitted edits (two more bench
runs, ``limits`` and ``test_mode``) while these runs read them, so the bench results belong to that state
and not to a commit.
