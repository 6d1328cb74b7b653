eco_02: the ECO on rev A's signed-off database
==============================================

The rev A layout of commit ``f3328c6`` (clock mux at the middle of the sinks, runs/cts_04) is rev B's
start. The ECO ran three times on it, each judged with ``signoff run signoff/psd_engine_revb.toml --only
slack,electrical,frozen,equiv,sdc,clocks,placement,constrained,exceptions,structure``.

Run 4: the script of eco_01 unchanged
-------------------------------------

Every group passed, with 0.131 ns of setup slack left on the clamp's path into the loop sequencer::

    0.1314 u_drive_port.pair_data[8] to u_loop_sequencer.phase_synth
    0.3111 u_drive_port.pair_data[8] to u_loop_sequencer.seq_idle

The clamp flag crosses 1.3 mm from the drive port to the run count and then passed an ``and4``, an
``and3`` and the ``or2`` that joins the ABORT request before it reached the sequencer's phase logic. The
run count's other inputs are registers beside it and arrive early. Fix: the gates were rearranged so that
the flag meets the early signals last: ``armed`` (a play with a run of three) is formed from the
registers, and one ``a21o`` makes the sequencer's abort from ``armed``, the flag and the ABORT request.

Run 5: the rearranged gates
---------------------------

Setup failed by 0.853 ns from ``abort_latched`` to itself, and slew, capacitance and clock slew failed on
the run count::

    fail slew/func/ss_100C_1v60: 22 pins over; worst eco_run_step_and2/A 2.944 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 9 pins over; worst eco_run_play_and3/X 199.6 fF (at most 100.7)
    fail slew/func/tt_025C_1v80: 183.03 ps (at most 150), u_drive_port.clamp_run[0]$_DFFE_PP0P_/CLK

The script placed each new cell at the mean of its nets' placed pins. The new ``and2`` that takes the
flag had one neighbour at each end of the 1.3 mm wire, so it landed halfway, and the run count's flops,
whose other nets are all new, followed it away from their clock leaf. Fix: every cell of the run count
and the abort is placed beside ``u_drive_port.request_d2``, whose clock leaf, reset and scan enable they
share, and only the clamp's gates keep the mean placement beside the prefetched pair.

Run 6
-----

61 cells added (the clamp's 43 gates and the flag's buffer, the run count's 13 gates and 2 flops, and the
two abort gates), one moved, 139 nets touched, 78 wires routed again, no router or antenna violation.
Every group passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Run 6
   * - worst setup, func, slow
     - +0.131 ns (clamp flag)
     - -0.853 ns
     - +0.489 ns (``rsp_ready``)
   * - clamp flag to the loop sequencer
     - +0.131 ns
     - not read
     - +0.64 ns or more
   * - worst hold
     - +0.134 ns
     - +0.134 ns
     - +0.134 ns
   * - electrical and clock slew
     - pass
     - 31 items fail
     - pass

The whole sign-off of this layout is recorded with the sign-off runs of both levels.
