Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported faults that they could show. A second review of the plan
found six more cases. Each row gives the failing case, its severity, the fix that the design carries, and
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
     - The clamped flag travels with the prefetched pair, and the run is counted at the request that
       plays it.
     - rev B test plan in the verification plan (rev B not built yet)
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
