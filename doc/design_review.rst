Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported faults that they could show. A second review of the plan
found six more cases. The rev B plan had a review of its own. Each row gives the failing case, its severity, the fix that the design carries, and
the bench run, assertion or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An abort at cycle 1,000 of a loop, then a table load. The load waits for a commit that never comes,
       and only a reset recovers. Overrun and the rev B clamp abort do the same.
     - high
     - Loads and readbacks wait for the loop sequencer to be idle, whatever ended the loop.
     - ``test=abort_phases``, ``test=overrun``
   * - DR-2
     - Inverse blocks overlap-added without a taper join independent random blocks with a step as large as
       the drive.
     - high
     - Sine synthesis taper with squares summing to one over the overlap, stored in the coefficient RAM.
     - model self-check of the taper; ``test=workload`` against the model
   * - DR-3
     - An inverse by decimation in frequency leaves bit-reversed order, so the tail move copies odd
       samples.
     - high
     - Inverse by decimation in time into natural order. The synthesizer writes bin k to word bitrev(k).
     - ``test=workload``, drive stream against the model over several loops
   * - DR-4
     - A burst of pairs after a frame end overwrites ring words that stage 1 has not read.
     - medium
     - A pair is accepted only into a ring word that stage 1 has read.
     - ``test=burst``
   * - DR-5
     - Overlap-add needs 512 RAM cycles and the strobes, not 400.
     - low
     - Budget of 550 cycles.
     - ``test=workload``, ``FIGURE loop_cycles``
   * - DR-6
     - After power-up, abort or start, unwritten halves and a random tail play stale or random words.
     - high
     - Written flags on each half and on the tail. Zero from a half that was not committed, zero tail when
       the flag is clear, first frame end after START after 512 new pairs.
     - ``test=abort_phases``, ``test=workload`` (drive zero until the first commit)
   * - DR-7
     - A readback mid-loop stalls the sample link for up to 14,000 cycles.
     - medium
     - Readback held in one request register while samples flow.
     - ``test=backpressure``
   * - DR-8
     - A reset just before an edge during a table write clears address and enable at different times and
       writes a wrong word.
     - medium
     - No reset on SRAM address and data registers, synchronous clear of enables, and reset assertion
       synchronized as well (second review case 3).
     - ``test=reset_mid``, table read back intact after a reset in each cycle of a load
   * - DR-9
     - Both channels clipped at negative full scale look like a packet marker.
     - medium
     - Superseded by the escape rule of second review case 1.
     - ``test=tables``
   * - DR-10
     - Data channels of 50 um give 130 tracks for 140 to 160 wires, and one macro per row had no channel.
     - high
     - Pair channels of 56 um, clock and test channel of 66 um, 28 um for the fifth macro, back gaps
       closed except 30 um behind the transform RAM.
     - ``make check-floorplan`` (channel widths), global route overflow in the channels
   * - DR-11
     - Cells crowd into the central channel, which starts at 58% and ends near 68%.
     - high
     - 46% utilization over the area that may hold cells.
     - ``make check-floorplan`` in CI (utilization), global route overflow
   * - DR-12
     - The half switch is decided at a strobe whose holding register was filled from the old half.
     - high
     - Superseded by the 256-request half count of second review case 2, with one prefetched pair.
     - ``test=strobe``, assertion that every request gives its word after exactly 3 cycles
   * - DR-13
     - The longest clock path of about 2.7 mm estimates to 3.3 ns of insertion against 3.5 ns.
     - medium
     - Root at the channel centre, trunk up the 66 um channel, tree planned for 3.0 ns with the SRAM clock
       pins as sinks.
     - ``scripts/clock_report.tcl`` after clock tree synthesis, at every corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A clipped pair can hide an abort packet, and a clipped pair followed by a pair with a matching
       pattern is taken as a header.
     - high
     - 0x8000_8000 is always an escape. A LITERAL packet carries a real pair of that value. A wrong
       pattern drops the escape and header and sets ``bad_packet``.
     - ``test=tables``
   * - R2-2
     - A table load delays the frame end by six strobes, and switching halves at the frame end repeats or
       drops pairs.
     - high
     - The drive port plays 256 requests per half. The tail move writes a half only after its last pair
       was fetched.
     - ``test=strobe`` with a load before a frame end
   * - R2-3
     - An asynchronous reset assertion lets the SRAM input registers capture a mixture of cleared and old
       address bits with the write still enabled.
     - high
     - Reset assertion and release are both synchronous, so every register clears at one edge.
     - ``test=reset_mid``, ``test=reset_min``
   * - R2-4
     - The rev B clamp counts pairs in fetch order, so a commit or half switch breaks or fakes a run of
       four.
     - medium
     - The clamp and its flag are decoded from the pair at the request that plays it, and the run is
       counted there.
     - rev B ``test=clamp``, runs across a commit and across a half switch
   * - R2-5
     - A START soon after an ABORT clears the abort before the loop reaches its phase boundary, and the old
       loop commits stale drive.
     - high
     - The abort stays latched until the sequencer is idle, and START waits for that.
     - ``test=abort_phases`` (START ten cycles after ABORT)
   * - R2-6
     - With ``rsp_ready`` registered first, the response output cannot both keep every word and accept one
       in each cycle.
     - medium
     - ``rsp_ready`` drives the output register's load enable directly. Its budget covers that path.
     - ``test=backpressure``, port budget in the timing sign-off

Rev B
-----

The rev B plan (the specification's Rev B section and the clamp rules of the interface note) was read by
one reviewer who had no part in it and had only the requirements and the plan, with the RTL patch and the
ECO script to work cases against. RB-1 to RB-3 come from a first reading of the plan, RB-4 to RB-10 from
that review. The reviewer found sound the clamp arithmetic at and around the limit on both channels, the
run count's gates against the patched RTL, the strobe-to-word count, the budget arithmetic, the wire
added by the moved pins, the ECO limits and the equivalence without retiming.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - The fourth clamped request's abort lands in the cycle in which a waiting START takes effect. START's
       clear has priority in the loop sequencer, so the abort is lost.
     - medium
     - The clamp abort wins: the abort flag takes the clamp abort in that cycle, and START must be sent
       again. The interface note gives the outcome one cycle before, at and after that cycle.
     - ``test=clamp``, START against the fourth clamped pair: the offset that keeps the abort, and one
       cycle before and after it, each with its outcome; every fourth clamped play in a row must be
       followed by zero answers and ``abort``
   * - RB-2
     - The rev A workload raises the drive scale to 128.0 before its last slot, so six samples saturate
       beyond 28,672. Under rev B they clamp, a run of four can abort, and the loop figure and the power
       activity no longer come from the intended run.
     - medium
     - The model has the clamp. The rev B workload stays under seven eighths of full scale, and clipping
       moves to a clamp run of its own whose expected result includes the abort.
     - rev B workload at a drive scale of 20.0 (range report: no pair beyond 28,672); ``test=clamp``,
       clipped workload, abort at request 1,192
   * - RB-3
     - The port budget figures left the 0.4 ns setup uncertainty out of the output side: 6.93 ns and
       5.63 ns remain, not 7.33 and 6.03.
     - low
     - The specification gives 6.93 ns and 5.63 ns.
     - rev B timing sign-off on ``drv_data``
   * - RB-4
     - The clamp abort entered only the abort flag, so a fourth clamped request at a phase end let the next
       phase run (the spectral phase rewrote tables 3, 4 and 6), at a frame end let a loop start, where an
       ABORT in the same cycle stops both.
     - medium
     - The clamp abort joins the ABORT request at the loop sequencer (``sequencer_abort``), so it acts as
       ABORT in its own cycle. The interface note gives the outcome at a phase end, at a frame end and at
       an overrunning frame end.
     - ``test=clamp``, the RB-4 cases: the fourth clamped request at the end of the forward phase, at a
       frame end and at a frame end that overruns, each at the cycle located from the ports, and the
       first two also one cycle later; the sign-off fault ``revb_clamp_abort_late`` (the clamp abort
       into the abort flag only) fails the first two, and a bench without these cases passed it
   * - RB-5
     - The ECO routes the whole clock leaf net of the new flops again, which changes the arrival at every
       sink on it, and the clock margin figure bounded insertion only.
     - medium
     - The specification states the reroute. The clock margin table gives the leaf's latest sink in both
       revisions (3.081 and 3.097 ns), and hold into its flops is timed by sign-off at every corner.
     - ``make clock-margin`` and ``make revb-clock-report`` on rev B, sign-off ``slack`` and ``clocks``
   * - RB-6
     - The plan named no start commit, no clock margin table and a run record that did not exist.
     - low
     - The specification names ``f3328c6`` and gives the table, and runs/ holds eco_01 and eco_02.
     - the specification and runs/
   * - RB-7
     - The port budget paragraph said ``rsp_ready`` drives only the 33 load enables, and left out the FIFO
       pop into the count and the read pointer, which was 0.15 ns short under rev B.
     - low
     - The paragraph names the whole cone. The ECO moves the port buffer to the pin (+0.489 ns in
       eco_02).
     - rev B timing sign-off on ``rsp_ready``
   * - RB-8
     - The plan said the clamp adds two or three gate levels. The ECO adds five on the drive word and
       eight ahead of the abort flag, over a 1.3 mm wire.
     - low
     - The specification gives five levels. The flag now passes one gate to the loop sequencer, and the
       count of 3 rests on no added register.
     - rev B timing sign-off, eco_02
   * - RB-9
     - Nothing verified the clamp: the model and the bench had none, and the interface's arithmetic had no
       clamp step, so a boundary mutant (``>=`` for ``>``) would pass.
     - medium
     - The interface's arithmetic has the clamp step. The model and the bench carry it as patches in
       ``eco/``, with the boundary values on both channels and both signs.
     - the model's clamp check; ``test=clamp``, limits case (28,672 and 28,673 on both channels and
       signs); a copy with the limit reached at 28,672 fails it
   * - RB-10
     - The ECO script ran no repair, ignored its antenna and router reports, and kept a procedure that it
       never called.
     - low
     - The script stops on any router or antenna violation and buffers the clamp flag's long wire. Its
       nets are held by sign-off's electrical check. The dead procedure is gone.
     - ``make revb-eco``, sign-off ``electrical``, ``antenna``, ``routing``

Rev C plan
----------

The rev C plan had two reviews. The first, of the plan before the specification carried it, found RC-1 to
RC-5. The second was a fresh reviewer who had only the requirements and the specification with its rev C
section, and who recomputed its figures against the kit's SRAM and cell views (RV-1 to RV-9). That
reviewer found sound the gate edges against the SRAM's read timing, including back-to-back and mixed
accesses on both ports of the transform RAM, the enable timing of the macro and capture gates, the
behaviour of the gates in shift and capture, and the power arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RC-1
     - A capture gate enabled by the chip select opens at the macro's sampling edge N+1, so an isolated read
       (a drive prefetch with the loop idle, the last read of a transform stage, a readback) captures the
       previous word, and the gate is shut at N+2 when the word is there.
     - low
     - Each wrapper gate has its edge: input registers at N on the port's enable, macro at N+1 on the
       registered chip select, capture at N+2 on the read flag that the sampling edge sets.
     - rev B's bench on rev C (``test=strobe``, ``test=tables``, ``test=backpressure``); ``make
       revc-wrapper-proof`` proves rev C's wrapper against rev B's and fails on a capture gate keyed on
       the chip select; the sign-off fault ``revc_capture_on_select`` fails ``bench``
   * - RC-2
     - A gate adds 0.3 to 0.8 ns against the buffer it replaces, on the longest branches, so insertion
       reaches 3.3 to 3.8 ns against 3.5 ns, and the mean insertion that the top counts from moves.
     - medium
     - Each gate is moved to the mean place of its clock pins and sized for their number before the tree
       is built, and the tree is built to the gate clock pins with the sinks behind them (``flow/revc``).
       The integration notes give rev C's mean insertion and port arcs beside rev B's.
     - ``make revc-clock-report`` at the slow corner over every register and SRAM clock pin, gated or
       not, with sign-off's parasitics; ``make views``
   * - RC-3
     - Sign-off's power adds 2.5 mW for each SRAM to a Liberty view whose clock-pin energy is already the
       macro's only dynamic power, so it counts the macros twice, and 71.6 mW read as the block's power.
     - medium
     - The specification states both figures and derives the goal on sign-off's figure (50 mW, 25 mW
       without the fixed part). The integration notes give both for every revision, as estimates.
     - rev C sign-off ``power`` and goal ``power_mw``; the integration notes' power table
   * - RC-4
     - A wrapper or bank gate whose enable is stuck at 1 behaves as rev B, so neither the bench nor a
       mutant shows it, and it costs up to 2.1 mW for each macro pin.
     - medium
     - An own check counts every gate's pulses over the workload against its accesses or loads and fails
       on a pulse without one.
     - ``make revc-gate-activity``; the sign-off fault ``revc_macro_gate_open`` is caught by it
   * - RC-5
     - Rev C changes ``sram_512x32``, which rev A and rev B build from, so ``make signoff`` would rebuild
       rev A with gates and rev B's ECO would start from a database that was never signed off.
     - medium
     - Rev C's RTL is a patch in ``eco/revc`` on a copy of rev B's patched sources, with a flow folder
       and make include of its own. Rev A's and rev B's sources, constraints and scripts are unchanged.
     - release 1.1 repeats rev A's and rev B's figures of release 1.0.1 (``runs/release_1_1.rst``)
   * - RV-1
     - The plan's own gate delay puts the latest gated sink at 3.48 to 3.98 ns over rev B's 3.176 ns, and
       an SRAM capture gate beside the clock pin drives some 160 fF, beyond ``sdlclkp_1``'s limit.
     - high
     - As RC-2. Gates stand at the mean of their sinks, not at the macro's clock pin, and are sized to
       ``sdlclkp_2`` or ``sdlclkp_4`` by their load, so the builder puts no long wire behind them.
     - ``make revc-clock-report``; sign-off ``electrical`` (capacitance and slew on every gate)
   * - RV-2
     - If rev C's mean insertion moves by some tenths of a nanosecond, every clock-to-output and input
       arc of the hand-off Liberty moves with it, and a top balanced to rev B loses that much.
     - medium
     - Rev C keeps rev B's port budgets, which sign-off counts from rev C's own mean arrival, so the top
       sees the same budgets. The integration notes give the mean insertion and the port arcs of both
       revisions, so the top can judge the difference.
     - ``make views`` on both revisions; the integration notes' table
   * - RV-3
     - A bank with reset values whose load decodes from reset registers stays shut during a reset in
       mid-traffic, so it keeps its old value where rev B's register takes its reset value.
     - high, as stated
     - Not a fault here: every register of the design with a reset value has an asynchronous reset, which
       acts without the clock, behind a gate as in rev B. A synchronous clear is part of its bank's load.
     - ``test=reset_mid``, ``test=reset_min``; ``make revc-reset-x`` from X and 16 random states
   * - RV-4
     - Only the wrapper is proved against rev B's. The bank rewrites in every other unit rest on the
       bench, since sign-off's proofs compare rev C's netlists with rev C's RTL.
     - medium
     - Every changed unit but the wrapper is proved against rev B's unit from a reset, with the gates as
       enables. Seven of nine are proved. For the transform engine and the drive synthesizer the checker
       finds no proof within its limit, and both stand in ``signoff/pending``.
     - ``make revc-unit-proof`` (in CI); a bin sequencer whose bank ``t11_re`` loads on the wrong stage
       fails it
   * - RV-5
     - The response output flops load on an enable driven by ``rsp_ready``. Behind a gate the enable
       ends at the gate's clock pin, which comes earlier than the flops, on a path that rev B's ECO had to
       mend with a buffer at the pin.
     - medium
     - A bank whose load reaches an input port is timed as any other path in both modes, and the rev C
       flow places and repairs it under rev B's budgets from the start.
     - sign-off ``slack`` on ``rsp_ready`` and every input at every corner
   * - RV-6
     - Counting a bank's pulses against its own load cannot fail in RTL simulation, reset cycles would
       count as pulses without an access, and a bank gate stuck open is not harmless, since the bank then
       loads every cycle.
     - low
     - The check counts from the end of the reset. Macro pins and the wrapper's gates are counted against
       signals apart from their gates (chip select at the macro pin, port enable, read flag). A bank's
       registers load in every pulse, so a bank gate stuck open changes what the bank holds, which the
       bench and the unit proof see.
     - ``make revc-gate-activity``; ``make revc-unit-proof``
   * - RV-7
     - Rev C's utilization is not stated.
     - low
     - The floorplan check measures it on rev C's own floorplan against the same 46% limit.
     - ``make revc-check-floorplan``
   * - RV-8
     - A new implementation stitches its chains anew, so rev B's chain map and patterns do not apply.
     - low
     - The integration notes say so, and rev C's chain record is handed over with its views.
     - ``make revc-scan-shift`` against rev C's chain record
   * - RV-9
     - The plan's sequential estimate (about 8 mW) contradicts its own "most of the rest".
     - low
     - The specification gives the measured figures of the sign-off run by class.
     - rev C sign-off ``power``

Rev C1 plan
-----------

The rev C1 plan, with rev C's new base, had two reviews. The first, of the plan before the specification
carried it, found RM-1 to RM-5. The second was a fresh reviewer who had only the requirements and the
specification with its rev C1 section (RV-1 to RV-8 below, numbered anew for this plan). That reviewer
found sound the island pitch, counts and distances, the spare flops' clock load and power, the clamp
arithmetic for all 65,536 channel values, the pin layers of the spare kinds, and the output budget.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - Every signal pin of the spare kinds and of ``conb_1`` is on li1 (two are on met1), and a pin with no
       wire has no mcon. The spares of the clamp change and the code's HI output each need a new mcon,
       which a change stated as met1 to met3 leaves out, and a ``[frozen]`` table without li1 and mcon
       would let a change there pass unseen.
     - high
     - The changed masks are mcon, met1, via, met2, via2 and met3. ``[frozen]`` holds li1, via3, met4, via4
       and met5 beside the base layers, pins and outline.
     - rev C1 sign-off ``frozen``, with the rerouted nets under ``except`` because the check counts each new
       mcon's li1 square; ``make revc1-mask-compare`` on both GDS; the change's record of the layers that carry
       new wiring (run record eco_03_revc1)
   * - RM-2
     - Rebuilding rev C with spares and a code cell changes every mask of the released rev C, and the
       released rev C has nothing for a metal change to use.
     - high
     - Rev C's base gets the spares and the code before its masks are made and is signed off and released
       again. From the start of rev C1 its RTL patch, constraints and scripts stay as they are, and
       release 1.1's rev C stays buildable from its commit.
     - release 1.2: rev C ``SIGNOFF PASS`` with spares and code, rev A and rev B repeat release 1.1
   * - RM-3
     - Rev C had 58 ps of insertion margin, 44 fF on its latest leaf, and a spare flop costs about 10 fF.
       Four at the dense pitch would use it up, and the first pitch gave 4 to 6% of the cells.
     - medium
     - Spare flops one per coarse island, joined after the tree is built to early leaves of the free
       clock, never to the latest; logic spares alone at the dense pitch; pitch derived to 3%; every
       leaf's margin reported.
     - ``make revc-clock-report`` and ``make clock-margin`` on rev C's sign-off SPEF
   * - RM-4
     - Routing the change on the routed database moves neighbouring nets and clock trunks, and lowering
       the top layer there stops at the old guides, so met4 or via3 changes or the route stops.
     - medium
     - The changed nets are routed in a scratch session from rev C's final DEF with every other net held
       as special wiring and met3 on top, and spliced into the changed DEF. The change takes no source or
       pin on a net that uses met4 or via3.
     - rev C1 sign-off ``frozen``, ``routing``, ``drc`` and ``lvs``; the route step's own checks (no violation,
       no antenna fault, held wiring unchanged, cell count unchanged) (run record eco_03_revc1)
   * - RM-5
     - The floorplan step's tie repair gives every tie load a new ``conb_1`` and deletes the original
       unless it is dont_touch, so a code bit would become several wires to move.
     - medium
     - The code cells and their nets are dont_touch from synthesis on, released only for the scan swap,
       with the tie cells' padding.
     - rev C's final netlist holds ``u_revision_code.u_code0`` to ``u_code3``; the change moves one wire
       for bit 12
   * - RV-1
     - A change found by matching whole functions rebuilds every gate downstream of the comparators:
       each output bit, the run count and the abort path, well over 50 gates.
     - high
     - Rev C1's gates are rebuilt only where no rev C net carries their value, and rev C nets are driven
       anew where that puts compare points right and none wrong, so the gates downstream of them stay.
       Each checked cone is proved by SAT, and the result is proved equal to rev C1's RTL.
     - the change's record (17 nets driven anew, one pin moved, 70 spares); ``make rtl-proof-revc1`` and
       sign-off's ``equiv`` and ``rtl``. A pin rewiring search tried first found no change (run record
       eco_03_revc1)
   * - RV-2
     - Held cells and nets refuse the edit, so the first step of the change would fail.
     - medium
     - The change works on the DEF, which carries no dont_touch, and it edits only the spares, ties and
       pins of its list.
     - the change's edit log
   * - RV-3
     - The clamp timing table leaves out the flag's run to the loop sequencer, the longest path the change
       touches.
     - medium
     - The table gives the loop sequencer's abort endpoints too, before and after.
     - rev C1 sign-off ``slack``; the specification's clamp path table
   * - RV-4
     - An mcon carries a li1 square, so a table that holds li1 as DEF objects fails on every new mcon,
       while one that counts cuts alone would miss a li1 change.
     - medium
     - The route step checks that each new mcon's li1 square lies inside its cell pin, and the change's
       record compares the merged li1 of both GDS.
     - the route step's check; ``make revc1-mask-compare``, which compares every held layer of both GDS, li1
       included
   * - RV-5
     - A comparison of ``>=`` in place of ``>`` plays the same words and differs only in the clamp flag,
       which a run of four at exactly 24,576 alone shows.
     - low
     - The bench adds runs of four at exactly the limits (no abort) and beyond them (abort), with a
       planted fault for ``>=``.
     - rev C1 sign-off ``bench`` and ``faults`` (fault ``revc1_clamp_at_limit``, caught by the clamp run)
   * - RV-6
     - The spare flops stand outside the chains, against full scan.
     - low
     - They serve no function: D, SCD and SCE are tied low and their outputs are open, so there is nothing
       to test until a change uses one, which then stitches it. The floorplan check counts them apart and
       fails if one is on a chain.
     - ``make revc-check-floorplan``
   * - RV-7
     - The plan's gate count assumes rev C has a net for the OR of the lower bits, and 8 to 10 gates a
       channel is 16 to 20, not 16 to 24.
     - low
     - The record gives the count that the change used: 58 logic spares and 12 buffers, because the
       comparators' OR trees are rebuilt from two-input spares.
     - the change's record
   * - RV-8
     - Code 0 is read by rev A, which has no clamp, and by rev B and rev C, which clamp at 28,672.
     - low
     - The interface note says that bits 15:12 tell rev C's metal revisions apart, and that rev A and
       rev B are told apart by the part that carries them.
     - ``doc/interface.rst``

Rev D plan
----------

The rev D plan had two reviews. The first, of the plan before the specification carried it, found RD-1
to RD-5. The second was a fresh reviewer who had only the requirements and the specification with its
rev D section (RV-D1 to RV-D11 below). That reviewer worked the skid register through in a cycle model of
its own, and found sound the 5.1 and 5.5 ns budgets and their arithmetic, the SRAM's minimum period and
the capture budget, the loop count, the trial's tree against 3.5 ns and 0.6 ns, the spare geometry and
counts, the power arithmetic, a correctly built skid register cycle for cycle against rev C1 (2,000 random
runs of 200 cycles among its cases), the unchanged drive port, and the frozen outline, pins and met5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - A trial read before the clock tree leaves a far gate's enable off the cut list, since with ideal
       clocks the gate's clock pin rises with its sinks. Once built, the gate's own subtree and OCV take
       0.3 to 0.8 ns.
     - medium
     - The trial runs through rev C's tree, and slack is read with propagated clocks, every gate enable
       beside the registers.
     - run record trial_01_revd: per-unit worst slack and failing endpoints, 174 gate enables listed
       (``make revd-unit-timing REVD_TRIAL=1``)
   * - RD-2
     - A MAC-lane stage behind a bank gate stands behind two gates in series, out of the tree's reach. A
       stage behind its source bank's gate loads at its source's edge and takes the old value.
     - medium
     - Rev C's gating rule for every new register. Rev D's one new stage, the skid register, keeps its flag
       on the free clock and its data behind a gate of its own on its own load.
     - rev C1's bench on rev D's RTL and netlists; ``make revd-gate-activity``; ``make revd-gate-depth``,
       which fails on any clock sink behind two gates (seen to fail on a layout with one gate moved behind
       another)
   * - RD-3
     - Moving a macro moves the met5 straps that the top joins, while ``[frozen]`` on pins and outline alone
       still passes.
     - medium
     - No macro moves, and ``[frozen]`` holds met5 beside pins and outline against rev C1's final DEF.
     - rev D sign-off ``frozen``; ``make views`` holds rev D's pins and met5 straps to rev C1's abstract
       (``--reference-straps``, seen to fail on an abstract with one strap moved)
   * - RD-4
     - The stage budget left out the late derate and took optimistic clock-to-output and setup figures,
       and the SRAM capture budget left out uncertainty and gate skew.
     - low
     - The budgets are derived again with the kit's slow figures, the derate, uncertainty and skew.
     - placed timing at the tree stage positive before routing (+1.282 ns worst, ``make revd-unit-timing``); sign-off ``slack``
   * - RD-5
     - A metal fix of rev D that leaves the clamp alone would either keep code 1, which software cannot
       tell, or take 2, which the interface mapped to no limit.
     - low
     - Every code from 1 up maps to the 24,576 limit, and rev D's metal revisions count up from 1.
     - the interface's code table; rev C1's bench reads code 1 on rev D
   * - RV-D1
     - A skid register described as one gated bank of 33 flops, valid flag included, never clears its
       flag, so one word repeats and the link then stalls.
     - high
     - The flag sits on the free clock with the reset, and only the 32 data flops sit behind the gate.
     - the specification's skid register; rev C1's bench on rev D; the sequential proof of rev D's response
       link against rev C1's (``make revd-link-proof``); planted fault ``revd_skid_drop``
   * - RV-D2
     - The skid rules left out an empty output register with ``rsp_ready`` low, so a reply after reset
       was popped and lost.
     - medium
     - The output register takes a word whenever it is empty or ``rsp_ready`` is 1, given as a table of
       the register states.
     - the same proof, which compares every output of the unit from reset
   * - RV-D3
     - With the skid word outside the FIFO count, the FIFO's full flag and the readback room come one word
       late, so the link's writers could behave differently from rev C1.
     - medium
     - The skid word counts in the full flag and in the readback room, and the unit is proved against rev
       C1's at every port.
     - ``make revd-link-proof``
   * - RV-D4
     - The reason given for the skid register does not follow from the trial, whose ``rsp_ready`` path
       met with +1.058 ns, and the new stage puts ``rsp_ready`` on two gate enables.
     - medium
     - The specification states that the stage is not needed for slack and is taken to leave
       ``rsp_ready`` on register loads alone, and the run record gives every ``rsp_ready`` endpoint's
       slack, gate enables included.
     - rev D's run record; sign-off ``slack``
   * - RV-D5
     - A clamp change like rev C1's costs 2.5 ns on the clamp paths, which at 10.0 ns would leave the
       path into the loop sequencer's phase and start flops short.
     - medium
     - Not fixed in the base. The specification says that a change of rev D's clamp must rebuild fewer
       levels or take a cycle, and the run record gives the slack of those paths.
     - rev D's run record (open: no dry run of a metal change on rev D)
   * - RV-D6
     - The register-to-register budget left out skew and used a flop without reset, 7.8 ns where about
       7.0 ns is left.
     - low
     - Derived again at about 7.0 ns, with the input and output rows and the SRAM row marked as an
       estimate.
     - sign-off ``slack``
   * - RV-D7
     - The drive port text put the clamp ahead of the strobe, where rev B and rev C1 decode it in the
       cycle of the request.
     - low
     - Corrected; the clamp paths' slack is given in the run record.
     - rev D's run record
   * - RV-D8
     - Rev C1's next metal revision and rev D's first would both read code 2.
     - low
     - Wrong as a fault of the code: the code names the drive limit, which every code from 1 up gives as
       24,576, and the chip's identification tells the grades apart, as the interface now states.
     - the interface's code table
   * - RV-D9
     - Figures that do not follow: rev C's utilization, the spare share, the power rounding and the IR
       scaling.
     - low
     - Corrected, with the source of each.
     - rev D sign-off ``power`` and ``ir``
   * - RV-D10
     - A pending-load flag on the free clock, cleared in the next cycle, loses an update when the unit
       enable drops in that cycle.
     - low
     - The rule now says that the flag clears only when the stage loads. Rev D adds no such stage.
     - not needed in rev D
   * - RV-D11
     - The IR-drop limit is shared between the levels of a hierarchy, and rev D states none.
     - low
     - The block is one flat level whose own drop is judged against its 3%, and the integration notes give
       the drop that the top adds to.
     - rev D sign-off ``ir``; the integration notes

Rev D port mends
----------------

Rev D mends four port faults that the released levels keep (interface note, Rev D): packets overtaking a
held pair, a ring LOAD landing after the pairs behind it, one drive pair at two scales, and a loop's wait
for its output half holding the input link while the port makes no request. A reviewer with no part in the
mends worked them through the RTL and a bench of its own, and found sound the order of words behind a held
pair or a LOAD, a LOAD to the output RAM against requests 16 cycles apart, one scale per pair over every
payload edge, the recovery after a stopped wait (sequencer idle 530 to 570 cycles later, exactly 4 words
taken behind the first held one), the races of the stop with START and reset, and the new gates one deep.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RM-1
     - With the wait limit fixed at 16,384 cycles, pairs and requests 17,000 cycles apart, the port five
       requests behind: the loop waits for its half with a pair held and is stopped as an overrun, where
       the released level commits.
     - high
     - The limit is 16,384 cycles or twice the last interval between requests, whichever is longer.
     - extra bench ``slow_requests`` and ``slow_then_stop``, each seen to fail on the fixed limit
   * - RM-2
     - No check ran the mends: the new runs were not in the extra bench's list, one of them waited 5,000
       cycles for a reply that comes after the limit, and no planted fault undid a mend.
     - medium
     - All runs listed, the reply wait follows the limit, and four planted faults each undo one mend.
     - ``make revd-extra-bench``; sign-off ``faults`` (``revd_escape_overtakes``, ``revd_load_overtaken``,
       ``revd_scale_split``, ``revd_wait_unlimited``)
   * - RM-3
     - An ABORT behind a pair that the ring guard holds takes effect only when the pair is written, which
       can be the end of the loop's wait for its half, where the released level acted at once.
     - medium
     - Kept, since words are acted on in order. The ABORT bullet gives the bound.
     - the interface note, ABORT; extra bench ``packet_order_abort``
   * - RM-4
     - The specification and the README still said that rev D has rev C1's function at every port.
     - medium
     - Both name the four mends, and rev D is laid out and signed off again.
     - the specification, Rev D; rev D's sign-off run record
   * - RM-5
     - The note's condition for the limit (a word not acted on) is narrower than the count, which runs
       while the input buffer or decoder is not empty, so a stream of packets acted on at once also counts.
     - low
     - The note now states the count as the RTL makes it.
     - the interface note, Drive port
   * - RM-6
     - The registers table gave only a frame end as the cause of ``overrun``.
     - low
     - The wait limit is added. STATUS keeps one bit for both causes.
     - the interface note, registers
   * - RM-7
     - The note's "pair already fetched" is about 3 cycles off the edge at which the scale is taken.
     - low
     - The note gives the edge: the scale that stands after edge R + 6.
     - the interface note, Rev D; ``scale_pair`` holds one scale per pair but accepts either scale at the
       change, so no run holds the edge
   * - RM-8
     - A ring READBACK held during a loop returns pairs that arrived after it (as in every level).
     - low
     - A row of the table of requests that meet states it.
     - the interface note, Requests that meet
