trial_01: rev C1's RTL at 10.0 ns on rev C's floorplan and tree
==================================================================

Before any RTL change, rev C1's sources went unchanged through rev D's flow at 10.0 ns: synthesis with rev
D's constraints, rev C's floorplan, pins, scan swap, spares and tree (``make revd-cts REVD_TRIAL=1``, in
``build/revd_trial``), then global route, detailed route, rev C's clock ECO and the GDS
(``make revd-final REVD_TRIAL=1``). The table that decides rev D's register stages is read at the tree
stage, at the slow corner with propagated clocks, scan flops, clock gates, the 5% derates and 0.4 ns of
setup uncertainty (``make revd-unit-timing REVD_TRIAL=1``). A sign-off run of the timing and clock groups on
the trial's GDS then checked the reading with extracted parasitics.

Synthesis at 10.0 ns gave 32,669 cells against rev C1's 27,799 at 13.333 ns. Synthesis builds every product
as a radix-4 multiplier with a parallel-prefix sum when the period asks for it, and it re-sized the whole
netlist for the shorter period::

   [FLOW-040] 32669 cells, 6244 of them registers, area 3151263.0; the clock of 10.00 ns is missed by 0.28 ns, by an estimate of the layout
   cells 32669, stdcell_area_um2 305878.4, scan_stdcell_area_um2 344977.1

The synthesis estimate's miss is its own 1.9 ns margin at work, and the placed design has no failing path.
The floorplan check reads 43.6% utilization (345,124 um2 of scan netlist cells over 791,973 um2 that may
hold cells), against rev C's 41.2% and the 46% limit, and the 85 spare islands with 992 cells came out on
rev C's grid.

Per-unit table at the tree stage
--------------------------------

The cell and net columns split the worst path's delay. With placement estimates a wire's load shows up in
the delay of the cell that drives it, so the net column holds only the wire's own RC delay.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ns)
     - Below zero
     - Cells / nets (ns)
     - Worst path
   * - response_link
     - 1,048
     - 1.058
     - 0
     - 2.131 / 0.159
     - ``rsp_ready`` to ``fifo_count[2]``
   * - bin_sequencer
     - 2,831
     - 1.061
     - 0
     - 7.120 / 0.008
     - ``spectrum1_word[0]`` to ``spectrum1_wdata[30]``
   * - drive_synth
     - 2,398
     - 1.101
     - 0
     - 6.835 / 0.017
     - ``operand_a[0][0]`` to ``product[0][30]``
   * - fft_engine
     - 841
     - 1.105
     - 0
     - 7.145 / 0.012
     - ``window_q[3]`` to ``re_low_product[22]``
   * - butterfly
     - 743
     - 1.122
     - 0
     - 6.919 / 0.033
     - ``stage0_mode`` to ``mul_x1[16]``
   * - rsqrt_unit
     - 467
     - 1.136
     - 0
     - 6.949 / 0.016
     - ``slot`` to ``product_low[17]``
   * - mac_lane
     - 1,098
     - 1.165
     - 0
     - 7.008 / 0.012
     - ``operand_b[0][10]`` to ``product_high[0][24]``
   * - drive_port
     - 456
     - 1.204
     - 0
     - 6.639 / 0.012
     - ``sample[7]`` to ``product[23]``
   * - output ports
     - 74
     - 1.270
     - 0
     - 1.730 / 0.066
     - ``re_low_product[23]`` to ``scan_out[1]``
   * - link_receiver
     - 1,109
     - 1.424
     - 0
     - 6.531 / 0.124
     - ``read_pointer[1]`` to ``fifo_count[2]``
   * - loop_sequencer
     - 297
     - 1.644
     - 0
     - 6.715 / 0.204
     - ``request_d2`` (drive port) to ``phase_inverse``
   * - sram_512x32
     - 2,146
     - 2.326
     - 0
     - 1.014 / 0.041
     - ``u_spectrum_ram0.u_macro/dout0[23]`` to its capture register
   * - framer
     - 123
     - 2.346
     - 0
     - 5.721 / 0.012
     - ``start_pulse`` (loop sequencer) to ``permit``
   * - reset_sync
     - 6
     - 3.150
     - 0
     - 0.834 / 0.059
     - ``rst_n`` to ``sync1``
   * - table_access
     - 396
     - 3.365
     - 0
     - 4.517 / 0.021
     - ``out_req`` (drive port) to ``return_stage1[3]``

The 174 clock gate enables were read beside the registers, each against its own gate's clock pin with
the tree built (design review RD-1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Worst enable slack (ns)
     - Gate
   * - response_link
     - 12
     - 1.464
     - ``u_response_data_gate``
   * - bin_sequencer
     - 43
     - 1.646
     - ``u_factor_port_gate``
   * - loop_sequencer
     - 5
     - 1.859
     - ``u_stage0_base_gate``
   * - link_receiver
     - 12
     - 1.871
     - ``u_sample_gate``
   * - drive_synth
     - 24
     - 2.098
     - ``u_y0_sum_gate``
   * - drive_port
     - 7
     - 2.141
     - ``u_pair_gate``
   * - table_access
     - 6
     - 2.722
     - ``u_ram_request_gate``
   * - sram_512x32
     - 33
     - 3.399
     - ``u_transform_ram.u_p0_input_gate``
   * - fft_engine
     - 15
     - 3.585
     - ``u_twiddle_slot1_gate``
   * - butterfly
     - 6
     - 3.606
     - ``u_multiplier_input_gate``
   * - framer
     - 5
     - 4.351
     - ``u_pair_count_gate``
   * - rsqrt_unit
     - 6
     - 5.140
     - ``g_thread[0].u_estimate_gate``

No endpoint and no gate enable is below zero, and none is within 0.5 ns of it. The global route stage read
the same way gives +1.021 ns (the drive port's scale product) and no endpoint below zero, with an overflow
of 9 tracks that the router cleared.

Sign-off reading
----------------

The trial's routed GDS went through the sign-off command's timing and clock groups (slack, clocks,
electrical, sdc) with the trial's synthesized netlist and extracted parasitics. All four passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial at the tree stage
     - Sign-off, extracted
   * - setup slack, func, slow corner
     - +1.058 ns (``rsp_ready``)
     - +0.835 ns (``re_low_product[23]`` to ``scan_out[1]``)
   * - worst register-to-register path
     - +1.061 ns
     - +0.927 ns (``u_drive_synth.product[3][23]``)
   * - hold slack, both modes, fast corner
     - not read
     - +0.136 ns
   * - power on the workload, sign-off's figure
     - not read
     - 41.15 mW (25 mW of it the SRAMs' required figure)
   * - insertion, slow corner
     - 3.091 to 3.534 ns
     - 2.913 to 3.364 ns after rev C's clock ECO, skew 0.451 ns
   * - routing
     - not read
     - the router's count 0 after the route

Decision
--------

The plan expected register stages in the reciprocal square root, the MAC lane, the butterfly, the
synthesizer's random-phase multiply and the wires to the far macros, from rev C1's slack at 75 MHz. The
trial shows none of them needed: resynthesized at 10.0 ns, every unit keeps more than 0.9 ns at sign-off,
and the worst cell delay of any path is 7.2 ns against the 7.8 ns that the stage budget allows. A stage
there would lengthen the loop and add gated registers for no timing gain, so rev D adds none.

The one stage that rev D adds is the response link's skid register. ``rsp_ready`` is the trial's worst
endpoint at the tree stage. Its path reaches the FIFO's pointers and count through the pop, so its slack
depends on the top's wire to the pin, which the 5.1 ns budget leaves to the top. A single register stage
at the port takes that dependence away. The drive port keeps rev C1's prefetch, whose scale product
(+0.929 ns at sign-off) meets the period without a stage.

The sign-off run (``build/revd_trial/signoff``, groups slack, clocks, electrical, sdc and power) read
setup +10.079 ns in shift mode and 41.15 mW on the workload. Not run on the trial: the bench on its
netlists, DRC, LVS, antennas and the IR drop.
