cts_04: clock mux at the middle of the sinks
=============================================

Once ``rst_n`` was timed for hold against ``scan_clk`` in the flow SDC, the flow gave a different
placement. On that layout insertion at the slow corner rose from 3.344 ns (signoff_07) to 3.755 ns, over
the 3.5 ns limit, with 0.200 ns of skew. Most of the rise lay ahead of the tree.

Cause
-----

The tree builder puts the root of the tree at the middle of the clock sinks, near x = 1,070 um in this
placement. The mux stayed where the first placement fixes it, above the clock and test channel near
x = 1,380 um, so it drove the root over about 310 um of wire. The trunk from the ``clk`` pin was a single
``buf_8`` for about 870 um, and its slow edge made the mux slower still. The latest path before the fix,
with sign-off's extracted parasitics:

.. code-block:: text

   Cap (fF) Slew   Delay   Time
   16.9     0.096  0.071   0.071 ^ clk (in)
   132.3    0.337  0.390   0.461 ^ clkbuf_0_clk/X (buf_8)
   89.3     0.414  0.750   1.210 ^ u_clock_mux.u_mux/X (mux2_4)
   182.7    0.331  0.536   1.746 ^ clkbuf_0__00641_/X (buf_12)

In signoff_07 the root had happened to land beside the mux, which then drove 24 fF in 0.51 ns.

We also saw that the clock tree repair after global routing resized 103 tree cells in this layout,
the root among them (``buf_16`` to ``buf_12``), to keep the leaf slew under the 0.2 ns aim on the global
routes. In the layout after the fix it changed nothing.

Fix
---

``flow/cts.tcl`` now does the following before and after the tree is built:

- The mux is moved to the mean position of the 6,266 clock pins (registers, clock gates and SRAM clock
  pins), legalized and fixed. It stands at (1,134.8, 881.3) um, and the builder puts its root beside it.
  The first placement still holds the mux above the channel, so that the placer does not pull it to the
  south pins.
- The builder keeps the cells of the tree within 400 um of each other. The trunk, now about 1,150 um
  up the clock and test channel and along the central channel, gets three cells (``buf_12``, ``inv_12``,
  ``inv_12``), and the mux switches on a 0.12 ns edge.
- The tree is tuned once more by the timer, by skew alone and without the data paths.
- The trunk check accepts cells in the central channel as well as in the clock and test channel.

Only the comment on the mux changed in ``flow/place_first.tcl``, and the placement is the same.

After the fix, the mux drives 19 fF in 0.39 ns and the root output is reached at 1.10 ns, against
1.75 ns before. The latest path now ends in the central channel:

.. code-block:: text

   Cap (fF) Slew   Delay   Time
   76.0     0.151  0.259   0.311 ^ clkbuf_0_clk/X (buf_12)
   82.0     0.082  0.135   0.446 v clkbuf_1_0__f_clk/Y (inv_12)
   66.0     0.124  0.160   0.606 ^ clkbuf_leaf_0_clk/Y (inv_12)
   19.0     0.133  0.391   0.997 ^ u_clock_mux.u_mux/X (mux2_4)
   36.0     0.056  0.106   1.102 v clkbuf_0__00641_/Y (inv_8)
   ...
   85.0     0.166  0.369   3.173 ^ clkbuf_leaf_78__00641_/X (buf_12)

Results
-------

Before is the routed layout with the new flow SDC and the committed scripts. Each figure comes from
``make clock-report`` on the routed layout with sign-off's extracted parasitics, or from sign-off's slack
check (``--only slack``). Hold slack is the worst over both modes, at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slow, earliest to latest
     - 3.555 to 3.755 ns
     - 2.980 to 3.176 ns
   * - slow, skew
     - 0.200 ns
     - 0.196 ns
   * - typical, earliest to latest
     - 1.922 to 2.031 ns
     - 1.650 to 1.776 ns
   * - typical, skew
     - 0.108 ns
     - 0.126 ns
   * - fast, earliest to latest
     - 1.244 to 1.320 ns
     - 1.089 to 1.177 ns
   * - fast, skew
     - 0.075 ns
     - 0.088 ns
   * - setup slack, func, slow
     - 0.868 ns
     - 1.420 ns
   * - hold slack
     - 0.147 ns
     - 0.134 ns
   * - setup slack, shift, slow
     - 10.625 ns
     - 8.882 ns

At the tree stage, with placement estimates, the slow corner went from 3.750 to 3.962 ns (skew
0.212 ns) to 3.171 to 3.396 ns (skew 0.225 ns). Sign-off's clocks and electrical checks
(``--only clocks,electrical``) passed on the new layout. Its own figures, which count registers only,
were 2.948 ns of latency, 0.145 ns of skew, 0.076 ns of port skew and 113 ps of clock-pin slew at the
typical corner. The detailed router reported no violations and no antenna faults.

Trials
------

Each trial was judged at the tree stage with the clock report (slow corner, placement estimates), and
the promising ones through routing with sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Settings
     - Tree stage, latest and skew (ns)
     - Routed, latest and skew (ns)
   * - committed script
     - 3.962, 0.212
     - 3.755, 0.200
   * - mux moved to where the builder had put the root
     - 3.740, 0.232
     - not run
   * - the same, cells within 400 um
     - 3.337, 0.236
     - not run
   * - mux at the mean of the sinks, cells within 400 um
     - 3.511, 0.253
     - 3.406, 0.353
   * - the same, inverters only
     - 3.857, 0.193
     - not run
   * - the same, tuned with timing, after the SDC is read again
     - 3.512, 0.254
     - not run
   * - the same, tuned by skew alone, after the SDC is read again
     - 3.415, 0.188
     - 3.296, 0.283
   * - that, with the extraction rules given to the builder
     - 3.902, 0.355
     - not run
   * - that, with a tuning bound of 0.1 ns
     - unchanged
     - not run
   * - that, with ``buf_6`` left out of the list
     - 3.765, 0.242
     - not run
   * - that, with cells within 250 um
     - 4.579, 0.261
     - not run
   * - that, with the trunk alone rebuilt within 400 um
     - 3.859, 0.800
     - not run
   * - tuned by skew alone before the SDC is read again (the script as it stands)
     - 3.396, 0.225
     - 3.176, 0.196

Tuning with timing before the SDC was read again once gave 3.192 ns after routing. That SDC times the
ports from the clock pin, so the tuning there follows input hold checks that sign-off does not have. On
the placement of the committed flow SDC it gained nothing at the tree stage (3.574 against 3.558 ns),
and we did not keep it. The last two rows differ only in the place of a tuning step that ignores the
data paths, yet they are 0.12 ns apart after routing. Differences of that size between single trials
are therefore draws of the builder, not effects of the settings.

To see whether the fix holds on another placement, we also ran the script on the placement that the
committed flow SDC gives, the one of signoff_07. It gave 3.122 to 3.343 ns and 0.220 ns of skew at the
slow corner, against 3.114 to 3.344 ns and 0.230 ns with the committed script. So the mux no longer
decides the insertion, but the tree itself gained nothing there.

Open points
-----------

- The aim of about 3.2 ns is met on this layout (3.176 ns) but not on the earlier placement (3.343 ns).
  On both, the sinks at the ends of the central channel arrive 0.05 to 0.1 ns before those near the
  mux, which the builder reaches through branches that double back towards the centre. The tuning
  reported 42 ps of skew where the clock report found 0.19 ns of spread, so it does not judge that
  spread.
- The root is no longer at the centre of the central channel above the clock and test channel, as the
  specification's clock tree section and the review table (DR-13) state. Both need the change, and the
  plan needs its review again.
- Not run here: the full sign-off (only slack, clocks and electrical), equivalence, the scan shift
  simulation, DRC and LVS, and the hand-off views.
