Integration notes
=================

These notes are for the chip team that places ``psd_engine`` in the top level. The block is delivered
in two revisions, each signed off at its own budgets: rev A without the drive-limit clamp, and rev B as an
ECO of the rev A database with the clamp and the moved drive pins.

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/psd_engine/views/``, and
writes them again whenever that layout or a view script changes. A revision is handed over as the views
of its own signed-off layout. The views of rev A below were written from the layout with the ``mux2_4``
clock root, which passed the whole sign-off (setup slack 2.148 ns, hold slack 0.070 ns).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``psd_engine.gds``
     - The final GDS with metal fill on met1 to met4, pin shapes on the pin and drawing datatypes
   * - Abstract
     - ``psd_engine.lef``
     - 2309.20 x 1759.84 um, 122 signal pins (101 on met3, 21 on met4), ``VDD`` and ``VSS`` with their
       8 met5 straps each, obstruction on met1 to met4 over the whole die and none on met5
   * - Timing
     - ``lib/psd_engine_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - Functional mode. Setup arcs on 44 inputs, hold arcs on 43 (not ``rst_n``), clock-to-output arcs
       on 74 outputs, and the clock insertion of ``clk`` (3.12, 1.71 and 1.14 ns at a sharp edge)
   * - Netlists
     - ``psd_engine.v``, ``psd_engine.pg.v``
     - Without power pins and without tap and fill cells, and with power pins and every cell
   * - Parasitics
     - ``spef/psd_engine_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - 38,820 nets, 465.8, 428.5 and 379.6 pF of wire capacitance
   * - Constraints
     - ``sdc/psd_engine_func.sdc``, ``sdc/psd_engine_shift.sdc``
     - The SDC of each mode from ``constraints/``, as the timer resolves it on the routed layout

The supply pins are named ``VDD`` and ``VSS`` in the layout and in every view, and the SRAMs' ``vccd1``
and ``vssd1`` are joined to them. Met5 holds the straps alone, with no fill, and the abstract carries
them as pin shapes with no met5 obstruction, so top-level met5 wires can cross the block between them.

Each timing model was written in a session with its corner alone loaded, so that the fast model keeps the
fast clock-to-output. The session reads that corner's SPEF and a copy of ``constraints/func.sdc`` without
``set_driving_cell``, because the model would otherwise count the driver of ``clk`` into every arc. The
arcs therefore start at a sharp edge on the pin, and the top's own drivers must be timed with them. The
SDC's derates (5% on cells and nets, and 10% on the SRAM, which has a typical view only) are part of the
arcs, but the clock insertion is given without them. ``scan_clk``, ``test_mode`` and ``scan_en`` carry
capacitance but no arcs, since the models time the functional mode alone.

The SPEF is extracted as sign-off extracts it, with the kit's max, nom and min calibre rules for the
slow, typical and fast corners. Its wire capacitance equals sign-off's at every corner. The
mode SDCs are written with all three corners loaded, so each names one reference register for the port
budgets (``u_drive_synth.second_cos[12]``) and needs no helper script.

``make views`` ends with ``scripts/check_views.py``, which checks:

* that every port of the RTL top is in the LEF, in each Liberty file, in each SPEF and in the netlist,
  with the direction of the RTL,
* that the LEF is the size of the die, has its signal pins on met1 to met4 inside the die, carries the
  met5 straps in ``VDD`` and ``VSS``, obstructs met1 to met4 over the whole die and leaves met5 open,
* that each Liberty file has ``clk`` as a clock pin with its insertion, setup and hold arcs on every
  timed input and a clock-to-output arc on every output, and that the insertion falls from the slow to
  the fast corner,
* that the wire capacitance falls from the max to the min rules, and that each mode SDC names only RTL
  ports and netlist instances.

Not checked: flat timing of the netlist and SPEF against the timing models at a top, the abstract against
the GDS, and hold at the top with a real driver. A shift-mode timing model is not written.

Supplies
--------

* The block has one supply pair, ``VDD`` and ``VSS``, shared by the cells and the SRAMs (whose own pins
  are ``vccd1`` and ``vssd1``).
* The grid ends on met5 horizontal straps that run the whole width of the die. The top must join each
  strap at its west and east ends. The block's IR-drop analysis assumes exactly those feed points.
* The block's own static drop is held to 3% of each rail with 2.5 mW for each SRAM. The top's drop to the
  feed points adds to it, so the chip's budget must leave the block those 3%.
* Met5 inside the block carries only the block's straps, spaced so that top-level met5 wires can cross
  between them. Nothing of the block's signals is on met5, metal fill stops at met4, and the LEF has no
  met5 obstruction (the straps are pin shapes).

Clock and reset
---------------

* ``clk`` must come from a driver no weaker than ``sky130_fd_sc_hd__buf_4``. The block's tree is planned
  for at most 3.0 ns of insertion, within the 3.5 ns limit, with the root at the centre of the die. The
  insertion at each corner is given in the Liberty views, and the top must balance its other sinks to it.
* ``scan_clk`` is used only when ``test_mode`` is 1. Both clocks enter at the south edge.
* ``rst_n`` is synchronized inside the block on both edges, and must be held low for at least 4 cycles of
  ``clk`` while ``clk`` runs.
* ``test_mode`` and ``scan_en`` must be held at 0 in functional use.

Ports and budgets
-----------------

The ports are listed in the interface note (Interface specification, Ports). Every input but
``rsp_ready`` goes straight into a flip-flop, and every output leaves from one. Budgets count from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Rev A
     - Rev B
   * - ``in_valid``, ``in_data``
     - west
     - 5.3 ns in
     - 6.7 ns in
   * - ``in_ready``
     - west
     - 6.0 ns out
     - 7.3 ns out
   * - ``drv_strobe``
     - east, south half (rev A); north half (rev B)
     - 5.3 ns in
     - 6.7 ns in
   * - ``drv_data``
     - east, south half (rev A); north half (rev B)
     - 6.0 ns out
     - 7.3 ns out
   * - ``rsp_ready``
     - east, north half
     - 5.3 ns in
     - 6.7 ns in
   * - ``rsp_valid``, ``rsp_data``
     - east, north half
     - 6.0 ns out
     - 7.3 ns out
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - south
     - 20 ns in shift mode
     - same

The outside driver is taken as ``sky130_fd_sc_hd__buf_4`` and the outside load as 20 fF. Minimum delays
are 0 ns in and out.

Drive timing
------------

``drv_data`` takes the requested pair exactly 3 cycles after the edge at which ``drv_strobe`` is sampled
high, in both revisions. The measured frequency response of the shaker system includes this delay, so it
must not change at the top either.

Scan
----

Eight chains, stitched by location, from ``scan_in[i]`` to ``scan_out[i]``, with lengths within 5% of
each other. Shift runs at 25 MHz on ``scan_clk`` with ``test_mode`` at 1 and ``scan_en`` at 1. The clock
gates open on ``scan_en``.
