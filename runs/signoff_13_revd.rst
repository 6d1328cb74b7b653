signoff_13: rev D with its four port mends, laid out from synthesis and signed off again
========================================================================================

Rev D's RTL patch (``eco/revd``) now mends four port faults that rev C1 keeps: packets acted on before a
pair ahead of them, a ring LOAD landing after the pairs behind it, a drive pair played at two scales, and
a loop's wait for its output half that held the input link while the drive port made no request
(interface note, Rev D). The RTL change adds a unit-level order rule in the link receiver, a scale bank,
and the wait limit's three small counters, so rev D was laid out again from synthesis (``make
revd-final``) and not by an ECO. Its whole sign-off ran with ``--record`` (``make signoff-revd
SIGNOFF_ARGS=--record``, ``build/signoff_revd``) at the flow and scripts of commit ``6784b0a``, then
``make views-revd``.

Layouts
-------

Three layouts were made on the way, each from synthesis to GDS in about three minutes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Clock report, slow corner
     - Outcome
   * - 1
     - the four mends with a fixed 16,384-cycle wait limit
     - latest 3.527 ns, skew 0.597 ns (quick sign-off run ``build/signoff_revd_quick``: setup +0.746 ns)
     - insertion over 3.5 ns
   * - 1, clock ECO
     - the ECO sizes the two clock gates and first inverters of the latest banks
     - 3.520 to 3.450 ns in the ECO session; no clock report before the RTL changed again
     - superseded
   * - 2
     - the wait limit follows the drive request interval (design review RM-1)
     - 2.882 to 3.404 ns in the ECO session before any edit; the sizing rule then made 3.480 ns
     - the ECO made worse
   * - 2, final
     - the ECO edits only what gains and leaves this layout as routed
     - 2.939 to 3.465 ns, skew 0.526 ns
     - signed off

On layout 1 the 32 latest sinks were the link receiver's request header bank, behind an ``sdlclkp_1`` and
two inverter stages of its own (3.024 ns at the gate's output against 2.636 ns at its clock pin). The
tree's root stood 42 um from the clock mux, so moving the mux, which gained 0.3 ns on release 1.3's layout,
gained 0.008 ns here. Sizing the gate to ``sdlclkp_4`` and its first inverter one step up took the session's
figure to 3.450 ns. On layout 2 the same rule, applied to every sink within 0.08 ns of a latest sink of
3.404 ns, sized 37 cells and made the tree 3.480 ns, because each larger gate loads the leaf net that it
shares with other sinks, and moving the mux to 17.9 um from its root (it stood at 17.8 um) gave 3.427 ns.
Rev D's clock ECO (``flow/revd/eco.tcl``) therefore moves the mux only when its root is more than 50 um
away and sizes gates only when the latest sink is within 0.05 ns of 3.5 ns, and on layout 2 it edits
nothing (``FLW-0880``). Note that the ECO session's extraction read this layout 0.061 ns earlier than the
clock report on sign-off's SPEF (3.404 against 3.465 ns), where it read layout 1 within 0.007 ns.

Whole sign-off
--------------

::

   SIGNOFF PASS psd_engine_revd: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_loop_cycles=16742 bench_drive_latency_cycles=3 synth_cells=32057 ... cell_area_um2=3.8686e+05
            wire_length_um=2.3456e+06 power_mw=41.167 period_ns=10 setup_slack_ns=0.90611 hold_slack_ns=0.12065

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco_04_revd_clock)
     - This run
   * - setup, worst, slow corner
     - +1.136 ns
     - +0.906 ns (``u_rsqrt_unit`` slot to product)
   * - hold, worst
     - +0.139 ns
     - +0.121 ns
   * - input ports, setup / hold
     - +1.233 ns (``rsp_ready``) / +0.148 ns (``in_data[29]``)
     - +1.421 ns (``rsp_ready``) / +0.121 ns (``in_data[9]``)
   * - output ports, setup / hold
     - +1.145 ns (``rsp_data[6]``) / +0.280 ns (``drv_data[10]``)
     - +1.229 ns (``scan_out[1]``; +1.411 ns ``rsp_valid``) / +0.282 ns (``drv_data[11]``)
   * - clock report, slow corner
     - 3.286 ns, skew 0.426 ns
     - 3.465 ns, skew 0.526 ns
   * - mean clock arrival, slow corner
     - 3.016 ns
     - 3.154 ns
   * - power on the workload
     - 40.89 mW
     - 41.17 mW
   * - IR drop
     - 0.258%
     - 0.253% (4.56 mV)
   * - cells, synthesized
     - 31,859
     - 32,057 (sign-off's count)
   * - utilization at the floorplan
     - 43.3%
     - 43.8%
   * - clock gates
     - 175
     - 179 (the scale bank and three wait limit banks)
   * - mutants
     - 28 of 30, 20 of 20 in control
     - 27 of 30 and one proved equivalent, 20 of 20 in control
   * - planted faults
     - 2 of 2
     - 6 of 6

The project's own checks passed on the same layout and SPEF: the proofs of the synthesized and final
netlists against the RTL (EQUIVALENT), the clock report and gate depth, the clock leaf load budgets, the
reset check (17 runs), the scan shift (8 chains of 792 or 793 flops), the floorplan check, the gate activity
check (179 gates), the four-state runs (the three listed misses of ``signoff/pending`` and no other), the
response link and readback select proofs, and the extra bench (14 runs). The views passed their check
against this run (``PASS views``).

Mutants
-------

Sign-off's draw left the two survivors of release 1.3 (the readback select gate on the inverted clock and
word 3 of the response FIFO loading without a push) and one new one: the request interval bank's gate
enable stuck at 1, so that the interval counts while ``running`` is 0 and wraps instead of stopping. The
locked bench never lets a loop wait for its half with a held word, so no run of it can see the interval.
The extra bench's ``first_interval`` run, added after this sign-off run, leaves the engine idle for
100,000 cycles before START and checks the stop against the limit that the running cycles up to one drive
request set. It passes on rev D's RTL and fails on the mutant, whose limit takes the idle cycles in
(verification plan, Rev D runs). It changes no figure of this run, whose planted faults were judged with
the 14 runs before it.
