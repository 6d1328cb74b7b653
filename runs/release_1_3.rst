release_1_3: five levels from a clean checkout
==============================================

A clean clone of commit ``8649023``, with an empty build folder (a link to a new folder under
``/var/cache``), ran ``make signoff SIGNOFF_ARGS=--release`` from 05:17. The flow rebuilt rev A from
synthesis to GDS, the ECO rebuilt rev B from rev A's final database, rev C was built anew on rev B's
floorplan and pins, the metal change rebuilt rev C1 on rev C's final database, and rev D was built anew
from synthesis with its clock ECO.

What went wrong on the way
--------------------------

A CI dry run of a later commit (``3060d33``) ran on the same machine from 05:23. With five sign-off runs
and CI's seven lists side by side, the load average reached 53 and the kernel's out-of-memory killer
stopped four sign-off processes of about 6 GB each: rev B's after its ``equiv`` check, rev C's and rev
C1's (two) in their first checks. Rev A's and rev D's runs were not touched. ``make signoff`` therefore
ended with exit 2, and the ``make views`` that followed it failed on rev B, rev C and rev C1, whose
sign-off folders had no report yet.

The same checkout then ran the three killed levels' own targets again, with nothing else changed and
without CI beside them, from 06:28: ``make signoff-revb``, ``make signoff-revc
revc-unit-proof-common-state revc-unit-proof-invariant`` and ``make signoff-revc1``, each with
``SIGNOFF_ARGS=--release``, which are the commands that ``make signoff`` runs for them. Their layouts
were already built and were not rebuilt. While memory was short (06:50 to 06:58) rev C1's process tree
was paused and then resumed. After all five had passed, ``make views`` ran again in the same checkout.
So this release is not one uninterrupted ``make signoff``: rev A and rev D come from it, and rev B, rev
C and rev C1 from their own targets run again in the same build folder.

Result
------

::

   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS psd_engine_revb: 32 passed; not applicable: rebuilt, levels
   PASS eco: 0 of 7 limits failed
   SIGNOFF PASS psd_engine_revc: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS psd_engine_revc1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS psd_engine_revd: 32 passed; not applicable: rebuilt, levels
   Verdict: EQUIVALENT (exit 0) ...       (each level's synthesized and final netlist, ten runs)
   clock report: PASS                     (each level)
   reset_x: PASS, SCAN SHIFT PASS         (each level)
   PASS floorplan: 0 checks failed        (rev A, rev B, rev C, rev D)
   gate_activity: PASS, 174 gates         (rev C); 175 gates (rev D)
   four_state: PASS                       (rev C and rev D, three listed misses each)
   unit proof: PASS, 7 units EQUIVALENT, 2 listed misses
   unit proof, common state: PASS, 2 units
   unit proof, invariant: PASS, 2 units
   PASS mask_compare: 42 held layers equal            (rev C1 against rev C)
   revd: PASS, reach: PASS, skid_drop: FAIL as expected, free_word_load: PASS,
     word_always_load: FAIL as expected               (rev D's response link proof)
   extra bench: PASS, 2 runs                          (rev D)
   PASS views                             (rev A, rev B, rev C, rev C1, rev D; make views exit 0)

Rev D's ``record`` check passed (17 of 17 figures within 2% of ``runs/signoff.csv``), and its two planted
faults were caught. The proof of rev D's readback select mutant (``make revd-readback-select-proof``)
came after commit ``8649023`` and is not part of this release; it passed at commit ``3060d33``.

Repeatability
-------------

The final DEFs and final netlists of rev A, rev B, rev C and rev C1 are byte for byte those of release
1.2's build, and rev D's those of its recorded sign-off run (``runs/eco_04_revd_clock.rst``). The GDS files
have the same sizes and differ only in the date fields of their library and cell headers (360 to 391
BGNLIB and BGNSTR records, no other record). Every figure of every level's sign-off report equals its
earlier run to six significant digits (``scripts/compare_figures.py``, 82 of 83 for rev A, 87 of 88 for the
others), except the bench's run time (``rtl_simulation_s``), which measures the machine.

Each README figure against this run:

.. list-table::
   :header-rows: 1

   * - README figure
     - Before, rev A / rev B / rev C / rev C1 / rev D
     - This run
   * - setup slack
     - +1.420 / +0.489 / +1.024 / +0.997 / +1.136 ns
     - the same
   * - hold slack
     - +0.134 / +0.134 / +0.034 / +0.037 / +0.139 ns
     - the same
   * - insertion and skew, slow corner, project's clock report
     - 3.176 and 0.196 / 3.177 and 0.195 / 3.414 and 0.464 / 3.433 and 0.464 / 3.286 and 0.426 ns
     - the same
   * - mean clock arrival, slow corner
     - 2.948 / 2.949 / 3.080 / 3.092 / 3.016 ns
     - the same
   * - power on the workload
     - 71.5 / 71.6 / 36.85 / 36.87 / 40.89 mW
     - the same
   * - static IR drop
     - 0.44 / 0.44 / 0.24 / 0.24 / 0.26%
     - the same
   * - drive latency, loop cycles
     - 3 at every request, 16,742 cycles, at every level
     - the same

The cell counts and mutant figures of the README are among the report figures compared above. The port
slacks and coverage are items of the reports' ``slack``, ``corners`` and ``coverage`` checks: their 63
items per level were compared as text with the earlier run, and differ only in the build folder's path
within the coverage lines. The scan figures come from the own checks' lines shown.
