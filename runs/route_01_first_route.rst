route_01: first detailed route and GDS
======================================

The global route of ``grt_03`` (no overflow after repair) went through detailed routing, filler cells,
the final report and the flow's GDS merge with the cell and SRAM layouts. The merged GDS then has its
top-level pin shapes drawn as metal on datatype 20 as well as 16 (``flow/gds_pins.py``, 122 signal pins
on met3 and met4 and 64 supply pins on met5), so that a wire of the level above ends on metal.

Detailed routing closed with no violations. It found 746 nets over their antenna ratio once the wires
were drawn, mended them with 790 metal bridges and 56 diodes, and routed them again. Metal fill was not
added: sign-off's DRC does not read fill, and the density rules were not asked for.

A sign-off run of slack, limits and clocks alone on this layout gave:

::

   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        48 of 48 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 108 s
   figures: period_ns=13.333 setup_slack_ns=0.82775 hold_slack_ns=0.14212

Stale netlist
-------------

This layout, and every run since the one-lane placement of 23:12, placed the netlist of 23:10. The
floorplan rule asked the flow for its netlist database while holding the copied netlist as old, so the
database from 23:12 was kept although synthesis had written a new netlist at 23:43 and 23:58. The rule
now loads the netlist outright whenever the stage's content stamp changes. ``final_03`` was the first run
of the 23:58 netlist (registered RAM requests in the drive synthesizer, drive port and spectral phase).

.. list-table::
   :header-rows: 1

   * - Figure
     - route_01 (23:10 netlist)
     - final_03 (23:58 netlist)
   * - setup slack after the tree
     - 0.335 ns
     - 1.929 ns
   * - global-route overflow after repair
     - 0
     - 1 track on one edge
   * - setup slack at global route
     - 0.723 ns
     - 1.288 ns
   * - router violations
     - 0
     - 0
   * - cells without taps, fill and diodes
     - not measured
     - 36,706 (386,145 um2, 48.8%)

The router's messages are in ``tools/logs/grt_route.log``.

Not checked here: a second placement seed, and metal fill with its density rules.
