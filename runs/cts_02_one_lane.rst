cts_02: clock tree for one MAC lane
===================================

The tree was built on place_05 as in cts_01, with the clock mux fixed at (1,366.20, 878.56) um.

::

   [INFO CTS-0018]     Created 485 clock buffers.
   [INFO CTS-0901]  Latency 2878.2 - 2914.1 ps, skew 35.9 ps, largest slew at a register 192.8 ps, wire 81035 um

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_01 (two lanes)
     - cts_02 (one lane)
   * - latency, rising edge, slow corner
     - 2.830 to 3.296 ns
     - 2.652 to 3.085 ns
   * - skew, rising edge, slow corner
     - 0.465 ns
     - 0.433 ns
   * - skew, rising edge, fast corner
     - 0.189 ns
     - 0.185 ns
   * - worst setup slack after repair
     - 0.678 ns
     - 0.416 ns
   * - worst hold slack after repair
     - 0.150 ns
     - 0.152 ns

The earliest sinks are again the SRAM clock pins (``u_factor_ram.u_macro/clk0`` at 2.652 ns), so the
skew lies between the macros and the registers. Setup slack fell by 0.16 ns from placement, which is
the tree's skew on the worst paths before routing.

Not checked here: the project's insertion and skew script, routed parasitics, and global or detailed
routing after the tree.
