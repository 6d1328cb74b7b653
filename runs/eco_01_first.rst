eco_01: first rev B ECO runs on an interim rev A layout
=======================================================

The ECO script (``flow/eco_revb.tcl``) ran three times on the rev A final database that commit
``05ab136`` built (the flow SDC that times ``rst_n`` for hold against ``scan_clk``). That layout's clock
tree reaches 3.755 ns of insertion at the slow corner, over the 3.5 ns limit, so none of these runs is
rev B's start. They decided the shape of the ECO. Each was judged with
``signoff run signoff/psd_engine_revb.toml --only slack,electrical,frozen,equiv,sdc,clocks,placement,
constrained,exceptions,structure``.

Run 1: the edits as planned
---------------------------

57 cells added, 33 pins moved, 76 wires taken out and routed again with no router violation. Sign-off
could not read the netlist, because a cell and a net both carried the name ``eco_clamp_abort``::

    ERROR structure ... Cannot add cell `\eco_clamp_abort' because a signal with the same name was already created

and rev B's 6.7 ns input budget failed on ``rsp_ready``::

    fail setup/func/ss_100C_1v60: -0.1485 ns (at least 0), rsp_ready to u_response_link.fifo_count[3]$_DFF_PP0_/D;
    2 of 12952 endpoints miss, by 0.2733 ns in all

The path starts with 0.77 ns on the port net itself: the input buffer ``input289`` (``buf_1``) sits beside
the response link's logic, 960 um from its pin, so the outside driver charges 214 fF and the buffer sees a
0.93 ns slew. Fix: every new gate's name now ends in its function (``eco_clamp_abort_and3``), and the ECO
moves that buffer beside its pin and sizes it to ``buf_8``.

Run 2: the port buffer moved
----------------------------

Slack, frozen, equiv, sdc, clocks and placement passed, with ``rsp_ready`` at +0.106 ns. The electrical
check failed on the clamp flag's wire::

    fail slew/func/ss_100C_1v60: 2 pins over; worst eco_run_step_and4/D 4.609 ns (at most 1.5), eco_pair_clamped_or2/X 4.59 ns
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst eco_pair_clamped_or2/X 321.8 fF (at most 103.5)

The flag is made beside the prefetched pair at the east end and read by the run count beside the loop
sequencer's flags, 1.3 mm west, and an ``or2_1`` drove that wire. Fix: a ``buf_8`` beside the OR gate
drives it. The design review of the rev B plan (RB-4) also asked for the clamp's abort to act as ABORT in
its own cycle, so the abort now also joins the ABORT request at its loads in the loop sequencer.

Run 3
-----

59 cells added and one moved (0.16% of 36,734 standard cells by ``make check-eco``), 138 nets touched,
79 wires routed again, no router or antenna violation. Every group named above passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - worst setup, func, slow
     - -0.149 ns
     - +0.106 ns
     - +0.106 ns (``rsp_ready``)
   * - clamp flag to the loop sequencer
     - not read
     - not read
     - +0.350 ns (to ``seq_idle``)
   * - slew and capacitance
     - not read
     - 6 items fail
     - pass
   * - cells added and moved
     - 57 and 0
     - 57 and 1
     - 59 and 1

Not run here: DRC, LVS, antennas from the GDS, IR drop, the bench on the netlist, and the own clock
report, which fails at the slow corner on this rev A layout already (3.757 ns in rev B, 3.755 ns in
rev A). The margins above are thin and belong to this interim layout. They are read again on the
rev A database that sign-off passes.
