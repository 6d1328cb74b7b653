Integration notes
=================

These notes are for the chip team that places ``psd_engine`` in the top level. The block is delivered
in two revisions, each signed off at its own budgets: rev A without the drive-limit clamp, and rev B as an
ECO of the rev A database with the clamp and the moved drive pins.

Views
-----

Each revision is handed over as GDS, LEF, Liberty for the slow, typical and fast corners (each written
in a session with that corner alone loaded), the extracted netlist, SPEF for each corner, and the SDC of
each mode from ``constraints/``. The Makefile builds them from the routed database. The view targets
are not written yet, and no view has been delivered.

Supplies
--------

* The block has one supply pair, ``vccd1`` and ``vssd1``, shared by the cells and the SRAMs.
* The grid ends on met5 horizontal straps that run the whole width of the die. The top must join each
  strap at its west and east ends. The block's IR-drop analysis assumes exactly those feed points.
* The block's own static drop is held to 3% of each rail with 2.5 mW for each SRAM. The top's drop to the
  feed points adds to it, so the chip's budget must leave the block those 3%.
* Met5 inside the block carries only the block's straps, spaced so that top-level met5 wires can cross
  between them. Nothing of the block's signals is on met5.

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
