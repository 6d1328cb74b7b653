signoff_11_revc: rev C's spare base, whole sign-off
====================================================

The rebuilt rev C base (spare islands, revision code, tree cells up to 800 um apart, spare flops joined
at the start of the tree step; run record spares_01) took the whole sign-off run with ``--record``::

   PASS  faults       3 of 3 items passed, 2259 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=27325 ... cell_area_um2=3.6756e+05 wire_length_um=2.2545e+06 power_mw=36.85
            period_ns=13.333 setup_slack_ns=1.0235 hold_slack_ns=0.033607 ...
   SIGNOFF PASS psd_engine_revc: 31 passed; not applicable: rebuilt, levels, record

The record check was not applicable because the run wrote the new figures, which the rebuilt base needs:
the spares raise the cell area from 356,232 to 367,560 um2. The project's own checks ran on the same
layout and SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1's rev C
     - Spare base
   * - setup slack, worst mode and corner
     - +0.801 ns
     - +1.024 ns
   * - hold slack, worst mode and corner
     - +0.096 ns
     - +0.034 ns
   * - power on the workload
     - 36.48 mW
     - 36.85 mW
   * - static IR drop
     - 0.24% (4.24 mV)
     - 0.24% (4.24 mV)
   * - insertion and skew, slow corner (``make revc-clock-report``)
     - 3.116 to 3.442 ns, 0.326 ns
     - 2.951 to 3.414 ns, 0.464 ns
   * - smallest leaf load budget (``make clock-margin``, every leaf)
     - 44 fF on the latest leaf
     - 20 fF on an SRAM gate's leaf, 45 fF on a leaf with a spare flop
   * - proofs of the synthesized and final netlists (``make rtl-proof-revc``)
     - EQUIVALENT
     - EQUIVALENT
   * - reset check, scan shift, floorplan, gate activity, four-state, wrapper and unit proofs
     - pass
     - pass, with the islands held to their grid and spare flops off the chains

Note that the budget figures are not alike: release 1.1's was the lumped load a leaf could carry in
place of its wire, and the spare base's is the load beyond its extracted wire. The smaller hold margin is
at the fast corner and still passes. Not run on this layout: the hand-off views, so the port arcs of the
README's table are release 1.1's.
