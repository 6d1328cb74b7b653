cts_01: first clock tree
========================

This run built the clock tree on place_04 with the stock tree builder, then read the flow SDC again,
repaired setup and hold with a 0.15 ns hold margin, and legalized. It checks that the hooks work and
gives a first look at the insertion delay with the root at the centre.

The tree builder reported, for the 7,550 sinks of ``clk`` (registers, clock gates and SRAM clock pins)::

   [INFO CTS-0018]     Created 861 clock buffers.
   [INFO CTS-0901]  Latency 3020.4 - 3052.0 ps, skew 31.6 ps, largest slew at a register 165.2 ps, wire 107765 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - clock latency, rising edge
     - 2.830 to 3.296 ns
     - 1.108 to 1.298 ns
   * - skew, rising edge
     - 0.465 ns
     - 0.189 ns
   * - worst setup slack after repair
     - 0.678 ns
     -
   * - worst hold slack after repair
     -
     - 0.150 ns

The earliest sink at the slow corner is an SRAM clock pin (``u_spectrum_ram1.u_macro/clk0``) and the
latest a MAC-lane register, so the 0.465 ns lies between the macro sinks and the registers. The falling
edge reaches 3.655 ns at ``u_drive_synth``. Insertion stays under the 3.5 ns limit on the rising edge,
and skew under 0.6 ns, but both with placement parasitics only.

Not checked here: the project's own insertion and skew script, routed parasitics, and the shift-mode
tree of ``scan_clk``, which has a single sink (the mux) and takes 0.6 ns of trunk.
