cts_03: clock tree from our own script
======================================

The tree is now built by ``flow/cts.tcl``, which the Makefile runs in place of the stock tree step. The
clock mux stays fixed at the centre of the central channel, the trunk from the ``clk`` pin runs up the
clock and test channel to it, and one tree below the mux takes every register, clock gate and SRAM clock
pin. The script then reads the flow SDC again, repairs setup and hold with a 0.15 ns hold margin and
legalizes. It stops if a trunk cell leaves the clock and test channel.

Choice of the tree settings
---------------------------

We built trees on one placement (the netlist of 23:10, outline before the channel change) and compared the
builder's own latency figure at the slow corner. The router's messages are in ``tools/logs/cts_03.log``.

.. list-table::
   :header-rows: 1

   * - Settings
     - Latency (ns)
     - Builder skew (ns)
   * - none
     - 2.95 to 3.02
     - 0.07
   * - skew bound 0.4 ns
     - 3.55 to 3.67
     - 0.12
   * - skew bound 0.4 ns, strong buffers and inverters listed
     - 3.04 to 3.14
     - 0.11
   * - skew bound 0.3 ns, the same list, leaves aimed at 0.2 ns
     - 2.64 to 2.91
     - 0.27

Without a bound the builder may trade up to 10% of the period as skew for timing, so a bound is needed.
Given a bound alone it keeps to one buffer family, which costs 13% of latency and took insertion past the
3.5 ns limit. Naming the strong buffers and inverters lifts that. Aiming the leaves at 0.2 ns gave the
shortest tree of the trials. Leaf slew stays at 0.16 ns at the slow corner.

Insertion and skew
------------------

``make clock-report`` measures every register and SRAM clock pin at each corner, with the late rising
arrival and the mode's derates. At the tree stage it uses placement estimates, on a routed layout
sign-off's extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Corner
     - signoff_02, clock mux ``mux2_1``
     - signoff_06, clock mux ``mux2_4``
   * - slow
     - 3.179 to 3.484 ns, skew 0.305 ns
     - 3.114 to 3.344 ns, skew 0.230 ns
   * - typical
     - 1.760 to 1.923 ns, skew 0.164 ns
     - 1.694 to 1.840 ns, skew 0.146 ns
   * - fast
     - 1.161 to 1.262 ns, skew 0.101 ns
     - 1.121 to 1.220 ns, skew 0.099 ns

The earliest sinks are SRAM clock pins and the latest are registers. With the ``mux2_1`` that the RTL
first instantiated, insertion was under the 3.5 ns limit by only 16 ps. On the latest path the mux took
0.44 ns with the trunk's 0.25 ns slew and the pin buffer 0.33 ns, and ten tree stages the rest, and seven
other tree settings tried on that placement gave 0.1 to 0.4 ns more. The RTL now instantiates a
``mux2_4``, which leaves 156 ps. Insertion is still over the planned 3.0 ns at the slow corner, by the 5%
late derate (about 0.16 ns) and about 0.2 ns of tree. Sign-off, which counts registers only, gave
3.136 ns of latency, 0.160 ns of skew and 113 ps of clock-pin slew at the typical corner.

The report's own check was seen to fail on bad input. With the fast corner left out it printed ``FAIL
corner fast: no report``, with a number replaced by a word ``unparsed line``, and with the file cut short
``no end line, the report is cut short``, each with exit code 1.

After the tree and its repair, setup slack was 0.335 ns and hold slack 0.150 ns on the 23:10 netlist
(placement parasitics).

Not checked here: the scan clock's own tree (one sink, the mux) is not measured by the report, which
reads the functional mode only.
