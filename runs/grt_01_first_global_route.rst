grt_01: first global route
==========================

This run took cts_02 through the flow's global route, with the layer adjustments of place_03 (0.30, 0.20,
0.10 and 0.10 on met1 to met4), repair at global-route parasitics, and antenna repair with a ratio
margin of 30. It checks the routing hooks. Detailed routing was not run.

::

   [INFO GRT-9010] 198 gcell edges exceed the adjusted capacity by 206 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (414.0, 1062.6) (441.6, 1090.2) um: 118% of what detailed routing can fill; 2.7% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - -0.164 ns (TNS -10.11 ns)
   * - worst hold slack
     - 0.151 ns
   * - overflow
     - 206 tracks on 198 tile edges
   * - global-route wire length
     - 3.29 m
   * - antenna diodes
     - 9, and one net still over its ratio

Setup fails by 0.164 ns once the wires are routed globally, after 0.416 ns at the tree. The repair found
813 failing endpoints and inserted 1,043 buffers. The net still over its antenna ratio ends on
``u_coef_ram.u_macro/din0[17]`` on met4 (side-area ratio 3,312 against 3,135). The tightest tiles are
the mouth of the coef and transform channel on the north side.

Not checked here: the failing paths were not read, which is the next step, and detailed routing, DRC
and extraction were not run.
