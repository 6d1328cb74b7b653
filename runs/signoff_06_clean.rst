signoff_06: make signoff from a clean checkout with the stronger clock root
===========================================================================

The clock mux drove the root of the tree with a ``mux2_1``, which took 0.40 to 0.44 ns at the slow
corner, and our clock report measured 3.48 ns of insertion over registers and SRAM clock pins, 16 ps under
the 3.5 ns limit. Commit 98036c6 replaced it with a ``mux2_4``. This run rebuilt the whole flow from a clean
clone at commit 6b5f401 (which also carries the metal fill of signoff_05) and ran ``make signoff`` with
``--record``, in both modes.

::

   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_03
     - signoff_06
   * - setup slack, worst mode and corner
     - 1.415 ns
     - 2.148 ns
   * - hold slack, worst mode and corner
     - 0.144 ns
     - 0.070 ns
   * - sign-off clock latency, registers only
     - 3.218 ns
     - 3.136 ns
   * - sign-off clock skew, registers only
     - 0.238 ns
     - 0.160 ns
   * - own clock report, slow corner, registers and SRAM pins
     - 3.18 to 3.48 ns
     - 3.114 to 3.344 ns (skew 0.230 ns)
   * - static IR drop
     - 0.45%
     - 0.44%
   * - power, workload
     - 71.7 mW
     - 71.8 mW
   * - synthesized cells
     - 32,314
     - 32,261

The project's own checks on the same layout passed: the clock report at the slow, typical and fast corners
(typical 1.694 to 1.840 ns, fast 1.121 to 1.220 ns), the reset check from an unknown state, the scan shift
through 8 chains of 780 or 781 flops, and the floorplan check.

Hold slack fell from 0.144 to 0.070 ns. The worst hold path runs from ``rst_n`` to ``u_reset_sync.sync1``
in the shift mode at the fast corner, where the tester drives ``rst_n`` on ``scan_clk`` with no minimum
delay. The flow SDC takes hold off every path from ``rst_n``, so the flow's repair with its 0.15 ns margin
never sees this path, and its slack follows the clock tree's early arrival at the synchronizer. It passes,
but the flow keeps no margin on it.

The global route of this netlist left 2 tracks over the adjusted capacity on two edges after repair, both
beside met4 strap columns at the mouth of the clock and test channel, and 3 nets over their antenna ratio,
which detailed routing cured. Detailed routing closed with no violations. Building the same commit in the
working repository gave a byte-identical DEF.
