signoff_09: rev B, the ECO of signoff_08's database
===================================================

``make signoff-revb SIGNOFF_ARGS=--record`` in the tree of ``7281c59`` (the ECO script of run eco_02) took
the patched sources, resynthesized them for the equivalence proof, ran the ECO on the final database of
signoff_08 and merged the GDS, then ran the whole sign-off of ``psd_engine_revb`` and the project's own
checks on rev B::

   PASS  frozen       5 of 5 items passed, 193 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_loop_cycles=16742 bench_drive_latency_cycles=3 synth_cells=32517 ... power_mw=71.56
            period_ns=13.333 setup_slack_ns=0.4889 hold_slack_ns=0.13384
   SIGNOFF PASS psd_engine_revb: 30 passed; not applicable: rebuilt, levels, faults, record

This run's bench, gate simulation, coverage and mutants left the clamp run out: ``eco/design.json``
listed the eleven rev A runs only, until commit ``7ef13ab`` added ``test=clamp``. With that run, lock,
design, bench, coverage and mutants passed on the same RTL in a scratch configuration (99.9% of lines,
99.8% of branches, 29 of 30 and 20 of 20 mutants), and the release run repeats every check with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A (signoff_08)
     - Rev B
   * - setup slack, slow corner
     - +1.420 ns
     - +0.489 ns (``rsp_ready`` at the 6.7 ns budget)
   * - hold slack, fast corner
     - +0.134 ns
     - +0.134 ns
   * - insertion and skew, slow corner, registers and SRAM clock pins
     - 2.980 to 3.176 ns, 0.196 ns
     - 2.982 to 3.177 ns, 0.195 ns
   * - typical and fast corners
     - 1.650 to 1.776 ns, 1.089 to 1.177 ns
     - 1.651 to 1.776 ns, 1.089 to 1.177 ns
   * - IR drop
     - 0.44% (7.95 mV)
     - 0.44% (7.96 mV)
   * - power, workload
     - 71.5 mW
     - 71.6 mW
   * - placed cells
     - 36,306
     - 36,367
   * - sign-off's frozen figures
     - 
     - 61 added, 1 moved, 1 resized, 0 removed, 189 nets rerouted
   * - ``make check-eco``
     - 
     - 62 of 36,306 standard cells changed (0.17%, limit 726), SRAMs, clock tree and other pins unchanged,
       2 new flops on rev A's clock leaf and chain 3
   * - clock load margin
     - 298 fF (latest leaf), 362 fF (ECO's leaf)
     - 297 fF, 354 fF (ECO's leaf 16 ps later)
   * - scan
     - 8 chains of 780 or 781
     - 8 chains of 780 to 782, shift passes

Equivalence: sign-off's ``equiv`` proved rev B's final netlist against the resynthesized patched RTL's
netlist, register by register with ``scan_en`` held at 0, in full (6,244 of 6,244 next states). Its ``rtl``
check of that synthesized netlist against the patched RTL was not a full proof, which this record said
it was until release 1.0.1. Its note reads "not a full proof: 574 of 19388 compare points rest on 20000
random cycles". Those points are the next states of the multiplier products and of the sums of products
(verification plan, Proof from RTL to gates). The complete proof from the patched RTL to rev B's
synthesized and final netlists was added later as ``make rtl-proof-revb`` and is recorded in
runs/proof_01_rtl_to_gates.rst.

Own checks on the same layout, each PASS: ``make check-eco`` (7 limits), ``make revb-clock-report``,
``make clock-margin CLOCK_MARGIN_LEVEL=revb``, ``make revb-reset-x`` (from X and 16 random starts on the
patched RTL), ``make revb-scan-shift`` (846 cycles at 40 ns) and ``make revb-check-floorplan`` (drive pins
at y 882.3 to 947.6 um, north of the frontage's middle at 879.9 um).
