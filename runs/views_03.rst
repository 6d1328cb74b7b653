views_03: Liberty of mode shift for both revisions
==================================================

The top times scan shift and capture at 25 MHz through the block, so ``make views`` now writes a timing
model of mode ``shift`` at each corner for both revisions, ``lib/psd_engine_shift_<corner>.lib`` beside
the func models. Each is written in a session of its own from a copy of ``constraints/shift.sdc`` without
``set_driving_cell``, as the func models are. The view check compares every arc with the shift-mode slack
of the same sign-off runs as views_02 (``build/signoff_full`` for rev A, ``build/signoff_revb`` for rev B).

We ran::

   make -j2 views -o build/psd_engine/final/psd_engine.def -o build/revb/final/psd_engine.def

The final DEFs are older than the checked-out scripts, so without ``-o`` make would have started the flow
again. For the same reason it wrote every view again, in 61 s with two sessions of 4 threads. The LEF, the netlists,
the GDS, the func models and the mode SDCs came out byte for byte as before, and the SPEF files differ in
their date line only. A second run of the same command started no session and ran the check alone. Both
levels passed::

   Liberty build/psd_engine/views/lib/psd_engine_shift_ss_100C_1v60.lib: 242 arcs on the ports,
     scan_clk insertion 2.84343 ns at 1.6 V, 238 port checks against sign-off, differences -0.183 to
     +0.426 ns; worst setup 8.867 ns by the arcs (scan_en), 8.882 ns at sign-off (scan_en); worst hold
     0.565 ns by the arcs (in_data[31]), 0.558 ns at sign-off (in_data[31])
   PASS views

Shift models against sign-off
-----------------------------

Each model has setup and hold arcs on the 45 tester inputs and a clock-to-output arc on the 74 outputs,
238 port checks in all. The worst setup is that of ``scan_en`` and the worst hold that of ``in_data[31]``
at every corner of both levels, by the arcs and at sign-off alike.

.. list-table::
   :header-rows: 1

   * - Level and corner
     - ``scan_clk`` insertion
     - Worst setup, arcs / sign-off
     - Worst hold, arcs / sign-off
     - Differences
   * - rev A, ss_100C_1v60
     - 2.843 ns
     - 8.867 / 8.882 ns
     - 0.565 / 0.558 ns
     - -0.183 to +0.426 ns
   * - rev A, tt_025C_1v80
     - 1.588 ns
     - 13.795 / 13.807 ns
     - 0.304 / 0.300 ns
     - -0.087 to +0.273 ns
   * - rev A, ff_n40C_1v95
     - 1.050 ns
     - 15.862 / 15.870 ns
     - 0.189 / 0.188 ns
     - -0.020 to +0.186 ns
   * - rev B, ss_100C_1v60
     - 2.844 ns
     - 8.870 / 8.885 ns
     - 0.566 / 0.559 ns
     - -0.146 to +0.426 ns
   * - rev B, tt_025C_1v80
     - 1.588 ns
     - 13.797 / 13.808 ns
     - 0.305 / 0.301 ns
     - -0.087 to +0.273 ns
   * - rev B, ff_n40C_1v95
     - 1.050 ns
     - 15.863 / 15.871 ns
     - 0.190 / 0.189 ns
     - -0.020 to +0.186 ns

A difference is sign-off's slack less the slack that the arc gives. The largest ones are setup on
``scan_in``, whose long input wires the model lumps at the pin, so a driver timed against the model sees
the whole capacitance at once. The func figures are those of views_02 (rev A at the slow corner
-0.181 to +0.412 ns).

``rst_n`` clears the registers directly in test mode. Our first comparison held its setup arc to
sign-off's setup slack alone and failed on rev A at the slow corner::

   setup on rst_n, sign-off 16.923 ns, the arcs give 14.857 ns, +2.067 ns outside -0.050 to +0.514

The model takes the tighter recovery check at the cleared registers (14.862 ns) into its setup arc, and
the removal check (0.723 ns against 0.899 ns of hold) into its hold arc. The check now compares each arc
of a reset input with the worse of the two, and ``rst_n`` then differs there by +0.005 ns in setup and
+0.038 ns in hold.

Test mode
---------

Sign-off holds ``test_mode`` at 1 by case analysis in this mode and times no path from it. The shift
models therefore give it capacitance and no arc, as the func models do with it held at 0, and we added
none. The integration notes tell the top to set the same case analysis on the pin. The check now fails a
model that gives any arc to a port that its mode does not time (``test_mode`` in both modes, ``scan_en``
in func and the other mode's clock).

Check on bad inputs
-------------------

As in views_01 and views_02, the check was run on copies of the models with one fault each. The copies
are made by this script, from the repository's top folder after ``make views``:

::

   rm -rf build/views_work/bad
   mkdir -p build/views_work/bad/delay build/views_work/bad/removed build/views_work/bad/test_mode
   cp build/psd_engine/views/lib/*.lib build/views_work/bad/delay/
   cp build/revb/views/lib/*.lib build/views_work/bad/removed/
   cp build/psd_engine/views/lib/*.lib build/views_work/bad/test_mode/
   python3 - <<'EOF'
   import re

   def arc(path, pin, kind):
       text = open(path).read()
       start = text.rindex("      timing() {", 0, text.index(f"timing_type : {kind};", text.index(f'pin("{pin}")')))
       return text, start, text.index("\n      }\n", start) + 9

   bad = "build/views_work/bad/"
   path = bad + "delay/psd_engine_shift_ff_n40C_1v95.lib"
   text, start, end = arc(path, "scan_in[3]", "setup_rising")
   lowered = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) - 0.3:.5f}", text[start:end])
   open(path, "w").write(text[:start] + lowered + text[end:])

   path = bad + "removed/psd_engine_shift_ss_100C_1v60.lib"
   text, start, end = arc(path, "rst_n", "hold_rising")
   open(path, "w").write(text[:start] + text[end:])

   path = bad + "test_mode/psd_engine_shift_tt_025C_1v80.lib"
   text, start, end = arc(path, "scan_en", "setup_rising")
   place = text.index("\n    }\n", text.index('pin("test_mode")')) + 1
   open(path, "w").write(text[:place] + text[start:end] + text[place:])
   EOF

The check reads its Liberty files from ``VIEWS_LIB_DIR_<level>``, which is given on the command line:

::

   make views-reva -o build/psd_engine/final/psd_engine.def VIEWS_LIB_DIR_reva=build/views_work/bad/delay
   make views-revb -o build/revb/final/psd_engine.def VIEWS_LIB_DIR_revb=build/views_work/bad/removed
   make views-reva -o build/psd_engine/final/psd_engine.def VIEWS_LIB_DIR_reva=build/views_work/bad/test_mode

Each failed with exactly one fault, and make exited with 2:

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - rev A, fast shift model, setup arc of ``scan_in[3]`` lowered by 0.3 ns
     - ``setup on scan_in[3], sign-off 18.713 ns, the arcs give 18.898 ns, -0.184 ns outside -0.050 to
       +0.288``
   * - rev B, slow shift model, hold arc of ``rst_n`` removed
     - ``rst_n lacks hold_rising to scan_clk``
   * - rev A, typical shift model, the setup arc of ``scan_en`` copied to ``test_mode``
     - ``test_mode has arcs, but mode shift times nothing from it``

Not checked
-----------

* Flat timing of scan shift at a top, with the shift models against the netlist and SPEF.
* A pessimistic arc within the allowance. At the slow corner an input's setup arc may be up to 1.08 ns
  pessimistic (``rsp_ready`` in rev A, clock pessimism and the outside driver's load delay) and any other
  arc up to 0.35 ns before the check fails.
* Hold at the top with a real driver on ``scan_in``, whose wire the models lump at the pin, as for the
  func models.
