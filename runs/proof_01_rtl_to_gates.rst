proof_01: RTL to gates, both levels
===================================

Sign-off's ``rtl`` check compares the synthesized netlist with the RTL, and its ``equiv`` check the final
netlist with the synthesized one. In signoff_08 and signoff_09 the second was a full proof and the first
was not. Its note read:

   not a full proof: 572 of 19382 compare points rest on 20000 random cycles
   (u_bin_sequencer.g_lane[0].u_mac_lane.pair_first_q[11], ... and 569 more)

and rev B's gave 574 of 19,388. runs/signoff_09_revb.rst said that ``rtl`` had proved rev B against the
patched RTL, and no document mentioned the note.

Cause
-----

Each undecided point is the next state of one register bit, listed in the run's ``rtl/points.txt``. All
572 of rev A's lie in 27 registers, and every one of them is loaded from a multiplier or from a sum of
products:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Next state
   * - ``u_mac_lane.product_high[0..3]``, ``product_low[0..3]``
     - 176
     - 17 x 9 and 17 x 8 products
   * - ``u_mac_lane.pair_first_q``, ``pair_second_q``
     - 50
     - sum of four shifted products (25 bits of each in rev A, 26 in rev B)
   * - ``u_drive_synth.product[0..3]``, ``u_drive_port.product``
     - 142
     - drive products and the drive scale product
   * - ``u_fft_engine`` and ``u_butterfly`` products, ``u_rsqrt_unit`` products
     - 192
     - twiddle and normalization half products
   * - ``u_butterfly.sum_q``, ``u_drive_synth.y1_imag``
     - 12
     - rounded sums of three products

Synthesis builds each of these multipliers in radix-4 digits with a parallel-prefix carry adder, and each
multi-operand sum as rows reduced in carry-save form (``estimate.txt`` of the synthesis run: "sum of
product 17 x 9 in digits of radix 4, for speed", "50 bits, sum of 4 rows, for speed"). The RTL's side is
a plain product. The two share almost no internal signals, and sign-off's SAT sweep runs with a conflict
limit of 3,000 a point (its ``abc.log.cmd``), so it decides neither the upper product bits nor the sums
that rest on them. The points that it decides are the low product bits and everything else. The RTL stays
as it is, and the synthesis settings stay, since a slower multiplier form would change rev A's database.

Fix
---

The equivalence checker proves each level's synthesized and final netlist equal to that level's RTL,
with the stages of the same synthesis run as hints (``make rtl-proof-reva``, ``make rtl-proof-revb``;
tools/README.rst). Both targets are part of ``make signoff``, and any verdict but a full proof fails them.
The final netlist is written from the routed database with the stitched chains, so ``scan_en`` is held at
0 and the scan outputs are taken off both sides. The synthesized netlist is proved with every port and
``scan_en`` free.

Result
------

Run on the databases of signoff_08 and signoff_09, which release 1.0 rebuilt bit for bit:

.. list-table::
   :header-rows: 1

   * - Level, netlist
     - Verdict
     - Outputs and SRAM pins
     - State elements counted by the checker (RTL, netlist)
   * - rev A, synthesized
     - EQUIVALENT
     - 66 and 590
     - 6,308 and 6,246
   * - rev A, final
     - EQUIVALENT
     - 66 and 590
     - 6,308 and 6,246
   * - rev B, synthesized
     - EQUIVALENT
     - 66 and 590
     - 6,310 and 6,248
   * - rev B, final
     - EQUIVALENT
     - 66 and 590
     - 6,310 and 6,248

Each took about 6 s of the checker's time on 4 threads. The checker's certificate was accepted in every
run, with these stated assumptions: registers are not paired one to one, the RTL may power up in any
state, clocks and resets are not checked for glitches, the SRAMs are compared at their pins, and the final
netlist's 59 antenna diodes only load their nets. A copy of rev A's synthesized netlist with one
``and2_1`` in the reply path turned into ``or2_1`` ended NOT-EQUIVALENT (exit 1) at ``rsp_data[11]``,
with that cell named as the suspect (``tools/logs/rtl_proof.log``).

Not done: the proofs cover ``scan_en`` at 0 for the final netlists. Shift itself is checked by simulation
of the chains (``make scan-shift``, ``make revb-scan-shift``).
