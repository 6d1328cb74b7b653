place_04: clock root at the centre, and the cost of the slew limit
==================================================================

Placed freely, the clock mux ``u_clock_mux.u_mux``, which is the root of the clock tree, sat at
(1,362, 24) um beside the south pins, so the tree would have grown from the die edge. The first-placement
hook now fixes it above the clock and test channel at the centre of the central channel, at (1,366.20,
930.24) um. The trunk from the south pins runs up the channel to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_03 (root free)
     - place_04 (root fixed)
   * - worst setup slack
     - 0.691 ns
     - 0.644 ns
   * - worst hold slack
     - 0.043 ns
     - 0.062 ns
   * - global-route overflow
     - 264 tracks
     - 1,404 tracks
   * - utilization after placement
     - 57.6%
     - 58.2%

The overflow moved fivefold with a small change of placement. It lies in the central channel between
x = 1,035 and 1,495 um, where the MAC lanes are, and is almost all horizontal. That region is at the
edge of met1 capacity, and the estimate swings with it.

Most of the added area comes from one constraint. The flow SDC holds every net to 0.5 ns of slew, and
timing-driven placement spent 23% more cell area to meet it, mostly buffers on long data nets. The kit's
cells allow 1.5 ns, and the SRAM view already holds its own inputs to 0.5 ns. A trial with 1.5 ns on the
design (same floorplan and root) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.5 ns on every net
     - 1.5 ns on every net
   * - area added by timing-driven placement
     - 23.2%
     - 4.7%
   * - utilization after placement
     - 58.2%
     - 47.2%
   * - worst setup slack
     - 0.644 ns
     - 0.655 ns
   * - global-route overflow
     - 1,404 tracks
     - 338 tracks
   * - nets over their slew or load limit
     - 12
     - 6 (the scan outputs' port buffers)

The limit belongs to the constraints, so the flow keeps 0.5 ns until they change. Sign-off's electrical
check holds the design to the SDC's figure, so the trial's 1.5 ns is not yet an option for the flow.

Not checked here: the trial did not run past placement, and the clock tree, which also follows the
slew limit, was built only with 0.5 ns.
