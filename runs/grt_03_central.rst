grt_03: central channel overflow
================================

After the channel change (``grt_02``) 55 tracks of overflow were left, almost all on horizontal edges of
the central channel at x = 1,518 to 1,525 um, between the MAC lane and the RAMs east of it. About 980 nets
cross the channel there, against 640 to 750 at its west end, and the column holds a met4 strap pair whose
via stacks take horizontal tracks too. The overflow sat on that strap column at every setting we tried
until the cells were spread.

We tried these settings on the netlist of 23:10. Each run placed again from the floorplan. Slack is at
global route with the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Met1 and met3 adjustment
     - Rounds
     - Overflow (tracks)
     - Setup slack (ns)
   * - grt_04
     - 0.55
     - 0.30, 0.10
     - 30
     - 55
     - -0.134 :sup:`a`
   * - grt_05
     - 0.50
     - 0.30, 0.10
     - 30
     - 16
     - -0.982 :sup:`a`
   * - grt_06
     - 0.52
     - 0.30, 0.10
     - 30
     - 40
     - -0.821 :sup:`a`
   * - grt_07
     - 0.55
     - 0.25, 0.10
     - 30
     - 23
     - -0.609 :sup:`a`
   * - grt_08
     - 0.55
     - 0.30, 0.10
     - 100
     - 47
     - 0.781
   * - grt_09 :sup:`b`
     - 0.55
     - 0.25, 0.10
     - 100
     - 47
     - 1.228
   * - grt_10
     - 0.55
     - 0.25, 0.05
     - 100
     - 17
     - 0.902
   * - grt_11
     - 0.50
     - 0.25, 0.05
     - 100
     - 2
     - 0.557
   * - grt_12
     - 0.48
     - 0.25, 0.05
     - 100
     - 113
     - 0.498
   * - grt_13
     - 0.50
     - 0.20, 0.05
     - 100
     - 0
     - 0.723

:sup:`a` On the reset and ``test_mode`` paths under the flow-only 6 ns bound, before the constraints
counted it from the pin (from grt_08 on). The clock's own paths were within 0.3 ns of zero throughout.

:sup:`b` With the ring and spectrum channel also widened to 62.9 um (``grt_02``).

The settings of grt_13 were kept: density 0.50, met1 20%, met3 5%, 100 rounds. Density 0.48 is barely
above what the cells need (0.477) and packed them evenly to the edge of the channel. Met1's reserve was
set to 30% at two lanes with the rows 57% full, and they are now 47% full. Met3 carries no cell pins in
the central channel. Timing swung by up to 0.8 ns between runs with the same placement and different
routing settings, so the slack column reflects repair at global route more than the settings.

The netlist of 23:58 with the same settings left one track over on one edge after repair (at the halo
row above ``u_spectrum_ram0``), with its tightest area at 116% of what detailed routing can fill.
Detailed routing closed it with no violations. The router's messages are in ``tools/logs/grt_route.log``.

Not checked here: a second draw of the placement seed for the settings above.
