signoff_12: rev D's first layout and whole sign-off
=====================================================

Rev D's RTL is rev C1's with the response link's skid register (``eco/revd``). It went through rev D's
flow (``make revd-final``, about three minutes from synthesis to GDS) and through the whole sign-off with
``--record`` (``make signoff-revd SIGNOFF_ARGS=--record``, ``build/signoff_revd``), then the project's own
checks on the same layout and SPEF.

First layout
------------

The first layout's sign-off run of the layout and timing groups failed one item::

   fail output_setup/func/ss_100C_1v60: -0.29641 ns (at least 0), u_drive_synth.product[1][17]$_DFF_P_/Q to scan_out[0]

In functional mode the scan ports keep the link budgets against ``clk``, but the flow's SDC timed
``scan_out`` only against ``scan_clk`` at 20 ns, so no repair step saw the 5.5 ns budget from the chain's
last flop, a datapath register 3.5 ns of buffered wire away from the south pin. Rev D's flow SDC now
times ``scan_in`` and ``scan_out`` against ``clk`` too. The rebuilt layout read +1.543 ns on the output
ports at the tree stage, and the same flow run twice gave byte-identical netlists and DEFs.

Whole sign-off
--------------

::

   SIGNOFF FAIL psd_engine_revd (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record
   fail revd_scale_early: no item of bench went from pass to fail

Every check of the layout, timing, power and function groups passed. The one failure was a planted fault
that the locked bench cannot catch: it has no run that changes the drive scale between a pair's fetch
and its strobe. The configuration now takes that fault to rev D's extra bench (``make revd-extra-bench``),
which fails on it (verification plan, Rev D runs). A sign-off run of the faults group alone with that
configuration was started and had not finished when this record was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (rev C1's RTL)
     - Rev D
   * - setup slack, slow corner
     - +0.835 ns
     - +1.135 ns
   * - hold slack, fast corner
     - +0.136 ns
     - +0.085 ns
   * - worst input, ``rsp_ready`` to the skid register's gate
     - +1.058 ns to ``fifo_count[2]`` (tree stage)
     - +1.204 ns
   * - worst output
     - +0.835 ns (``scan_out[1]``)
     - +1.148 ns (``rsp_data[6]``)
   * - the drive port's scale product
     - +1.204 ns (tree stage)
     - +1.216 ns
   * - ``pair_data`` to ``drv_data``, to the clamp run, to the clamp abort
     - not read
     - +4.816, +3.732 and +3.041 ns (worst endpoint of each)
   * - ``pair_data`` to the loop sequencer's phase flops
     - not read
     - +2.034 ns, so a clamp change that costs rev C1's 2.5 ns would not fit (design review RV-D5)
   * - power on the workload
     - 41.15 mW
     - 40.90 mW
   * - static IR drop
     - not run
     - 0.258% (4.64 mV)
   * - synthesized cells
     - 32,669
     - 31,859
   * - utilization at the floorplan
     - 43.6%
     - 43.3%
   * - clock report, slow corner, sign-off SPEF
     - 2.913 to 3.364 ns, skew 0.451 ns
     - 3.247 to 3.679 ns, skew 0.432 ns

Own checks on the same layout: both proofs from RTL to gates EQUIVALENT, gate depth PASS (no sink behind
two gates, 6,345 sinks), reset check PASS, scan shift PASS (8 chains of 784 or 785 flops), floorplan check
PASS (43.3%, spare islands on rev C's grid), gate activity PASS (175 gates), four-state runs with the three
listed misses of rev C1's bench, and the response link proof PASS.

Open: insertion
---------------

The clock report fails: the latest sink, ``u_bin_sequencer.g_lane[0].stage[4][0]`` on the free clock,
arrives at 3.679 ns at the slow corner with the 5% late derate, over the 3.5 ns limit, and the whole tree
sits about 0.3 ns later than rev C's spare base (earliest 3.247 ns against 2.951 ns). Its path runs from the mux
through seven cells, two of them buffers that the builder put behind a leaf buffer
(``clkbuf_leaf_20__00646_`` drives ``clkbuf_5_7__f__00646_``). Rev C's clock ECO on the routed database
ran and changed nothing that mattered (its own measure 2.843 to 3.151 ns before and after). The trial,
with the same scripts, measured 3.364 ns, so the tree varies by about 0.3 ns between placements. One
attempt was made; an ECO that sizes the cells on the latest sinks' paths, as rev C did for its gates, is
the next one. The clock load margin of the latest leaf is therefore 0 fF.
