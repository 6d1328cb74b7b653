place_01: outline from the first synthesis
==========================================

This run fixed the outline and the power grid, and placed the first synthesis (two MAC lanes, 43,039
cells, 7,606 flops) through detailed placement with timing-driven global placement on 8 threads.

Outline
-------

The width comes from the macro rows. Five rotated SRAMs (416.54 um each) and their gaps give 2,273.32 um in
both rows:

* north: coef, 56 um channel, transform, 28.62 um behind transform, inverse 0, 56 um channel, inverse 1,
  21.72 um back gap, factor, 28.28 um channel to the core edge
* south: ring, 56 um channel, spectrum 0, 14.82 um back gap, spectrum 1, 69.80 um clock and test channel,
  reference, 21.72 um back gap, output, 28.28 um channel to the core edge

Every data-side edge lies within 0.8 um of a 6.9 um global-route tile, because an edge a few microns into
a channel tile overflowed in earlier global routes. The 56 um and 28 um channels fit the tiles as they
stand. A 66 um channel leaves one edge 3.9 um into a tile, so we widened the clock and test channel to
69.80 um (ten tiles and the slack). Back gaps were widened to the next width that keeps the following
data edge on a tile. The core starts 11.04 um from the west die edge, which puts the coef RAM's data
edge 0.22 um below a tile line.

The height comes from the 46% rule. The scan-swapped netlist has 467,421 um2 of standard cells, so the
rows that may hold cells must cover 1,016,133 um2. Those are the central channel rows between the two
halos (2,273.32 um wide) and the short strips at the channel mouths (about 2,300 um2). That needs 164
central rows. The macros are 683.1 um tall, exactly 99 tiles, so both short edges of a row of macros sit
on the tile grid once one does. With 674 core rows the north row's channel edge fell 4.58 um into a
tile, so we took 675 rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,295.40 um x 1,863.20 um (ratio 1.232)
   * - core
     - (11.04, 13.60) to (2,284.36, 1,849.60), 675 rows
   * - central channel
     - 469.8 um between the macro rows
   * - margins
     - 11.04 um west and east, 13.60 um south and north
   * - utilization at the floorplan
     - 46.7% (476,947 um2 after the swap and the floorplan's sizing, over 1,021,951 um2)

The north and south margins carry the tie-off wires to the far short edges of the macros and the
transform RAM's port-1 address pins. The outline is narrower than the plan's 2,330 um because the back
gaps are closed to the halos, so the ratio is 1.23 rather than 1.3.

Power grid
----------

We sized the grid against the 3% budget (54 mV) with 2.5 mW for each SRAM and 25 mW for the logic. The
placed netlist draws 15.2 mW at the typical corner with 10% input activity and no clock tree, and the
tree and the workload's activity are allowed for in the larger figure. Met5 has 0.0285 ohm per square,
and each strap runs 2,295.4 um between feeds at both ends, so a 5 um strap has 13.1 ohm and a uniform
load drops I R / 8 at its middle.

.. list-table::
   :header-rows: 1

   * - Path
     - Current per strap
     - Drop
   * - met5 pair along an SRAM row's ring segments
     - 3.47 mA (five SRAMs, two ring edges)
     - 5.7 mV
   * - met5 pair in the central channel (five pairs)
     - 2.78 mA
     - 4.6 mV
   * - met4 straps, 1.6 um at 75.42 um, to the met5 pairs
     - 0.09 mA
     - under 0.1 mV
   * - met1 rails between met4 straps
     - 
     - under 0.1 mV

The worst path stays near 6 mV, a ninth of the budget, so the 5 um met5 width leaves room for a logic
power several times the estimate, and 1.6 um straps along the rings would still have given 18 mV. The
18 met5 straps take 90 um of the die's height, which leaves the rest of met5 to the top level. The met4
pitch and offset put one strap pair into every row strip between the macros (least margin 5.08 um), so
no strip's rails float. An estimate with the flow's power-grid analysis on the placed design, fed at
the 18 strap ends of each net, gave 5.15 mV (0.29%) on VDD and 5.10 mV on VSS at 40.2 mW.

Placement results
-----------------

Worst setup slack was 0.664 ns and worst hold slack 0.112 ns. The transform RAM's port-1 read pins broke
their capacitance limit::

   u_transform_ram.u_macro/dout1[31]       0.028    0.097   -0.070 (VIOLATED)
   u_transform_ram.u_macro/dout1[29]       0.028    0.094   -0.066 (VIOLATED)

All 32 port-1 data pins failed. The 28.62 um gap behind the macro lost its rows to the halos, so the read
buffers could only stand in the central channel, 140 to 530 um from the pins. place_02 gives the gap a
row strip.

The global route of the placed design overflowed by 3,581 tracks on 2,549 tile edges, with adjustments of
0.45, 0.35, 0.10 and 0.10 on met1 to met4. place_03 looks at that.

Not checked here: the drop is an estimate on the unrouted design at the typical corner, and sign-off's
IR check has not run.
