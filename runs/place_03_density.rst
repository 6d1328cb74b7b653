place_03: placement density and global-route adjustments
========================================================

With the floorplan of place_02 we compared three target densities for global placement and four sets of
layer adjustments for the global route of the placed design. Timing-driven placement added about a fifth
of the cell area in every case, mostly buffers on the SRAM read data and the operand buses, which cross
the 2.3 mm central channel. The scan enable came out as a buffer tree with at most 21 loads a net.

.. list-table::
   :header-rows: 1

   * - PLACE_DENSITY
     - WNS (ns)
     - Hold (ns)
     - Area added by placement
     - Overflow (tracks)
     - Die area over 100% :sup:`a`
   * - 0.55
     - 0.691
     - 0.043
     - 23.2%
     - 4,210
     - 2.7%
   * - 0.65
     - 0.750
     - 0.075
     - 22.0%
     - 5,998
     - 3.4%
   * - 0.75
     - 0.550
     - 0.102
     - 20.8%
     - 6,065
     - 4.0%

:sup:`a` The router's estimate of what detailed routing can fill. Overflow here is with adjustments of
0.45, 0.35, 0.10 and 0.10 on met1 to met4.

Denser placement bought no slack that holds and crowded the routes, so we kept 0.55. The overflow sat in
the central channel between x = 1,150 and 1,610 um, where the MAC lanes are, and was almost all
horizontal, so it follows the met1 adjustment:

.. list-table::
   :header-rows: 1

   * - met1, met2, met3, met4
     - Overflow (tracks)
     - Tile edges
   * - 0.20, 0.20, 0.20, 0.20
     - 137
     - 129
   * - 0.30, 0.20, 0.10, 0.10
     - 264
     - 257
   * - 0.30, 0.25, 0.15, 0.10
     - 861
     - 798
   * - 0.45, 0.20, 0.10, 0.10
     - 2,716
     - 2,303
   * - 0.45, 0.35, 0.10, 0.10
     - 4,210
     - 3,029

We set 0.30, 0.20, 0.10 and 0.10 for the routing stage. That keeps a third of met1 back for the cell
pins and leaves 264 tracks of overflow on the placed design, before the clock tree::

   [INFO GRT-9010] 257 gcell edges exceed the adjusted capacity by 264 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (427.8, 1214.4) (455.4, 1242.0) um: 117% of what detailed routing can fill; 3.2% of the die is above 100%.

The tightest tiles lie in the mouths of the data channels, where some 140 wires of two macros turn into
the central channel.

The worst setup path runs from the transform RAM's read capture register through 1.1 ns of buffered wire
into a ripple-carry adder of MAC lane 1 (unpack), and ends at ``u_bin_sequencer.g_lane[1].x1_re[14]``
with 0.691 ns. The 16-bit adder alone takes 9.4 ns. The worst hold path, 0.043 ns, runs from
``in_data[20]`` into its port register, with a 0 ns minimum input delay, and will move once the tree
gives the registers their latency. Twelve nets miss the 0.5 ns slew limit by up to 59 ps, which repair
after the tree will take. Sign-off's early run on this placement passed lock, placement (taps), sdc,
constrained and exceptions (SIGNOFF PARTIAL), and the floorplan check passed.

Not checked here: detailed routing was not run, so it is still open whether the channel mouths route. Utilization after
placement is 57.6%, 11 points over the floorplan, before the clock tree and its repair.
