eco_04_revd_clock: rev D's clock insertion by an ECO on the routed database
===========================================================================

Rev D's first layout (signoff_12_revd) missed the clock report's insertion limit: the latest sink arrived
at 3.679 ns at the slow corner against 3.5 ns, and the whole tree sat about 0.3 ns later than rev C's. This
record gives the two attempts on the routed database and what decided them. Both start from the same
routed database (``build/revd/route``, from rev D's flow at commit ``0e7b3c7``; no step before the ECO
has changed since).

Cause
-----

The clock path of the latest sink, read with sign-off's slow-corner SPEF of the first layout (report_checks
with the full clock path, one session on the slow corner alone, the late launch path), against rev C's spare base:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rev C (signoff_11_revc)
     - Rev D, first layout
   * - clock mux ``u_clock_mux.u_mux`` (mux2_4): load, output slew, delay
     - 0.058 pF, 0.292 ns, 0.540 ns
     - 0.070 pF, 0.339 ns, 0.580 ns
   * - the tree's root cell below the mux, its distance from the mux, delay
     - inv_16, 98 um, 0.168 ns
     - buf_16, 269 um, 0.461 ns
   * - common path from ``clk`` to the root cell's output, late
     - 1.199 ns
     - 1.535 ns

The tree step moves the mux to the mean place of the clock sinks. The builder then puts the tree's root
where its own clustering finds the middle: 98 um from the mux on rev C's netlist, 269 um away on rev D's.
The mux, the weakest cell that every sink waits for, then drives that wire on a slow edge, and the root
cell, a buffer here, starts from that edge. Every sink waits for this common path, so the whole tree is
late, and skew is not the problem (0.432 ns against the 0.6 ns limit).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Latest sink, slow corner
   * - 1 (signoff_12_revd)
     - rev C's clock ECO (``flow/revc/eco.tcl``): four padding buffers taken out, 44 clock gates sized one
       step up on the paths of the sinks within 0.08 ns of the latest
     - 3.604 ns before, 3.659 ns after at sign-off's extraction in the ECO session; 3.679 ns in the clock
       report on sign-off's SPEF. Missed: the sized gates load the levels that every sink shares.
   * - 2 (this record)
     - rev D's clock ECO (``flow/revd/eco.tcl``): the mux moves beside the root cell (5.9 um away), and
       its four nets are routed again; nothing else changes
     - 3.604 ns before, 3.289 ns after in the ECO session; 3.286 ns in the clock report on sign-off's SPEF

The ECO session judges the tree at sign-off's slow-corner extraction (the kit's max rules and cut
resistances), where rev C's ECO had used the platform's rules, which read the latest sink about 0.2 ns
early (3.473 ns against 3.679 ns on the first layout). The two measures agree within 0.02 ns.

After attempt 2, on the late common path of the same sink: the last trunk inverter 0.177 to 0.131 ns (its
wire to the mux shorter), the mux 0.580 to 0.358 ns (load 0.070 to 0.014 pF, output slew 0.339 to
0.115 ns), the root cell 0.461 to 0.372 ns; the common path 1.535 to 1.186 ns. Rev D's flow is
deterministic: the ECO and final steps run twice gave byte-identical DEFs.

Sign-off's timing and clock groups on the new layout (``--only slack,clocks,electrical``,
``build/signoff_revd_quick``): all three passed, setup +1.136 ns, hold +0.139 ns (+0.085 ns before), clock
skew 0.295 ns by sign-off's measure. The project's clock report on that run's SPEF::

   corner   parasitics registers macros earliest   latest   skew
   slow     spef            6334     11    2.861    3.286  0.426
   typical  spef            6334     11    1.577    1.807  0.230
   fast     spef            6334     11    1.053    1.216  0.163
   clock report: PASS
   gate depth: PASS (6,345 sinks, none behind two gates)

The clock load margin's smallest leaf budget is now 39 fF (``u_spectrum_ram1``'s clock pin), where the
first layout's latest leaf had none.

Whole sign-off
--------------

The whole sign-off with ``--record`` on the new layout (``build/signoff_revd``, commit ``556795f``'s flow)::

   SIGNOFF PASS psd_engine_revd: 31 passed; not applicable: rebuilt, levels, record
   figures: ... cell_area_um2=3.8092e+05 wire_length_um=2.3747e+06 power_mw=40.891 period_ns=10
            setup_slack_ns=1.1365 hold_slack_ns=0.13899 ...

Both planted faults were caught (``faults`` 2 of 2), mutants 28 of 30 and 20 of 20 in control with the
same two survivors as before, IR drop 0.258% (4.645 mV), sign-off's mean clock arrival 3.016 ns at the slow
corner (3.353 ns before). Port slacks from the same run: inputs +1.233 ns at the slow corner
(``rsp_ready`` to the skid register's gate) and +0.148 ns of hold at the fast corner (``in_data[29]``);
outputs +1.145 ns (``rsp_data[6]``) and +0.280 ns of hold (``drv_data[10]``). Cell area is 37 um2 less
than the first layout's, which had rev C's ECO's 44 larger gates. The clock report on this run's SPEF
repeats the figures above (3.286 ns, skew 0.426 ns). Rev D's views (``build/revd/views``) passed their
check against the timing groups' run (``build/signoff_revd_quick``).

Not run again on this layout before release 1.3: the proofs from RTL to the synthesized and final netlists,
the reset and scan shift checks, the floorplan and gate activity checks, the four-state runs and the extra
bench; sign-off's ``equiv``, ``rtl`` and ``gatesim`` passed on it.
