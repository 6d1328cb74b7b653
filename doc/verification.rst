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
   * - readback credit
     - ``tb/formal/readback_credit.sh``
     - a proof of the reply buffer bound below, a cover that the bound is reached, and a wrong bound of 7
       that must fail

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules. One survives in rev A, and it changes no
output of the engine:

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

Rev B test plan
---------------

The drive-limit clamp is not built in rev A. Its bench runs will cover:

* a pair beyond seven eighths of full scale on either channel is played clamped to that level;
* four clamped pairs in a row raise the abort, three do not;
* a run of four that spans a commit, and one that spans a half switch, raises the abort, because the
  count follows the played pairs and not the fetch order;
* clamped pairs 254 and 255 of one half, an unclamped pair 0 of the next and clamped pairs 1 and 2 raise
  no abort;
* the strobe-to-word count stays 3 at every request with the clamp in.
