place_05: one MAC lane
======================

The design now has one MAC lane (31,980 cells, 5,951 flops), so the outline was derived again. The
macro rows, channels, gaps and width stay as in place_02. Only the height changed.

The check script measures the scan-swapped netlist at the floorplan, 362,740 um2, which is 2.5% above the
synthesis figure (353,996 um2) because the floorplan step sizes cells and adds tie cells. We derived the
height from the measured figure, so the check and the derivation read the same area. 46% needs
788,565 um2 of rows. 127 central rows and the mouth strips give 786,981 um2 (46.1%), the nearest
count. A north row edge on a routing tile
then needs 637 core rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - two lanes (place_04)
     - one lane (place_05)
   * - die
     - 2,295.40 x 1,863.20 um
     - 2,295.40 x 1,759.84 um
   * - aspect ratio
     - 1.232
     - 1.304
   * - central channel
     - 469.8 um
     - 366.4 um
   * - utilization at the floorplan
     - 46.7%
     - 46.1%
   * - utilization after placement
     - 58.2%
     - 57.4%
   * - worst setup slack
     - 0.644 ns
     - 0.575 ns
   * - worst hold slack
     - 0.062 ns
     - 0.133 ns
   * - global-route overflow
     - 1,404 tracks
     - 64 tracks

The shorter frontage leaves 183 um north of the drive registers for the rev B drive slots and the
response link, so the east and west pins now sit three met3 tracks (2.04 um) apart. The central
channel holds four met5 strap pairs instead of five. The grid analysis on the placed design, fed at the
16 strap ends of each net with 2.5 mW for each SRAM, gave::

   Total power      : 4.00e-02 W
   Worstcase IR drop: 5.19e-03 V
   Percentage drop  : 0.29 %

The worst setup path (0.575 ns) stays inside MAC lane 0, from ``u_mac_lane.sum_second[35]`` through
saturation logic and two ripple-carry adders to ``g_lane[0].difference_b[31]``. The next ones read the
transform RAM's port 1 into the unpack adders (0.640 ns) and run through the lane's multipliers
(0.644 ns). The worst hold path is still an input port register (``in_data[10]``, 0.133 ns).

The floorplan check passed, and sign-off's early run on this placement passed lock, placement (taps),
sdc, constrained and exceptions (SIGNOFF PARTIAL).

Not checked here: the netlist is the one-lane synthesis of 22:57, and later RTL changes will move
these figures. The IR figure is an estimate at the typical corner with 10% input activity and no clock
tree.
