Runs
====

Each row is one run of the flow on the full design. Setup slack is at the slow corner (ss_100C_1v60, 0.4 ns
uncertainty, 5% derates) and hold slack at the fast corner, both with ideal clocks until the tree is
built. Overflow is that of a global route of the placed design, in tracks, and from cts_03 on that of the
stage's own global route after repair. DRC is the router's count after detailed routing, or sign-off's
DRC where it ran. Area is the standard-cell area without taps, with its utilization of the rows that may
hold cells. Each run has a record of its own beside this table, and runs up to route_01 placed the
netlist of 23:10.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place_01
     - detailed placement
     - 0.664
     - 0
     - 0.112
     - 3,581 :sup:`a`
     - not run
     - not kept
   * - place_02
     - detailed placement
     - 0.571
     - 0
     - 0.043
     - not run
     - not run
     - not kept
   * - place_03
     - detailed placement
     - 0.691
     - 0
     - 0.043
     - 264
     - not run
     - 588,353 (57.6%)
   * - place_04
     - detailed placement
     - 0.644
     - 0
     - 0.062
     - 1,404
     - not run
     - 595,157 (58.2%)
   * - cts_01
     - clock tree, repaired
     - 0.678
     - 0
     - 0.150
     - not run
     - not run
     - not measured
   * - place_05
     - detailed placement
     - 0.575
     - 0
     - 0.133
     - 64
     - not run
     - 451,616 (57.4%)
   * - cts_02
     - clock tree, repaired
     - 0.416
     - 0
     - 0.152
     - not run
     - not run
     - not measured
   * - grt_01
     - global route, repaired
     - -0.164
     - -10.11
     - 0.151
     - 206
     - not run
     - 474,769 :sup:`b`
   * - cts_03
     - clock tree from flow/cts.tcl, repaired
     - 0.335
     - 0
     - 0.150
     - not run
     - not run
     - not measured
   * - grt_02
     - global route, repaired
     - -0.32
     - -34.02
     - 0.151
     - 95
     - not run
     - not kept
   * - grt_03
     - global route, repaired :sup:`c`
     - 0.723
     - 0
     - 0.150
     - 0
     - not run
     - not kept
   * - route_01
     - detailed route and GDS
     - 0.828 :sup:`d`
     - 0
     - 0.142 :sup:`d`
     - 0
     - 0
     - not measured
   * - signoff_01
     - sign-off, 23:58 netlist
     - 1.415
     - 0
     - 0.144
     - 1
     - 0
     - 386,343 (48.8%)
   * - signoff_02
     - sign-off PASS, figures recorded
     - 1.415
     - 0
     - 0.144
     - 1
     - 0
     - 386,343 (48.8%)
   * - signoff_03
     - make signoff from a clean checkout, PASS
     - 1.415
     - 0
     - 0.144
     - 1
     - 0
     - 386,343 (48.8%)
   * - signoff_04
     - sign-off with metal fill, FAIL (fill on wrong GDS layers)
     - 1.415
     - 0
     - 0.144
     - 1
     - 2 checks
     - 386,343 (48.8%)
   * - signoff_05
     - sign-off with fill on the kit's layers, PASS
     - 1.415
     - 0
     - 0.144
     - 1
     - 0
     - 386,343 (48.8%)
   * - signoff_06
     - make signoff from a clean checkout at 6b5f401 (mux2_4 clock root, fill), PASS, figures recorded
     - 2.148
     - 0
     - 0.070
     - 2
     - 0
     - 388,788 (49.1%)
   * - views_01
     - hand-off views of the signoff_06 layout, view check PASS
     - 2.148 :sup:`e`
     - 0
     - 0.155 :sup:`e`
     - not run
     - not run
     - not measured
   * - signoff_07
     - make signoff with fill on met1 to met4 only, PASS
     - 2.148
     - 0
     - 0.070
     - 2
     - 0
     - 388,788
   * - cts_04
     - clock mux at the middle of the sinks, routed, slack check only, PASS
     - 1.420
     - 0
     - 0.134
     - not read
     - 0
     - 385,097
   * - signoff_08
     - rev A, rst_n hold in the flow, new tree, new lock, PASS, figures recorded
     - 1.420
     - 0
     - 0.134
     - not read
     - 0
     - 385,097
   * - eco_01
     - rev B ECO on an interim rev A layout, three runs, layout groups PASS in the third
     - 0.106 :sup:`d`
     - 0
     - 0.147 :sup:`d`
     - not run
     - 0 :sup:`f`
     - not measured
   * - eco_02
     - rev B ECO on signoff_08's database, three runs, layout groups PASS in the third
     - 0.489 :sup:`d`
     - 0
     - 0.134 :sup:`d`
     - not run
     - 0 :sup:`f`
     - 385,610
   * - signoff_09
     - rev B, ECO of signoff_08's database, PASS, figures recorded
     - 0.489
     - 0
     - 0.134
     - not read
     - 0
     - 385,607
   * - views_02
     - hand-off views of signoff_08 and signoff_09, view checks PASS on both
     - 1.420 / 0.489 :sup:`d`
     - 0
     - 0.134 :sup:`d`
     - not run
     - not run
     - not measured
   * - release_1_0
     - make signoff --release and make views from a clean checkout at 7ef13ab, both levels PASS
     - 1.420 / 0.489
     - 0
     - 0.134
     - not read
     - 0
     - 385,097 / 385,607
   * - views_03
     - shift-mode Liberty of signoff_08 and signoff_09 at three corners, view checks PASS on both
     - 1.420 / 0.489
     - 0
     - 0.134
     - not run
     - not run
     - not measured
   * - proof_01
     - synthesized and final netlists of signoff_08 and signoff_09 proved equal to their RTL
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - release_1_0_1
     - make signoff --release and make views from a clean checkout at e7c61e3, both levels PASS with the proofs
     - 1.420 / 0.489
     - 0
     - 0.134
     - not read
     - 0
     - 385,097 / 385,607
   * - cts_05_revc_tree
     - rev C clock tree through 174 gates, routed and extracted, ECO on the routed database, the layout before signoff_10_revc
     - 0.934 :sup:`d`
     - 0
     - 0.118 :sup:`d`
     - not read
     - 0
     - not measured
   * - power_01_revc
     - rev C against rev B, workload power by class and unit
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - signoff_10_revc
     - rev C, new implementation on rev B's floorplan and pins, all checks pass but faults (fixed before release_1_1), figures recorded
     - 0.801
     - 0
     - 0.096
     - not read
     - 0
     - 356,232
   * - release_1_1
     - make signoff --release and make views from a clean checkout at 79da014, three levels PASS with every own check
     - 1.420 / 0.489 / 0.801
     - 0
     - 0.134 / 0.134 / 0.096
     - not read
     - 0
     - 385,097 / 385,607 / 356,232
   * - spares_01
     - rev C's base with 992 spares and the revision code, tree cells up to 800 um apart, spare flops joined at the tree step
     - 1.024
     - 0
     - 0.034
     - not read
     - 0
     - 367,560
   * - signoff_11_revc
     - rev C's spare base, whole sign-off with --record, SIGNOFF PASS, every own check passing
     - 1.024
     - 0
     - 0.034
     - not read
     - 0
     - 367,560
   * - eco_03_revc1
     - rev C1's metal change on the spare base: 17 nets driven anew, 70 spares, 132 nets changed and 131 routed on met1 to met3, every cone proved by SAT; logic, timing and layout groups :sup:`g`
     - 0.997
     - 0
     - not read
     - not read
     - 0
     - 367,560
   * - release_1_2
     - make signoff --release and make views from a clean checkout at 338ff0c, four levels PASS with every own check
     - 1.420 / 0.489 / 1.024 / 0.997
     - 0
     - 0.134 / 0.134 / 0.034 / 0.037
     - not read
     - 0
     - 385,097 / 385,607 / 367,564 / 367,564
   * - trial_01_revd
     - rev C1's RTL at 10.0 ns through rev D's flow, rev C's floorplan and tree, routed; timing and clock groups of sign-off :sup:`d`
     - 0.835
     - 0
     - 0.136
     - 9 at global route, cleared
     - 0
     - not read
   * - signoff_12_revd
     - rev D with the skid register, whole sign-off with --record: 30 checks pass, faults fails on the scale fault that the locked bench misses; clock report 3.679 ns over 3.5
     - 1.135
     - 0
     - 0.085
     - not read
     - 0
     - 380,960
   * - eco_04_revd_clock
     - rev D's clock ECO on the routed database (the clock mux beside the tree's root), whole sign-off with --record: SIGNOFF PASS, 31 checks; clock report 3.286 ns
     - 1.136
     - 0
     - 0.139
     - not read
     - 0
     - 380,923
   * - release_1_3
     - make signoff --release and make views from a clean checkout at 8649023, five levels PASS with every own check; rev B, rev C and rev C1 sign-off targets run again in the same checkout after an out-of-memory kill
     - 1.420 / 0.489 / 1.024 / 0.997 / 1.136
     - 0
     - 0.134 / 0.134 / 0.034 / 0.037 / 0.139
     - not read
     - 0
     - 385,097 / 385,607 / 367,564 / 367,564 / 380,923
   * - signoff_13_revd
     - rev D with its four port mends, from synthesis; whole sign-off with --record, SIGNOFF PASS, 31 checks, every own check passing; clock report 3.465 ns, no clock ECO edit
     - 0.906
     - 0
     - 0.121
     - not read
     - 0
     - 386,860

:sup:`a` With layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4, which place_03 replaced.

:sup:`b` With taps, as the flow reports it.

:sup:`c` The last of the central-channel runs (grt_13 in its record), with the settings that were kept.

:sup:`d` From a sign-off run of slack, limits and clocks alone.

:sup:`e` Functional mode, from the session that writes the mode SDCs on the views' own SPEF.

:sup:`f` The router's count after the ECO's incremental detailed route.

:sup:`g` From a sign-off run of the logic, timing and layout groups alone (``build/dev_revc1_quick``).
