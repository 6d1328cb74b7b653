Verification plan
=================

The engine is verified at the top level by one self-checking testbench, ``tb/psd_engine_tb.sv``, written
from the interface note (Interface specification) and checked against the bit-exact reference model in
``model/``. The sign-off command runs the testbench on the RTL, on the synthesized netlist and on the
final netlist, and measures its coverage and the share of mutants that it catches. Expected data comes
from ``model/gen_cases.py``, which writes ``tests/cases/``, and from ``model/gen_extra_cases.py``, which
writes the limits case into ``tests/cases/extra/``.

Reference model
---------------

``model/psd_model.py`` follows the arithmetic of the interface note bit for bit, from the packet decode
to the played drive pairs. ``model/test_model.py`` checks the model itself against floating point: the
transforms against a library FFT, the unpack against separate real transforms, the reciprocal square
root, the factor, the correction, the drive spectrum shape, the taper and the step at half boundaries.
Each of its checks is run on a deliberately broken input as well and must fail there.

Testbench runs
--------------

Runs are named by their plusargs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=workload``
     - Random contents in the transform and output RAMs, tables, gain, scale and START, then six loops at
       a steady sample rate. Every drive request is compared with the model, and the spectra, factor and
       output are read back and compared after the last loop. Prints ``FIGURE loop_cycles``, and its
       activity gives the power figure.
   * - ``test=tables``
     - LOAD and READBACK of every table, wrap at word 511, empty loads, SET_GAIN, SET_SCALE, LITERAL,
       payload words equal to the escape, malformed headers and ``bad_packet``, STATUS. SET_GAIN and SET_SCALE
       payload words lag their headers by 8 cycles, and a sample overwrites a ring word loaded just before.
   * - ``test=abort_phases``
     - ABORT inside each of the six phases, followed at once by a LOAD or a START. The stopped state must be
       a phase boundary, nothing is committed, and the first loop after START plays exactly the model's
       first half. The end of the first phase is found to the cycle, and a loop started right after an
       ABORT in that cycle must equal the same loop undisturbed.
   * - ``test=overrun``
     - A frame period shorter than the loop. Overrun and abort are raised, a LOAD after it completes, and
       START recovers. Pairs sent every 24 cycles from the first frame end on must never be held. The
       loop after START is played into its half.
   * - ``test=backpressure``
     - Random and long stalls of ``rsp_ready``, a READBACK held mid-loop while samples keep flowing, and
       replies in order. Pairs back-to-back after stage 1 are taken in every cycle, and a STATUS waits
       at each of its words while the reply buffer is full.
   * - ``test=strobe``
     - Request jitter of 8 cycles either way and a table load just before a frame end, with every played
       pair compared, then an ABORT in the middle of a half.
   * - ``test=burst``
     - 200 pairs straight across a frame end, held off by the ring guard, with a LITERAL among them. The
       loop must equal the same loop without the burst, whose half is also played. This is repeated with
       a flat window, under which the oldest pairs of the frame count as much as any other.
   * - ``test=reset_mid``
     - Resets of 8 cycles during samples, a table load (three phases of ``rst_n`` against the clock), a
       reply and a loop, each followed by an access in the first cycle that the port allows. A last loop
       is played into its half.
   * - ``test=reset_min``
     - Resets of exactly 4 cycles from a random start state and at random moments of the same traffic,
       then a loop that is played into its half.
   * - ``test=limits``
     - One loop of the limits case, whose flat window, full-scale pairs, full-scale factor and spectra
       saturate both transforms on both sides and pull the drive matrix diagonal below zero. The spectra,
       factor, transform and output half are compared with the model. A second loop is then held by a
       half that the port does not leave, until STATUS word 2 saturates at 65535 in both fields, and the
       saturated half of the first loop is played.
   * - ``test=test_mode``
     - ``test_mode`` at 1 with ``scan_en`` at 0, so the engine runs on ``scan_clk``. STATUS, a LOAD,
       samples and READBACKs, and a reset that must act at the next edge without the synchronizer.

A run that plays a half after its first loop waits for the commit, requests the rest of the zero half 0
and then the first 16 pairs of half 1. Those pairs must equal the committed half as read back, scaled
and saturated with the drive scale in force.

Assertions, active in every functional run once the first reset has acted:

* ``drv_data`` changes only at the third edge after a request, or when a reset clears it.
* While the internal reset is asserted, ``in_ready``, ``rsp_valid`` and ``drv_data`` are 0.
* ``rsp_valid`` and ``rsp_data`` hold while a word is offered and not taken.
* Every reply starts with the echo of the oldest open request and has its exact word count.
* ``in_ready`` rises within 4 cycles after the internal reset ends.

Every run that makes drive requests also measures the strobe-to-word count. Each change of ``drv_data``
away from a reset is timed from the edge that sampled the request before it, and the run prints the
largest count as ``FIGURE drive_latency_cycles``. A run with requests but no change of the word fails,
because it measured nothing. The sign-off limits hold the largest and the smallest of these figures over
all runs to 3. The first run with them, on the RTL with ``--only lock,design,bench`` (out folder
``build/bench_work_a``), gave 3 in each of the eight runs with requests. On a copy of the RTL with one
more strobe flop the runs measured 4.

Other checks of the project
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - reset from an unknown state
     - ``make reset-x``
     - after a 4-cycle reset no output of the engine is unknown, in four-state simulation and from 16
       random start states
   * - scan shift
     - ``make scan-shift``
     - a pattern shifted through each of the 8 chains of the placed netlist at 25 MHz arrives at its
       ``scan_out`` after the chain's traced length
   * - floorplan and scan targets
     - ``make check-floorplan``
     - utilization, macro order, orientation and channels, pin sides, routing layers, chain count and
       lengths in the placed design
   * - equivalence
     - ``make equiv``
     - the placed netlist equals the RTL with ``scan_en`` held at 0
   * - proof from RTL to gates
     - ``make rtl-proof-reva``, ``make rtl-proof-revb``
     - the synthesized and the final netlist of each level equal its RTL, below
   * - run count clear
     - ``make revb-formal``
     - rev B's drive port without the run count's clear by START and ABORT is equal at its outputs
   * - readback credit
     - ``tb/formal/readback_credit.sh``
     - a proof of the reply buffer bound below, a cover that the bound is reached, and a wrong bound of 7
       that must fail

Proof from RTL to gates
-----------------------

Three proofs take each level from its RTL to its final netlist. Sign-off's ``rtl`` check compares the
synthesized netlist with the RTL and its ``equiv`` check the final netlist with the synthesized one. The
second is complete. The first is not: 572 of rev A's 19,382 compare points (574 of 19,388 in rev B) rest
on 20,000 random cycles, as its note says. They are the next states of the multiplier products and of
the sums of products, which synthesis builds in radix-4 digits and carry-save rows (runs/proof_01).

The complete proof is our own. ``make rtl-proof-reva`` and ``make rtl-proof-revb`` prove the synthesized
and the final netlist of each level equal to that level's RTL with the equivalence checker, with the
synthesis stages as hints, and both are part of ``make signoff``. Only a full proof passes.

.. list-table::
   :header-rows: 1

   * - Proof
     - Netlists
     - Points
   * - sign-off ``rtl``
     - RTL to synthesized
     - every output, SRAM pin, register clock and reset, and all register next states but 572 (rev A) or
       574 (rev B), which rest on random cycles
   * - sign-off ``equiv``
     - synthesized to final
     - every output, SRAM pin and register next state, with ``scan_en`` at 0
   * - ``make rtl-proof-<level>``
     - RTL to synthesized, and RTL to final
     - every output, SRAM pin and state element, in full, with ``scan_en`` free for the synthesized
       netlist and at 0 for the final one

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. The run with
``--only lock,design,bench,coverage,mutants`` (out folder ``build/bench_work_a2``) caught 29 of the 30
and all 20 of the control mutants, and its coverage was 99.9% of lines and 99.8% of branches. The one
survivor changes no output of the engine:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``rtl/response_link.sv`` line 204, bit 4 of ``{1'b0, fifo_count} + {1'b0, outstanding} +
       {4'd0, read_taken} + 5'd1`` stuck at 0 in the compare with ``5'(DEPTH)`` that sets
       ``readback_room``
     - Bit 4 is set only when the sum reaches 16, so only when fifo_count + outstanding + read_taken is 15
       or more. The design keeps that sum at 8 or less, as shown below.

The room flag is the credit that the table access unit needs for a readback word. Let the credit sum be
fifo_count + outstanding + read_taken, the words in the 8-word reply buffer, the reads in flight and the
read taken in the last cycle. It never exceeds 8:

* Outside a readback reply no read is in flight, so outstanding and read_taken are 0. The reply state
  machine pushes a header or status word only while the buffer is not full, so the sum is at most 8.
* During a readback reply every pushed word is a returned read. The push raises fifo_count in the same
  cycle in which the return lowers outstanding, so only a newly taken read raises the sum.
* The table access unit takes a read only while ``readback_room`` is 1 and no RAM request of its own is
  waiting. Its request register stays set for at least the cycle after a take, so two takes are at least
  two cycles apart.
* ``readback_room`` in cycle t was computed from the sum in cycle t-1, which was then 6 or less. No read
  was taken in cycle t-1, so the sum in cycle t is still 6 or less, and after the take it is at most 7.

The sum with its 1 added is therefore at most 9, and bit 4 stays 0. The sign-off check cuts the
modules apart for its proof, so it sees ``read_taken`` as a free input that can raise outstanding up to
15, and it keeps the mutant as a survivor.

``tb/formal/readback_credit.sv`` proves the bound by induction with the real ``table_access`` driving
``response_link``. Its inputs are free after a reset, except that requests are well-formed READBACK or
STATUS headers, as the link receiver forwards them, and the RAM grant comes only to a waiting request.
The induction needs the read accounting as well: outstanding plus read_taken equals the reads in the
table access pipeline, and during a readback the words still owed equal the reads not yet taken plus
those in flight. The covers reach a sum of 8, and 7 during a readback with a word returning. A bound of 7
fails with a trace in which three STATUS replies fill the buffer. With the mutant applied to a copy of
``response_link`` the proof still passes, and with the room flag's ``+ 5'd1`` removed it fails.

Rev B runs
----------

The rev B testbench is the rev A testbench with its patch in ``eco/``, and it runs on the patched RTL.
The reference model and its case generator are patched as well, and the rev B generator writes the
cases whose drive the clamp changes into ``tests/cases/revb/``. The model's self-checks gain a clamp
check, which plays a half with pairs at and beyond the limit, runs of three and a run of four, and
which fails with the limit taken as reached at 28,672 itself. The rev B bench keeps the eleven rev A
runs and adds ``test=clamp``:

.. list-table::
   :header-rows: 1

   * - Run
     - Rev B
   * - ``test=workload``, ``test=strobe``, ``test=burst``, ``test=abort_phases``
     - Read the rev B workload, whose drive scale stays at 20.0 in every slot. The model's range report
       gives 0 as the longest run of drive pairs beyond 28,672.
   * - ``test=overrun``, ``test=reset_mid``, ``test=reset_min``, ``test=limits``
     - The 16 played pairs of half 1 are expected through the clamp, zero after a fourth clamped pair
       in a row, and STATUS must show the abort exactly when that happened. None of these halves holds a
       run of four in the sign-off run below.
   * - ``test=tables``, ``test=backpressure``, ``test=test_mode``
     - As in rev A.
   * - ``test=clamp``
     - The cases below, in this order.

Every case but the first plays halves of chosen pairs that the bench stages. With the factor and g at
0 a loop adds nothing to the tail that it moves, so the transform tail that a LOAD writes before a
frame end is the half that the loop commits, played at a drive scale of 1.0. After START, loop 1
commits zeros to half 1, loop 2 commits the first chosen half to half 0 and loop 3 the second one to
half 1. The port plays 512 zero pairs before the first chosen one.

.. list-table::
   :header-rows: 1

   * - Case of ``test=clamp``
     - What it shows
   * - clipped workload
     - ``tests/cases/revb/clamp``: the workload at a drive scale of 128.0. Every request is compared with
       the model. Twelve pairs are clamped, in runs of one and of three, until the fourth pair of a
       run of four raises the abort at request 1,192. STATUS then shows ``abort`` without ``overrun``,
       and the factor and output tables hold the three committed loops.
   * - limits
     - 28,672, 28,673, -28,672 and -28,673 on either channel, full scale and both channels beyond the
       limit, each between unclamped pairs. Runs of three clamped pairs end at an unclamped pair, at a
       pair exactly at the limit (on each channel and sign, with a clamped pair after it), at a half
       switch (pairs 254 and 255 clamped, pair 0 of the next half not, pairs 1 and 2 clamped) and at 512
       zero answers. No abort follows, and ABORT ends the case after three more clamped pairs.
   * - across a commit
     - The first pair played after the ABORT and START is clamped. A run of four has the commit of half 1
       between its second and third pair and aborts at its fourth.
   * - across a half switch
     - A run of four over pairs 254 and 255 of half 0 and pairs 0 and 1 of half 1 aborts at pair 1. The
       drive scale is 2.0 here, so that these pairs saturate at both signs before they are clamped.
   * - reset
     - Three clamped pairs and then a reset. The first pair after it is clamped without an abort.
   * - START against the fourth clamped pair
     - The RB-1 cases, below.
   * - fourth clamped request at a phase end
     - The RB-4 cases, below. The fourth pair of a run of four in the first chosen half is requested in
       the cycle in which loop 3 ends its forward phase, and in an epoch of its own one cycle later.
   * - fourth clamped request at a frame end
     - The same at the frame end that would start loop 3, with the sequencer idle.
   * - fourth clamped request at a frame end that overruns
     - The same at a frame end that comes while loop 3 is in its forward phase, at the located cycle only.

In every run, once the expected pairs show a fourth clamped play in a row, every later request must be
answered with zero until the first frame end after a START, and the cases that abort also read
``abort`` in STATUS. The strobe-to-word count is measured in every run with requests, as in rev A.

Whether a pair was clamped cannot be seen at the port, because a pair at the limit may be a clamped
one. The bench takes the expected pair for that. The model never plays an unclamped channel at
exactly the limit in its cases, which its generator checks, and the bench knows the staged pairs.

The cycle in which a waiting START takes effect cannot be seen at the ports either, so the RB-1 cases
search for it. In each probe START is sent behind the third frame end of its staged halves, where it
waits for loop 3, and the fourth pair of a run of four clamped pairs is requested at a chosen offset
from the expected end of loop 3. A probe has one of the outcomes of the interface note's table:

.. list-table::
   :header-rows: 1

   * - Fourth clamped request
     - What the bench sees
   * - one cycle or more before START takes effect
     - the fourth pair is played clamped, and STATUS shows ``running`` without ``abort``
   * - in the cycle in which START takes effect
     - the fourth pair is played clamped, STATUS shows ``running`` and ``abort`` without ``overrun``,
       and a frame end after 512 more pairs starts no loop
   * - one cycle or more after
     - the request is answered with zero, and STATUS shows ``running`` without ``abort``

The offset is counted from the request that lets loop 3 start plus the length of loop 1, and the probes
start at -24 and +24, which must give the first and third outcomes. They halve the interval until they
meet an offset of the second outcome, and then try the offsets one cycle before and after it, which
must give the first and third. The run fails when no offset keeps the abort. Loop 3 must have committed
in every probe except the one at -24, whose abort comes inside the loop's last phase, so that nothing
may be committed.

The RB-4 cases are part of ``test=clamp`` and not runs of their own, because a bench may have twelve
runs and rev B has twelve. Neither a phase end nor a frame end can be seen at the ports, so the bench
first locates both with probes that each begin with START:

* The waiting port counts a request in the cycle of the first frame end after START as one before the
  frame end, and STATUS bit 8 turns to half 1 at the 256th request after it. A request near the frame's
  last pair, followed by 255 more, shows on which side of the frame end it fell.
* An ABORT lets a request play when the request's cycle is not later than the ABORT's own. ABORT
  headers set against the request of a nonzero pair show in which request's cycle an ABORT acts. A
  factor of 0x2000 on both diagonals gives loop 1 the nonzero half 1 for these probes.
* ABORTs at chosen offsets from the frame's last pair show the last one that stops the loop before its
  spectral phase, which changes table 3 because alpha is 0x4000 in these cases. A loop right after START
  has no tail to read and ends its forward phase 3 cycles earlier, so the final probes use loop 2 after
  a commit, which starts at its frame end with the tail flag set, as loop 3 of the RB-4 cases does.

Each search halves an interval whose ends must give opposite outcomes. The cases then run in epochs
of their own, with the factor and g at 0, at the located cycle and one cycle later, and both outcomes
are checked, so a request that misses the cycle fails one of the two. The bench also checks that every
planned pair, ABORT header and request was taken at its planned edge.

.. list-table::
   :header-rows: 1

   * - Fourth clamped request
     - At the located cycle
     - One cycle later
   * - end of the forward phase
     - the spectral phase does not run (table 3 unchanged), STATUS shows ``abort`` without ``overrun``,
       and loop 3 commits nothing
     - the spectral phase runs (table 3 changed) before the loop stops
   * - frame end, sequencer idle
     - no loop starts (transform RAM unchanged), ``abort`` without ``overrun``
     - loop 3 starts and runs its first phase, whose stage 1 rewrites the transform RAM
   * - frame end that overruns
     - ``abort`` and ``overrun``, and loop 3 stops at the end of its forward phase (table 3 unchanged)
       without a commit
     - not run, because ``overrun`` and ``abort`` are set whether or not the cycles meet

In each case the pairs up to the fourth clamped one are compared as played, and every later request
must be answered with zero.

START and ABORT are followed by at least 256 zero answers before a committed half plays again, and a
reset as well. A zero answer also ends a run, so the ports show that no abort follows these events, but
not that they cleared the run count themselves. For the same reason a run count that only the played
pairs of a half reset, and not the zero answers of a waiting port, cannot be told apart at the ports.

The rev B runs passed sign-off's function groups on a patched copy of the sources
(``--only lock,design,bench,coverage,mutants``, out folder ``build/bench_work_revb4``). The twelve runs
took 7.9 s of simulation, the nine runs with requests measured a strobe-to-word count of 3, coverage
was 99.9% of lines and 99.8% of branches, and the mutant check caught 29 of 30 and 20 of 20 control
mutants, with the rev A survivor above. None of its 50 mutants lay in the clamp itself. The RB-1
probes found the abort kept at offset 7 and gave the first outcome at 6 and the third at 8.

With the RB-4 cases, the bench (``--only lock,design,bench``, out folder ``build/revb_bench_rb4``) took
11.2 s of simulation for the twelve runs, 6.2 s of it in ``test=clamp``, against 7.7 s and 3.3 s before
them. The frame end met the request sampled 1 edge after the frame's last pair, an ABORT acted in the
cycle of the request sampled 1 edge after its header, and the forward phase of loop 3 ended in the cycle
of an ABORT whose header came 4,699 edges after the frame's last pair (4,696 for a loop right after
START). While the cases were written, a copy of the bench that watched the engine's internal signals
showed the clamp abort in the cycle of the forward phase's end and in the cycle of the frame end.

The rev B runs were also tried on copies of the patched RTL with one fault each, in the simulator as
sign-off builds the bench. ``test=clamp`` failed on every one: START's clear given priority over the
clamp abort (no offset keeps the abort), the limit taken as reached at 28,672 (a run broken by a pair
at the limit aborts), the abort raised at the third clamped pair (the clipped workload aborts early)
and the clamp abort registered one cycle late (the abort also stays one cycle after the found offset).

Since none of the drawn mutants lies in the clamp, rev B's sign-off configuration plants faults of
its own, each of which must fail ``bench``. Each patch in ``tests/faults/`` changes ``eco/rtl.patch``,
and the patched copy of the sources is then made again from it, as for the real revision. The run
with ``--only lock,design,bench,faults`` (out folder ``build/revb_faults``) caught all four, each in
``test=clamp`` alone, and no other run failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``revb_clamp_limit``
     - the limit is 28,673
     - ``test=clamp``, limits case: a channel at -28,673 plays unclamped (``expected 4c009000, seen
       4c008fff``)
   * - ``revb_clamp_flag``
     - the clamped flag is decoded when a pair is packed and kept in a register of its own, which
       the zeroing of the prefetched pair leaves as it was
     - ``test=clamp``, limits case: after START the zero pairs of half 0 keep the flag of the clipped
       workload's last clamped pair, the fourth of them raises the abort, and STATUS shows it while the
       halves are staged
   * - ``revb_start_wins``
     - START's clear of ``abort`` wins over the clamp abort (design review RB-1)
     - ``test=clamp``, RB-1 cases: ``no request cycle between offsets 7 and 8 keeps the clamp abort
       against START``
   * - ``revb_clamp_abort_late``
     - the clamp abort enters only the abort flag and not the loop sequencer's abort request (design
       review RB-4)
     - ``test=clamp``, RB-4 cases: ``the spectral phase ran`` at the phase end and ``the first phase of a
       loop ran`` at the frame end

A run count that START does not clear is not among them, because no output shows it. After START the
port answers every request with zero until the first frame end and then plays the zero half 0, and each
of these answers ends a run, as the paragraph on START and ABORT above says. ``make revb-formal``
(``tb/formal/revb_run_clear.sh``, in CI) proves it on the patched drive port, from reset, on free inputs
and with the scaled words cut to free inputs. The run count feeds ``clamp_abort`` alone, so a port
without the clear by START and ABORT (``flush``) differs from the real one at that output only. The
proof adds a second count, written from the port's own without that clear, and shows that the abort
which it gives equals ``clamp_abort`` in every cycle. The same proof fails when its abort ignores whether
the played pair is clamped. It takes about 10 s. The fault stays out of sign-off's ``[[fault]]`` list,
where it could never be caught and would fail the faults check for good.

In the simulator's own four-state mode, rev B's ``test=overrun``, ``test=reset_mid`` and
``test=reset_min`` end with unknown drive words, as rev A's do. Sign-off runs the bench in two-state
Verilator, where they pass. The cause lies in the bench's stimulus, which is locked. These runs start
their last loop after loading only the window, twiddle and factor tables, so the reference, inverse and
spectrum words that the spectral phase reads are unknown in the SRAM model. The gain is 0 there, and the
drive product ``gain x c11`` is 0 x X, which four-state simulation takes as X. The X reaches the factor
table at ``d11``, then the inverse transform, output half 1 (word 0x100, written at cycle 32,363 of
``test=overrun``) and the first request that plays half 1 (request 737, cycle 38,264). The design plays
the same words whatever those tables hold, since the gain is 0: the runs pass with those tables filled
with random words under two seeds, with identical drive streams, and with a two-state SRAM model. With a
gain other than 0 and the tables never loaded, the drive would carry the SRAMs' power-up contents, which
the interface note leaves to the host to load first.

Rev C runs
----------

Rev C's RTL is rev B's with the patch in ``eco/revc``, and rev B's testbench, model and cases run on it
unchanged: the same twelve runs. The checks below are rev C's own.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - gate activity
     - ``make revc-gate-activity``
     - over ``test=workload`` after the reset, each macro clock pin pulses only at an access (chip select
       low at the pin), each input gate only after the port's enable, each capture gate only after the
       read flag, and each bank gate only after its ``<bank>_load``; prints every gate's enable rate
   * - four-state runs
     - ``make revc-four-state``
     - the twelve runs in four-state simulation; the three runs above fail there for the same cause and
       stand in ``signoff/pending`` as listed misses, and a listed run that passes fails the check
   * - wrapper proof
     - ``make revc-wrapper-proof``
     - rev C's SRAM wrapper equals rev B's at its read outputs in every cycle after the clear, by
       k-induction, with both ports, full width, a memory model that tracks one free address, and
       ``scan_en`` at 0; the same proof fails on a capture gate keyed on the chip select (RC-1)
   * - unit proofs
     - ``make revc-unit-proof``
     - every changed unit but the wrapper equals rev B's unit, with ``scan_en`` at 0 (RV-4)
   * - reset from an unknown state
     - ``make revc-reset-x``
     - as rev A's, on rev C's RTL
   * - scan shift, floorplan, clock report, clock margin
     - ``make revc-scan-shift``, ``revc-check-floorplan``, ``revc-clock-report``, ``clock-margin
       CLOCK_MARGIN_LEVEL=revc``
     - as rev A's, on rev C's final layout
   * - proof from RTL to gates
     - ``make rtl-proof-revc``
     - the synthesized and the final netlist equal rev C's RTL

Rev C's sign-off plants three faults. ``revc_macro_gate_open`` opens every wrapper's port 0 macro gate
in every cycle; the bench passes on it and the gate activity check fails, with each of the ten macros
pulsing in 175,830 of 211,683 cycles without an access. ``revc_capture_on_select`` keys the capture
gates on the chip select; every bench run fails. ``revc_test_enable_low`` ties the test enable of one
input gate low in the netlist that the scan shift check writes from the final layout, and the shift
check fails.

The gate activity check counts a bank's pulses against its own ``<bank>_load``, so for the bank gates it
can only show a gate whose test enable or clock path is broken. A bank's registers load in every pulse,
so a bank gate stuck open changes what the bank holds, which the bench and the unit proofs see. The four
unit gates have no separate access signal and are held to their own enables.

Mutants in rev C (sign-off run signoff_10_revc): 27 of 30 and 20 of 20 are caught, against bars of 26 and
14. Besides rev B's survivor in the reply buffer's credit sum, two survive. One holds ``push`` at 1 in the
load of a response FIFO word, which then also loads while the slot is free and unread, so only power
changes. The other feeds the readback select bank of the table access an inverted clock, so it loads the
same held request half a cycle early. Neither shows at a port in any run, and the sign-off command did not
try them for equivalence, because it cannot model the latch of the clock gate cell. An earlier draw, on
the sources before the rsqrt threads moved into blocks of their own, also left a reset held off in the
drive word's load and the bad header check dropped from the link receiver's payload start; both are
listed here as weak spots of the bench, since the second may change what a malformed header does.


Rev C's transform engine and drive synthesizer, which the equivalence checker leaves undecided against
rev B's, are proved equal by two further methods on the open formal tools: from any state the two units
share with reset released (``make revc-unit-proof-common-state``, 36 s), and from power-up through reset
with rev B's bits tracked as known or unknown (``make revc-unit-proof-invariant``, 2 min 41 s). Each has a
budget of 2,000,000 solver conflicts against a largest use of 67,309, so load cannot change its outcome,
and each fails on a copy with one address bit inverted. Both run in CI. The methods, their limits and what
they leave out are in ``doc/revc_unit_proofs.rst``. The checker's own run stays in ``make signoff`` with its
two listed misses.

Rev C1 runs
-----------

Rev C1's bench and model are patches on rev C's (``eco/revc1``), and its cases are written by the patched
model's generator into ``tests/cases/revc1``. The bench keeps its twelve runs:

* every STATUS read, in every run and in test mode, checks bits 15:12 for the code 1 and bits 11:9 for 0,
* the limits epoch plays single pairs at exactly 24,576 and -24,576 (not clamped) and one step beyond
  (clamped) on each channel, and pairs between the two limits of each sign on each channel,
* the clamp run plays the model's clamp case at a drive scale of 100.0, whose run of four is clamped only
  under the new limit.

The limits epoch also plays four runs of four pairs at pairs 24 to 39, each with one channel at exactly
24,576 or -24,576 and the other small, one run for each channel and sign. None of these pairs is clamped,
so STATUS is read after each run and must show no abort. A clamp that compares with ``>=`` plays the same
words there and differs only in its flag, which the planted fault ``revc1_clamp_at_limit`` does. Every
pair of the commit epoch's run of four is one step beyond the limit on one channel.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench on rev C1's RTL (sign-off ``bench``)
     - 12 of 12 runs pass, loop 16,742 cycles, drive latency 3
   * - ``make revc1-model-check``
     - model checks pass, cases up to date
   * - coverage, mutants
     - 99.898% of lines, 99.731% of branches, 27 of 30 and 20 of 20 in control
   * - planted fault, clamp left at 28,672
     - the clamp run fails (``expected 6000e250, seen 6018e250``)
   * - planted fault, code left at 0
     - all twelve runs fail on the STATUS code
   * - planted fault, clamp compared with ``>=``
     - the clamp run fails (``a run of four at the limit ending at pair 27``, STATUS shows the abort)
   * - rev C's RTL under rev C1's bench
     - all twelve runs fail on the code, and the clamp run on the clamp word too
   * - proof of the synthesized netlist against the RTL (``make rtl-proof-revc1-synth``)
     - EQUIVALENT
   * - reset check from an unknown state (``make revc1-reset-x``)
     - pass, 17 runs

Not met: the runs together take about 56 s on one core, over the 40 s that the bench aims at, most of it
in rev B's clamp scenarios. With the ``>=`` fault, pair 23 (exactly at the limit on both channels) joins
the first run of four, so the abort comes one pair early; the fault is still caught. Rev C1's final
netlist is held to its RTL by proof and by sign-off's gate-level runs (release 1.2).

Rev D runs
----------

Rev D runs rev C1's bench, model and cases unchanged: its function is rev C1's with four port faults
mended (interface note, Rev D), which the bench does not reach, and the bench passes the clock period from
the design's description (10.0 ns). Checks of our own cover what the bench does not reach.

* The response link is proved against rev C1's, sequentially from reset (``make revd-link-proof``,
  SymbiYosys, k-induction over 4 cycles with lemmas that pair rev D's FIFO count and skid flag with rev
  C1's FIFO count). Every output of the unit is compared in every cycle, with ``rst_n`` free after the
  first edge and ``scan_en`` at 0. The proof assumes that no readback word is pushed into a full FIFO,
  which the readback credit proof of rev A's unit (``make formal``) shows for the same counting, and that
  proof was not run on rev D's unit. A cover task shows the skid register handing its word on and full
  behind seven words, and a skid flag that clears under its held word fails at ``rsp_data`` at step 13.
* An extra bench, ``tb/revd_extra_tb.sv`` (``make revd-extra-bench``, 15 runs, two-state from a random
  start). Its first two runs change the drive scale between a pair's fetch and its strobe and read back
  under long ``rsp_ready`` stalls, and were written by the author of rev D's RTL changes. The other 13
  were written from the interface note by an engineer who did not write the port mends, and each was seen
  to fail on the released rev D where it can (``ring_load_readback``, ``idle_port_strobes``,
  ``idle_port_slow`` and ``slow_requests`` pass there, since the released level gets those cases right):

  - ``packet_order``: a STATUS straight behind the pair that ends frame 1, with the pairs paced by the ring
    guard, sees ``overrun`` and ``abort``. ``packet_order_abort``: an ABORT behind a held pair takes effect
    only after it, so three requests made meanwhile play half 1's pairs.
  - ``ring_load_order``: 31 pairs, a ring LOAD of 239 words from word 333, and 82 pairs back to back, then
    every ring word against the stream order. ``ring_load_readback``: a READBACK straight behind a ring
    LOAD returns the LOAD's words.
  - ``scale_pair``: a SET_SCALE payload at each edge from R - 2 to R + 12 around a request sampled at R,
    and every played pair has both channels at one scale.
  - ``idle_port``, ``idle_port_status``, ``idle_port_load``: no drive request, a loop waiting for its half,
    and an ABORT, STATUS or LOAD behind held words, which must be taken within 16,384 + 2,048 cycles, with
    ``in_ready`` never low longer, ``overrun`` and ``abort`` set and no commit.
  - ``idle_port_strobes``, ``idle_port_slow``, ``slow_requests``: requests 36 to 40, 5,000 and 17,000 cycles
    apart, and the waiting loop is not stopped and commits. ``slow_then_stop``: requests 20,000 cycles
    apart and then none, and the held words pass 40,000 to 42,048 cycles after the last request.
    ``first_interval``: 100,000 idle cycles before START, then one drive request during a loop's wait, and
    the stop must come at twice the running cycles from reset to that request (38,170 cycles after it,
    against 38,150 to 38,166 and 2,048 cycles of margin).

  Four planted faults in rev D's sign-off configuration each undo one mend, and each fails the extra
  bench (``revd_escape_overtakes``, ``revd_load_overtaken``, ``revd_scale_split``,
  ``revd_wait_unlimited``). ``scale_pair`` accepts either scale for the pair at the change, so no run
  holds the exact edge of the interface note.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench on rev D's RTL (sign-off ``bench``)
     - 12 of 12 runs pass, loop 16,742 cycles, drive latency 3 at every strobe
   * - gate-level runs on the synthesized and final netlists (sign-off ``gatesim``)
     - 24 of 24 pass
   * - coverage
     - 2 lines and 3 branches uncovered: the two unreachable ``default`` arms that rev C1 has too, and the
       LITERAL's wait for a free sample slot, which cannot occur since the escape leaves the input buffer
       only with the slot free
   * - mutants
     - 27 of 30 and one proved equivalent by sign-off, 20 of 20 in control
   * - planted fault ``revd_skid_drop``
     - the locked bench's ``backpressure`` run fails (no reply within 60,000 cycles), and the response
       link proof fails at ``rsp_data``
   * - planted fault ``revd_scale_early``
     - missed by the locked bench; the extra bench's ``scale_switch`` run fails (``pair 4, prefetched
       before the scale of 2.0: expected 03ccfe18, played 0798fc30``)
   * - planted faults ``revd_escape_overtakes``, ``revd_load_overtaken``, ``revd_scale_split``,
       ``revd_wait_unlimited``
     - each fails the extra bench (``packet_order``, ``ring_load_order``, ``scale_pair`` and the
       ``idle_port`` runs)
   * - response link proof (``make revd-link-proof``)
     - PASS, cover PASS, the skid fault FAIL as expected; the word 3 mutant PASS (equal outputs) and its
       bad input FAIL as expected
   * - readback select mutant proof (``make revd-readback-select-proof``)
     - PASS (equal outputs), and FAIL as expected without the start rule
   * - extra bench on rev D's RTL
     - 15 of 15 runs pass

The two surviving mutants are of the kind that rev C left too. One inverts a clock gate's clock pin in the
gate model, at the readback select bank of the table access, which then loads the same held request half
a cycle early. ``make revd-readback-select-proof`` (``tb/formal/revd_readback_select_top.sv``) proves the
mutant's table access equal to rev D's at every output by k-induction: its select bank differs only from
the falling edge of a readback's start cycle to the next rising edge, when no read can be taken, since a
readback starts only while none is active. The proof assumes that rule of the response link (which the
readback credit proof shows for rev A's units, and which was not proved on rev D's), and a reset and
readback command that change only at a rising edge, as the reset synchronizer's last flop and the response
link's registers drive them. Without the start rule (``start_while_active``) the mutant's RAM request
differs at step 7. The other holds
the response FIFO's push high in the enable of word 3's bank gate, so that the word loads in cycles
without a push while the write pointer stands on it. In rev D the FIFO proper never holds eight words
(the eighth stands in the skid register, and the FIFO pops whenever the skid register is empty), so the
slot under the write pointer is free or holds a copy that the skid register has already taken. The
response link proof has a task for this mutant (``free_word_load``): with word 3's gate enable left out of
the lemmas and the skid register's FIFO slot left out of the word comparison, it proves the mutant's
outputs equal to rev C1's by k-induction, under the same readback credit assumption. The same task's bad
input, word 3 loading at every edge (``word_always_load``), fails at ``rsp_data`` at step 15. The mutant
therefore cannot be caught at the unit's ports, and no bench run can kill it; under their assumptions
neither can the first. Both stay survivors in sign-off's count, which runs the locked bench alone.

The third survivor holds the request interval bank's gate open, so the interval between drive requests
also counts while ``running`` is 0 and wraps instead of stopping. The locked bench never lets a loop wait
for its half with a held word, so the wait limit is out of its reach. The extra bench's ``first_interval``
run leaves the engine idle before START, makes one drive request during a loop's wait and checks the
stop against the limit that the interval from reset sets, and it fails on this mutant. The mutant figures
are from rev D's sign-off run with its port mends (run record signoff_13_revd).
