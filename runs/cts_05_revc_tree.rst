cts_05: rev C's tree through 174 clock gates
============================================

Rev C's first layout ran rev A's tree script unchanged, on the netlist with the 33 SRAM port gates and
the four unit gates. At the clock tree stage, with placement estimates, insertion at the slow corner was
4.027 to 4.336 ns against the 3.5 ns limit, and every sink was some 0.9 ns later than in rev A's tree at
the same stage (3.171 to 3.396 ns). Each step below was judged at the tree stage or, from the first
routed layout on, by the clock report with the extracted SPEF of a partial sign-off run (``--only
parasitics,slack,clocks`` and more).

Causes
------

* The builder balances every branch to the latest one, and the latest were gated. A gate placed by the
  placer anywhere between its enable logic and its sinks drove a long wire to them, and its subtree
  added its own levels after the gate's 0.35 to 0.45 ns.
* With the bank gates, 39 banks stood behind a unit gate, two gates in series. The tree was balanced to
  those branches, and the routed tree ran from 3.885 to 4.188 ns.
* The builder sized the trunk from the ``clk`` pin to the mux for skew. With the gates in the tree it
  chose ``clkbuf_8``, ``clkinv_4`` and ``inv_4``, so the mux switched 1.58 ns after the pin, where rev A's
  trunk (``buf_12``, ``inv_12``, ``inv_12``) reached it in 1.01 ns:

.. code-block:: text

   Cap (pF) Slew   Delay   Time
   0.093    0.260  0.355   13.730 ^ clkbuf_0_clk/X (clkbuf_8)
   0.091    0.321  0.353   14.083 v clkbuf_1_0__f_clk/Y (clkinv_4)
   0.073    0.326  0.373   14.456 ^ clkbuf_leaf_0_clk/Y (inv_4)
   0.026    0.155  0.460   14.915 ^ u_clock_mux.u_mux/X (mux2_4)

* On the routed wires one gated bank, ``u_link_receiver.request_header``, came out some 0.1 ns after the
  rest, behind a ``buf_6`` that the builder had put ahead of its gate only to balance, and an
  ``sdlclkp_1`` whose slow edge slowed the inverters behind it:

.. code-block:: text

   0.125    0.234  0.370   15.466 ^ clkbuf_leaf_11__00650_/X (buf_12)
   0.011    0.058  0.239   15.704 ^ clkbuf_leaf_54__00650_/X (buf_6)
   0.017    0.267  0.362   16.066 ^ u_link_receiver.u_request_gate.u_gate/GCLK (sdlclkp_1)
   0.079    0.191  0.244   16.311 v clkbuf_0__00664_/Y (inv_4)
   0.075    0.145  0.199   16.509 ^ clkbuf_leaf_1__00664_/Y (inv_12)

Fixes
-----

* The builder's skew bound is 0.5 ns, against rev A's 0.3 ns. On the first netlist it gave the same
  tree, and it is kept as the sign-off limit less a margin.
* ``flow/revc/cts.tcl`` moves each gate to the mean place of the clock pins it drives and sizes it for
  their number before the tree is built, and leaves out rev A's tuning by skew after the tree, which made
  the latest sink later in this tree.
* The banks behind a unit gate take the free clock, with the unit's enable in their load (RTL).
* The trunk and the first three levels below the mux take the strongest buffer or inverter of their kind.
* A gate whose sinks arrive more than 0.1 ns after the middle sink by the router's estimate is joined one
  level nearer the root.
* The ECO stage on the routed database (``flow/revc/eco.tcl``) takes out the padding buffers on the clock
  paths of the sinks within 0.08 ns of the latest and sizes up the gates there. On the layout of the row
  before last it took out two buffers and sized the request gate to ``sdlclkp_2``.

Tried and dropped: a tree cell list without the small cells (4.007 ns at the tree stage, against 3.913),
a tree that ignores the delay behind gates (gated
sinks at 4.92 ns), gates joined nearer the root from 0.07 ns after the middle sink (75 gates moved, 3.784
ns and 0.887 ns of skew), and an ECO that sized up the leaf cells of the latest sinks (later by 26 ps in
the router's extraction, because each parent then drove more).

Figures
-------

Slow corner, every register and SRAM clock pin (``make revc-clock-report``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - SRAM port gates, rev A's tree script
     - placement
     - 4.027
     - 4.336
     - 0.309
   * - the same, gates at their sinks, no tuning by skew
     - placement
     - 3.518
     - 3.846
     - 0.327
   * - the same, routed
     - SPEF
     - 3.315
     - 3.570
     - 0.255
   * - all bank gates, 39 behind unit gates, routed
     - SPEF
     - 3.885
     - 4.188
     - 0.303
   * - banks on the free clock, routed
     - SPEF
     - 3.645
     - 4.160
     - 0.514
   * - trunk and upper levels strongest, routed
     - SPEF
     - 2.958
     - 3.522
     - 0.564
   * - with the ECO on the routed database
     - SPEF
     - 2.957
     - 3.462
     - 0.505
   * - the final netlist (rsqrt threads in blocks of their own), with the ECO
     - SPEF
     - 3.116
     - 3.442
     - 0.326

The last row is the layout that sign-off judged (signoff_10_revc). Its netlist differs from the row above
only in how the reciprocal square root's two threads hold their registers, and the whole flow ran again:
the ECO then took out seven padding buffers and sized up 39 gates, and the router's own extraction gave
3.306 ns before it and 3.309 ns after, while sign-off's gives 3.442 ns. The ECO's measure and sign-off's
differ by some 0.1 ns, so the ECO acts on the router's ranking of the sinks, and sign-off's figure decides. Not checked here: the tree at the
fast corner before routing, which the sign-off run covers.
