views_01: hand-off views of the signoff_06 layout
=================================================

``make views`` wrote the abstract, the three timing models, both netlists, the three SPEF files and both
mode SDCs of the final layout of signoff_06 (``mux2_4`` clock root, metal fill) in about a minute on 4
threads. The view check passed:

::

   RTL psd_engine: 122 port bits
   LEF 2309.2 x 1759.84 um, 122 signal pins on met3 met4, VDD 8 straps, VSS 8 straps
   Liberty build/psd_engine/views/lib/psd_engine_ss_100C_1v60.lib: 239 arcs on the ports, clock insertion 3.11605 ns at 1.6 V
   Liberty build/psd_engine/views/lib/psd_engine_tt_025C_1v80.lib: 239 arcs on the ports, clock insertion 1.71493 ns at 1.8 V
   Liberty build/psd_engine/views/lib/psd_engine_ff_n40C_1v95.lib: 239 arcs on the ports, clock insertion 1.13828 ns at 1.95 V
   SPEF build/psd_engine/views/spef/psd_engine_ss_100C_1v60.spef: 38820 nets, 465.805 pF
   SPEF build/psd_engine/views/spef/psd_engine_tt_025C_1v80.spef: 38820 nets, 428.546 pF
   SPEF build/psd_engine/views/spef/psd_engine_ff_n40C_1v95.spef: 38820 nets, 379.614 pF
   netlist build/psd_engine/views/psd_engine.v: 36714 instances
   PASS views

Extraction
----------

We first extracted the SPEF with the router's own ``extract_parasitics``, with the same calibre rules and
cut resistances that sign-off uses. On the same layout it gave 9% more wire capacitance than sign-off, and
0.27 ns less setup slack at the slow corner (``tools/logs/views_extraction.log``). The SPEF now comes from the open extractor that
sign-off runs, reading the final DEF, and equals sign-off's to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Router's extraction
     - Views' SPEF
     - Sign-off
   * - wire capacitance
     - 507.1 pF
     - 465.8 pF
     - 465.8 pF
   * - setup slack, functional mode
     - 1.875 ns
     - 2.148 ns
     - 2.148 ns

431 drivers carry no parasitics in every corner's session. All of them drive nothing: the second read
port of the nine one-port SRAMs, the unused output of tie cells, unused carry and sum outputs, and the
antenna load buffers.

Timing
------

Slack in the view sessions, functional mode, against signoff_06:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sign-off setup / hold
     - SDC session, three corners
     - Model session, no driving cell
   * - ss_100C_1v60
     - 2.148 / 0.448 ns
     - 2.148 ns setup
     - 2.148 / 0.448 ns
   * - tt_025C_1v80
     - 4.722 / 0.246 ns
     - not reported
     - 4.705 / 0.216 ns
   * - ff_n40C_1v95
     - 5.189 / 0.154 ns
     - 0.155 ns hold
     - 5.187 / 0.127 ns

The SDC session agrees with sign-off. The model sessions lose up to 30 ps of hold at the typical and fast
corners because their inputs switch with a sharp edge once the driving cell is gone. The models give the
top the arcs from the pin, and the top times them with its own drivers.

Check on bad inputs
-------------------

A copy of the LEF with a width of 2295.4 um (the outline before the pair channels were widened), and a
typical model in which ``rsp_valid`` was made an input and the hold arc of ``in_valid`` was renamed,
failed as they should:

::

     build/views_work/bad/psd_engine.lef: SIZE (2295.4, 1759.84) differs from the die 2309.200 x 1759.840
     build/views_work/bad/psd_engine_tt_025C_1v80.lib: in_valid lacks hold_rising to clk
     build/views_work/bad/psd_engine_tt_025C_1v80.lib: rsp_valid is input, the RTL says output
   FAIL views: 3 faults

A missing LEF ended the check with ``FAIL views: [Errno 2] No such file or directory``. A fast model
written with the slow corner also loaded had the same clock-to-output at a sharp edge as the one-corner
model (1.451 ns on ``in_ready``), so the check that the insertion falls from slow to fast has not been
seen to catch that fault here.

Open
----

* The finish stage fills met5 between the straps, so the abstract obstructs met5 over the whole die.
  The Supplies section of the integration notes still lets top-level met5 wires cross the block, and
  names the supply pins ``vccd1`` and ``vssd1``, where the layout and every view name them ``VDD`` and
  ``VSS``.
* The SPEF, like sign-off's, has no capacitance to the metal fill.
* Not run: flat timing of the netlist and SPEF at a top against the timing models, a comparison of the
  abstract with the GDS, and a timing model of the shift mode.
* ``make views`` was run with ``-o build/psd_engine/final/psd_engine.def``, so that it could not start
  the flow again in the shared build. From a clean checkout it builds the final layout first.
