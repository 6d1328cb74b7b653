eco_03_revc1: the metal-only change on rev C's final database
=============================================================

Rev C1 moves the drive clamp to three quarters of full scale and sets revision code 1, in the metal masks
only, on the final database of rev C's spare base (run signoff_11_revc). The change is scripted in
``make revc1-final``: the cone script (``flow/revc1/eco_cone.py``) writes the edits, the layout script makes
them, a scratch session routes the changed nets on met1 to met3 with every other net held, and the wiring
is spliced into the changed DEF before the GDS merge. The figures below are from that flow at commit
``347967a`` (``build/revc1/eco`` and ``build/revc1/final/change_report.txt``, which release 1.2 rebuilt
unchanged at commit ``338ff0c``) and from a sign-off run of
the groups logic, timing and layout on its result (``build/dev_revc1_quick``).

What failed on the way, and what changed each time:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - pin rewiring search (earlier runs, see below)
     - no change passed its own check
     - the right change needs functions that neither netlist has; replaced by rebuilding rev C1's cones
       from spares and driving rev C nets anew
   * - cut and redrive, 60 spares, random words and bus-half enumeration as the check
     - routed, 131 nets, no violations, after two fixes: the router's antenna cure added two diodes and
       two load gates (now metal bridges only, and the script fails on a changed cell count), and nets
       with escaped bus names were held instead of routed (now listed by their database names)
     - sign-off: ``frozen`` counted 123 new mcons as li1 changes, ``equiv`` and ``rtl`` found 31 loop
       sequencer registers different, ``slack`` -0.034 ns and ``electrical`` 38 slew faults
   * - the same with a SAT proof of every checked cone
     - the SAT proof refuted the change at a channel of exactly 0x7000 (``abort_latched``), which the
       random words and the enumeration, with the other half held, had missed; the counterexample joined
       the patterns and the second attempt found 53 changed points, all proved
     - ``equiv``, ``rtl``, ``electrical`` and ``frozen`` (with the rerouted nets under ``except``) pass;
       setup -0.545 ns on the path from ``pair_data`` through ten spares to the loop sequencer
   * - spares placed inputs first, long nets through spare buffers
     - 70 spares, 132 nets changed and 131 of them routed (one keeps a single pin and no wire), no
       violations
     - every check of logic, timing and layout passes; worst setup +0.997 ns

Change report of the last attempt (``build/revc1/final/change_report.txt``, excerpt)::

   spares used: 70 in 24 islands
     by kind: and2 17, aoi21 5, buf 12, inv 3, nand2 8, nor2 19, oai21 1, or2 5
   nets driven anew: 17; pins moved: 1; drivers left open: 17; code bits moved: 1
   nets rerouted: 132, 53 of them new
   wire length of those nets: 2538 um before, 21001 um after, +18462 um
     after, by layer: li1 0 um, met1 2650 um, met2 8854 um, met3 9496 um

The seventeen nets driven anew are the in-range terms of both channels (``_01584_``, ``_01589_``) and the
drive word bits whose clamp term changes; drive word bit 13 moves to a new net, and bit 12 of the code
moves from LO to HI of ``u_revision_code.u_code0``. The splice's layer table shows new shapes on mcon,
met1, via, met2, via2 and met3 only, and 750 met2 and 1,415 met3 fill shapes removed for clearance.

Setup slack at the slow corner in functional mode, rev C's sign-off run against rev C1's::

   endpoint (worst)                         rev C (signoff_11_revc)   rev C1 (dev_revc1_quick)
   whole design                             +1.024                    +0.997
   u_drive_port.drv_data[*]/D               +7.172                    +4.527
   u_drive_port.clamp_run[*]/D              +7.107                    +4.646
   u_loop_sequencer.abort_latched/D         +5.822                    +3.361
   u_loop_sequencer phase and start flops   +4.208                    +1.747

The clamp paths lose about 2.5 ns, because the comparators are rebuilt from two-input spares in a chain
of about ten gates over several islands. The worst path of the design is not on the clamp.

The GDS comparison (``make revc1-mask-compare``) first failed on layers 34/28 and 41/28, which are the
met3 and met2 fill of this flow's layer map, and passed once those were listed with the other changed
layers; every other layer of rev C1's GDS equals rev C's.

The whole sign-off run of rev C1 with its function groups, faults and decks, its own checks and its
views are in the record of release 1.2 (``runs/release_1_2.rst``).

Earlier search
--------------

Before this method, a greedy search rewired input pins of rev C's gates to ties, nets or functions of
rev C1's netlist. It never found a change that its check accepted: the right change needs, for each
channel, the low-bit term of the positive comparator without bit 12, a function that neither netlist
has, and the ties it took were right on random words but wrong exactly at 0x7000 and 0x9000.
