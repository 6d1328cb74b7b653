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
