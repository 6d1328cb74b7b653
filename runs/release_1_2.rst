release_1_2: four levels from a clean checkout
==============================================

A clean clone of commit ``338ff0c``, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release`` and then ``make views`` (15:17 to 17:38, 141 minutes, with a CI dry run beside it
for the first 90). The flow rebuilt rev A from synthesis to GDS, the ECO rebuilt rev B from rev A's final
database, rev C was built anew from its patched sources on rev B's floorplan and pins, and the metal
change rebuilt rev C1 on rev C's final database. All four sign-off runs took the release bars, and every
own check ran on each level::

   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psd_engine_revb: 32 passed; not applicable: rebuilt, levels
   PASS eco: 0 of 7 limits failed
   SIGNOFF PASS psd_engine_revc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS psd_engine_revc1: 32 passed; not applicable: rebuilt, levels
   Verdict: EQUIVALENT (exit 0) ...               (each level's synthesized and final netlist, eight runs)
   clock report: PASS                             (each level)
   reset_x: PASS, SCAN SHIFT PASS                 (each level)
   PASS floorplan: 0 checks failed                (rev A, rev B, rev C)
   gate_activity: PASS, 174 gates, no pulse without its reference
   four_state: PASS                               (three listed misses)
   unit proof: PASS, 7 units EQUIVALENT, 2 listed misses
   PASS mask_compare: 42 held layers equal        (rev C1 against rev C)
   signoff exit 0
   PASS views                                     (rev A, rev B, rev C, rev C1)
   views exit 0

The first attempt at this release, a clean checkout of ``347967a``, failed two checks. Rev C1's
``record`` found no row for rev C1 in ``runs/signoff.csv``, which its whole sign-off run with ``--record``
then wrote. Rev C's ``frozen`` found no start DEF (``build/revb/final/psd_engine.def``): ``make signoff``
ran rev C's sign-off beside rev A's, before the rev A and rev B chain had written rev B's GDS. Rev B's
final layout is now built before any sign-off run starts, and rev C's run waits for it.

Rev C's pending rows are the project's own (three four-state runs and two unit proofs, with their
causes), and the release bars accepted them, since none names one of the command's checks. Rev C1 has no
pending row.

Each README figure against this run:

.. list-table::
   :header-rows: 1

   * - README figure
     - Before, rev A / rev B / rev C / rev C1
     - This run, rev A / rev B / rev C / rev C1
   * - setup slack
     - +1.420 / +0.489 / +1.024 / +0.997 ns
     - +1.420 / +0.489 / +1.024 / +0.997 ns
   * - hold slack
     - +0.134 / +0.134 / +0.034 / +0.037 ns
     - +0.134 / +0.134 / +0.034 / +0.037 ns
   * - port setup slack, input and output, slow corner
     - +1.571 and +2.907 / +0.489 and +1.608 / not written for the spare base / not built
     - +1.571 and +2.906 / +0.489 and +1.608 / +1.024 and +2.894 / +0.997 and +2.887 ns
   * - port hold slack, input and output, fast corner
     - +0.188 and +0.291 / +0.188 and +0.309 / not written / not built
     - +0.188 and +0.290 / +0.188 and +0.309 / +0.126 and +0.257 / +0.128 and +0.270 ns
   * - mean clock arrival, slow corner
     - 2.948 / 2.949 / not measured / not built
     - 2.948 / 2.949 / 3.080 / 3.092 ns
   * - insertion and skew, slow corner
     - 3.176, 0.196 / 3.177, 0.195 / 3.414, 0.464 / not built
     - 3.176, 0.196 / 3.177, 0.195 / 3.414, 0.464 / 3.433, 0.464 ns
   * - clock load margin, latest leaf (rev A, rev B) and smallest leaf budget beyond its wire (rev C)
     - 298 / 297 / 20 fF
     - 298 / 297 / 20 fF (rev C1 not run)
   * - power, workload
     - 71.5 / 71.6 / 36.85 / not built
     - 71.545 / 71.560 / 36.850 / 36.868 mW
   * - IR drop
     - 7.95 / 7.96 / 4.24 mV / not built
     - 7.953 / 7.955 / 4.242 / 4.242 mV
   * - cells, synthesized and placed
     - 32,261 and 36,306 / 32,517 and 36,367 / 27,325 and 32,925 / 27,789 synthesized
     - the same, and 32,925 placed for rev C1
   * - rev B's ECO
     - 61 cells added and 1 moved
     - the same
   * - rev C1's change
     - 17 nets driven anew, 70 spares, 132 nets changed
     - the same (``change_report.txt`` equal byte for byte to the one of the development build)
   * - loop time and drive latency
     - 16,742 cycles and 3 at every level
     - the same
   * - coverage and mutants
     - as in the README
     - the same

The "before" column is release 1.1 for rev A and rev B, the spare base's whole sign-off run at commit
``8343b6a`` (signoff_11_revc) for rev C, and rev C1's sign-off run with ``--record`` at ``624e9ef``. Rev A's
and rev B's figures repeat release 1.1's exactly, so rev C's and rev C1's patches, flow folders and make
includes left both rebuilds as they were. Rev C's and rev C1's repeat their development runs exactly.
Where the README had no figure for rev C's ports, this run gives the first, read from sign-off's own
timing reports (``timing/func/*/sta.tsv``) in the same way as rev A's.

Not run: the clock load margin of rev C1's leaves (``make clock-margin`` is not part of rev C1's sign-off
target; the change adds no clock sink).

A CI dry run (``.ci/run`` on a clean clone of the same commit, with an empty HOME) ran beside the first 90
minutes of this release, at the lowest priority, and failed. With both loads on 15 cores, the simulator's
builds of the bench passed the sign-off command's 60-minute limit in three of the four function runs, and
two of rev C's unit proofs ran out of their time limit. The CI then ran alone on commit ``6bf751a``, which splits rev B's checks into a CI list of
their own, and passed in 28.7 minutes.
