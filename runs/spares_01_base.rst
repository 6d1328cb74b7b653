spares_01: rev C's base with spare islands and the revision code
=================================================================

Rev C's base took the revision code's four tie cells and 992 spare cells in 85 islands (specification,
Rev C1). The islands came out as planned at the first try: 57 coarse and 28 dense islands on a 120.4 by
122.1 um grid over the channel from 696.7 to 1,063.1 um::

   [INFO FLW-0882] Spare islands: 85 islands (57 coarse), 992 spare cells, grid 120.4 x 122.1 um, channel 696.7 to 1063.1 um.
   [INFO FLW-0885] Revision code: 4 tie cells and their nets are dont_touch.

The clock tree was the work. Each row below ran the flow to the tree step at least, and the figures are
the tree step's own (placement estimate, slow corner, every register and SRAM clock pin), then the router's
extraction before the clock ECO on the routed database, then the clock report on sign-off's SPEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree step (ns)
     - Routed, before the ECO (ns)
     - Sign-off SPEF, latest (ns)
   * - release 1.1's netlist and settings, rebuilt
     - 3.047 to 3.294
     - 3.012 to 3.306
     - 3.442 (release 1.1)
   * - code only, no spares, cells 400 um apart
     - 3.364 to 3.603
     - not run
     - not run
   * - spares and code, spare flops on the clock from placement, 400 um
     - 3.105 to 3.422, then 4.8 after 152 gates were joined nearer the root
     - 2.874 to 4.367
     - not run
   * - the same, a join round that leaves the latest sink later taken back
     - 3.105 to 3.422
     - 3.049 to 3.455
     - 3.669
   * - spare flops joined after the tree to early free leaves, 400 um
     - 3.426 to 3.666
     - 3.383 to 3.780
     - not run
   * - the same, 800 um
     - 2.924 to 3.212
     - 2.907 to 3.226
     - clock slew 259.6 ps at typical, over 150
   * - spare flops on the clock from placement, 800 um
     - 3.171 to 3.423
     - 2.898 to 3.385
     - 3.575
   * - spare flops joined at the start of the tree step, 800 um
     - 2.974 to 3.173
     - 2.923 to 3.236
     - see signoff_11_revc

Causes and fixes:

* The code changed the netlist, the placement followed it, and the tree built with release 1.1's
  settings came some 0.35 ns later with or without the spares. The builder put 12 to 15 levels between
  the mux and the sinks (935 cells, 135,779 um of clock wire, against 861 and 122,982 um in release
  1.1). Cells up to 800 um apart took one to two levels out and the whole tree 0.4 ns earlier; 600 um gave
  3.243 to 3.463 ns and 200 um 3.882 to 4.181 ns. Larger clusters (64 sinks, 100 um) were later still.
* The tree step's join of late gates one level nearer the root loaded the upper levels that every sink
  shares. A round that leaves the latest sink later is now taken back.
* Spare flops on the clock net from placement on made the tree 0.2 ns later than without them, because
  the placement and the repairs before the tree step then saw them on the clock. Joining them after the
  tree to early leaves failed the other way: few leaves of the free clock hold registers alone (63 of
  some 650), so the flops sat up to 970 um from their leaf, and 75 clock pins broke the 150 ps slew limit
  at the typical corner. Joining them to the free clock at the start of the tree step lets the builder
  balance them on a placement that never saw them.
* Diodes that the antenna repairs placed beside the islands' tie cells broke the tie padding, and the
  clock ECO's placement check stopped (DPL-0033). The padding now holds through both routing steps, and
  the global route step places its diodes again with it.

Tried and dropped: sizing five or seven tree levels to the strongest cells (3.676 and 3.701 ns at the
tree step), and joins to leaves that also clock gates, which put spare flops on upper-level nets at
1.88 ns.
