place_02: a row strip behind the transform RAM
==============================================

In place_01 the 32 port-1 read pins of the transform RAM drove 94 to 97 fF against the macro's 28 fF
limit. The gap behind the macro was 28.62 um, and two 10 um halos left an 8.62 um strip, which is under
the 14 um that a row needs for its taps, so no row was kept there. Repair could only buffer the nets from
the central channel.

We set the least gap behind the transform RAM to two halos and a 14 um row, which the tile rule rounds to
35.52 um. To keep the north row as wide as the south row, the back gap between inverse 1 and factor
closed from 21.72 um to 14.82 um, so the outline did not change. The gap carries a soft blockage like the
data channels, and the power grid's offset search puts a strap pair into its row strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_01
     - place_02
   * - gap behind transform_ram
     - 28.62 um, no rows
     - 35.52 um, one 15.5 um row strip
   * - port-1 pins over their capacitance limit
     - 32
     - 0
   * - worst setup slack
     - 0.664 ns
     - 0.571 ns
   * - worst hold slack
     - 0.112 ns
     - 0.043 ns

The plan asks for about 30 um behind the transform RAM. The extra 5.5 um serves the same port-1 pins.

Not checked here: the global route of this run was not kept. The lower setup slack is placement noise
rather than a cost of the wider gap, because the next run, which changed only the met4 strap offset,
read 0.691 ns.
