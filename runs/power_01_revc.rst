power_01: rev C's workload power against rev B's
================================================

Rev C gates every used SRAM clock pin, the wrappers' input and capture registers and 137 register banks,
174 gates in all. Sign-off's power check runs ``test=workload`` on each final netlist (2.82 ms at
13.333 ns, the typical corner), and ``scripts/power_by_unit.py`` splits its per-instance report by class
and by unit. Rev B's figures are those of its sign-off run signoff_09, rev C's those of signoff_10_revc.

.. list-table:: By class, mW
   :header-rows: 1

   * - Class
     - Rev B
     - Rev C
   * - SRAM, the specification's fixed figure
     - 25.00
     - 25.00
   * - SRAM clock pins, Liberty
     - 22.97
     - 2.25
   * - sequential cells
     - 13.55
     - 3.14
   * - clock network (tree buffers, gates and the clock mux)
     - 7.96
     - 4.32
   * - combinational cells
     - 2.08
     - 1.77
   * - total, sign-off's figure
     - 71.56
     - 36.48
   * - total without the fixed figure
     - 46.56
     - 11.48

.. list-table:: By unit: registers, gates and SRAM clock pins, mW
   :header-rows: 1

   * - Unit
     - Rev B
     - Rev C
   * - ``bin_sequencer`` with the MAC lane and the reciprocal square root
     - 5.30
     - 1.51
   * - ``transform_ram`` (both ports)
     - 4.57
     - 1.35
   * - the other nine SRAM wrappers
     - 20.99
     - 1.32
   * - ``link_receiver``
     - 1.42
     - 0.22
   * - ``response_link``
     - 1.41
     - 0.12
   * - ``fft_engine``
     - 0.81
     - 0.64
   * - ``drive_port``
     - 0.60
     - 0.14
   * - ``drive_synth``
     - 0.56
     - 0.22
   * - ``table_access``
     - 0.50
     - 0.14
   * - ``loop_sequencer``
     - 0.35
     - 0.13
   * - tree buffers and combinational cells, which synthesis and the flow name apart from their units
     - 10.01
     - 5.64

The SRAM clock pins fall as planned: the workload selects the eleven used ports in 99.6% of one port's
cycles in all, and each pulse costs the view's 13.8 pJ an edge. The sequential power falls further than
the plan's 8 mW, to 3.14 mW, because the bank gates hold most registers of the bin sequencer, the link
receiver and the response link, which rev B clocked in every cycle. The transform engine saves least,
since its unit gate already stopped it while idle and it is busy in 27% of the cycles. The clock network
falls by 3.6 mW although it gains the 174 gates, because the leaves behind closed gates no longer switch.

The goal was 50 mW on sign-off's figure. Rev C reaches 36.48 mW, 11.48 mW without the fixed part against
the 25 mW that the goal leaves. Every figure here is an estimate in the sense of the integration notes:
the SRAM's power is what its typical view and the fixed figure give, and glitches are not counted.
