Interface specification
=======================

The engine ``psd_engine`` takes accelerometer sample pairs on a valid/ready input link, closes a
two-input, two-output random-vibration control loop once per frame, and plays the corrected drive one
pair per strobe on the drive port. Configuration packets share the input link with the samples, and
replies leave on a valid/ready response link. This note gives what is seen at the ports and in the
memories, fully enough to verify the design from. Numbers here are binding. The arithmetic of every
step is given in the section on arithmetic, bit for bit, and the reference model follows it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 75 MHz (13.333 ns)
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 25 MHz, used only while ``test_mode`` is 1
   * - ``rst_n``
     - in
     - 1
     - Reset, active low
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` and hands the reset to the tester
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs
   * - ``in_valid``
     - in
     - 1
     - Input link, word valid
   * - ``in_ready``
     - out
     - 1
     - Input link, engine ready
   * - ``in_data``
     - in
     - 32
     - Input link word
   * - ``drv_strobe``
     - in
     - 1
     - Drive request
   * - ``drv_data``
     - out
     - 32
     - Drive pair
   * - ``rsp_valid``
     - out
     - 1
     - Response link, word valid
   * - ``rsp_ready``
     - in
     - 1
     - Response link, receiver ready
   * - ``rsp_data``
     - out
     - 32
     - Response link word

A sample or drive pair carries channel 0 in bits 15:0 and channel 1 in bits 31:16, both in two's
complement.

Every input except ``rsp_ready`` is captured in a flip-flop with no logic ahead of it, and every output
comes straight from a flip-flop. ``rsp_ready`` drives the load enable of the response output register
directly, because a registered ready cannot give a valid/ready output stage that both keeps every word
and accepts a word in each cycle. Its input budget covers that path.

Clocks and modes
----------------

One clock multiplexer selects ``scan_clk`` when ``test_mode`` is 1 and ``clk`` otherwise. Every register
and every SRAM clock pin is on the multiplexed clock, so the design has one functional clock domain and
no functional crossing. In functional use ``test_mode`` and ``scan_en`` must be held at 0.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer. The internal reset is asserted just after the second
rising edge of ``clk`` that samples ``rst_n`` low, and released just after the second edge that samples
it high. A transfer on a port at that second edge or earlier is a normal transfer, and its word is
dropped by the reset if it has not been acted on yet (see below). The clock must run during reset.

* The minimum reset length is 4 cycles of ``clk``. Two cycles pass through the synchronizer, and two
  more clear the enables of the SRAM input registers, which are cleared synchronously.
* While the reset is asserted inside the engine, ``in_ready`` and ``rsp_valid`` are 0 and ``drv_data`` is
  0. No port accepts a transfer, and no drive request is answered with anything but zero.
* Every register, handshake and state machine returns to idle. The registers of the table below take
  their reset values. The contents of the ten SRAMs survive a reset.
* Registers that drive SRAM address, data and mask pins have no reset. Chip select and write enable are
  cleared synchronously. Because the reset is also asserted at a clock edge, every register that feeds an
  SRAM request clears at the same edge, and a write that is in flight completes with a consistent address
  and data, or does not take place.
* ``in_ready`` rises within 4 cycles after the internal reset is released. The first word may be
  offered in any cycle, including the first cycle after the reset ends.
* A reset empties the input buffer and the request register. Words that had transferred on the link but
  had not been acted on are lost, so a LOAD cut by a reset leaves a prefix of its payload written and the
  rest of the table unchanged.
* In test mode the synchronizer is bypassed and ``rst_n`` acts directly.

Input link
----------

A word transfers at a rising edge of ``clk`` at which ``in_valid`` and ``in_ready`` are both 1. The
sender may hold ``in_valid`` high with new data in every cycle. Because ``in_ready`` comes from a
flip-flop, the link keeps an input buffer of 4 words. The decoder keeps the word that stalls (a LOAD
header waiting for the idle sequencer, a READBACK or STATUS while the request register is full, a pair
held by the ring guard), and up to 4 more words can transfer after it before ``in_ready`` falls. They are
held in the buffer and acted on in order. In rev D a packet that takes effect at once does so when its
header is decoded, which is after every pair ahead of it has been written to the ring and every LOAD
ahead of it has written its last word.

* A word other than 0x8000_8000 is a sample pair. It is written to the input ring.
* The word 0x8000_8000 is always an escape. The next word is a header, and a configuration packet
  follows.
* A sample pair of the value 0x8000_8000 (both channels at negative full scale) is sent as the LITERAL
  packet. Two clipped pairs in a row are therefore never taken for a packet, and no sample can be taken
  for a header.

Header fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:26
     - Check pattern, 6'b101101
   * - 25:23
     - Opcode
   * - 22:19
     - Table identifier
   * - 18:10
     - Start address
   * - 9:0
     - Count of words, 0 to 512

A header whose check pattern is wrong is malformed, and so is a LOAD or READBACK header whose count is
above 512 or which names a table above 9. Other opcodes ignore the table and count fields. The escape and
the header of a malformed packet are dropped, the status bit ``bad_packet`` is set, and no payload is
consumed, so the words that follow are read as samples and escapes again.

Opcodes:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Payload
     - Reply
     - Takes effect
   * - 0
     - LITERAL
     - none
     - none
     - at once, the pair 0x8000_8000 enters the ring
   * - 1
     - LOAD
     - count words
     - none
     - when the loop sequencer is idle
   * - 2
     - READBACK
     - none
     - header and count words
     - when the loop sequencer is idle
   * - 3
     - SET_GAIN
     - 1 word
     - none
     - when the loop sequencer is idle
   * - 4
     - SET_SCALE
     - 1 word
     - none
     - at once
   * - 5
     - START
     - none
     - none
     - when the loop sequencer is idle and no aborted loop is still running
   * - 6
     - ABORT
     - none
     - none
     - at once
   * - 7
     - STATUS
     - none
     - header and 2 words
     - at once, or after a held READBACK

* LOAD writes payload word i to word (start + i) mod 512 of the named table. Payload words are data, so
  a payload word of 0x8000_8000 is not an escape. A LOAD waits until the sequencer is idle and no earlier
  READBACK or STATUS is still held or replying, so a READBACK that precedes a LOAD in the stream returns
  the old contents. Loads and readbacks move one word every two cycles. A LOAD that arrives while a
  loop runs holds ``in_ready`` low until the sequencer is idle. This is at most one loop, about 17,000
  cycles or 220 sample pairs at the fastest frame rate of one frame in 20,000 cycles, after the loop's
  wait for its output half (see Drive port).
* READBACK and STATUS are accepted at once into one request register, so samples keep flowing while a
  loop runs. A READBACK executes when the sequencer is idle. A STATUS replies at once unless a READBACK is
  held or replying, which it then follows. A second READBACK or STATUS that arrives while the request
  register is full holds ``in_ready`` low until the first has started its reply.
* SET_GAIN payload: bits 15:0 loop gain ``g`` (unsigned), bits 31:16 averaging constant ``alpha``
  (unsigned, alpha/65536 is the weight of the new periodogram).
* SET_SCALE payload: bits 15:0 drive scale, unsigned with 8 fractional bits (0x0100 is 1.0).
* START waits until the sequencer is idle. An abort stays latched until the loop that it stops has
  returned to idle, so a START that follows an ABORT closely cannot let the stopped loop commit. START
  then clears ``abort``, ``overrun``, ``bad_packet``, every written flag and the pair counter, restarts the
  random-phase generator, and sets ``running``.
* ABORT sets ``abort`` at once. The drive port answers every request with zero from then on, and the loop
  stops at its next phase boundary without committing. In rev D an ABORT behind pairs that the ring guard
  holds takes effect once they are written, which can be at the end of the loop's wait for its output
  half (see Drive port).

Registers set by packets:

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset value
     - Set by
   * - ``running``
     - 1
     - 0
     - START
   * - ``abort``
     - 1
     - 0
     - ABORT, overrun; cleared by START
   * - ``overrun``
     - 1
     - 0
     - a frame end while a loop runs, or in rev D the end of a loop's wait limit (see Drive port); cleared
       by START
   * - ``bad_packet``
     - 1
     - 0
     - a malformed header; cleared by START
   * - ``g``
     - 16
     - 0
     - SET_GAIN
   * - ``alpha``
     - 16
     - 0
     - SET_GAIN
   * - drive scale
     - 16
     - 0x0100
     - SET_SCALE

``g``, ``alpha`` and the drive scale keep their values through START and ABORT.

Response link
-------------

A word transfers at a rising edge at which ``rsp_valid`` and ``rsp_ready`` are both 1. ``rsp_valid``
never falls without a transfer, and ``rsp_data`` does not change while ``rsp_valid`` is 1 and
``rsp_ready`` is 0. A reply is the request's header word, unchanged, followed by its payload words in
order. Replies never interleave.

STATUS reply words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 1
     - 0
     - ``running``
   * - 1
     - 1
     - ``abort``
   * - 1
     - 2
     - ``overrun``
   * - 1
     - 3
     - ``bad_packet``
   * - 1
     - 4
     - a loop is active
   * - 1
     - 5
     - tail written flag
   * - 1
     - 6
     - output half 0 committed
   * - 1
     - 7
     - output half 1 committed
   * - 1
     - 8
     - output half that the next request plays. It changes at the request that plays pair 255 of a half,
       and it is 0 while the port waits after reset, START or ABORT.
   * - 1
     - 11:9
     - 0
   * - 1
     - 15:12
     - revision code, 0 in rev C and every earlier revision, 1 in rev C1 and rev D
   * - 1
     - 31:16
     - committed loops since reset, wrapping (START does not clear it)
   * - 2
     - 15:0
     - cycles of the last loop, saturating at 65535
   * - 2
     - 31:16
     - most cycles of any loop since START, saturating

START clears word 2 bits 31:16 and keeps bits 15:0. A loop that stops without a commit (ABORT, overrun
or clamp abort) changes neither field.

Software reads the revision code to learn which drive limit the part applies. The code is set in metal
and does not change at reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Drive limit
     - Parts
   * - 0
     - 28,672 (none in rev A)
     - rev A, rev B, rev C
   * - 1
     - 24,576
     - rev C1, rev D
   * - 2 to 15
     - 24,576
     - later metal revisions of rev C1's or rev D's base

The code names the drive limit and nothing else. Rev A, which has no clamp, also reads 0, and rev C1 and
rev D both read 1, so the chip's own identification must tell rev A and rev B from rev C, and rev C1 from
rev D.

Frames and the loop
-------------------

Every accepted sample pair is written to the input ring at the write pointer, which advances by one and
wraps at 512. Only reset clears the write pointer. While ``running`` is 0, samples are written but no
frame ends are counted.

After START the first frame end comes when 512 new pairs have been written, and every further frame end
256 pairs later. The frame is the last 512 pairs. Frame index n (0 to 511) is ring word (base + n) mod
512, where the base is the write pointer just after the frame's last pair. The frame end is signalled in
the cycle after the edge that writes that pair into the ring. A last pair that transfers at edge T, with
nothing ahead of it in the input buffer, signals its frame end in the cycle from edge T + 3 to T + 4.

A frame end starts a loop when ``running`` is 1, ``abort`` is 0 and the sequencer is idle. A frame end
while a loop runs is an overrun: ``overrun`` and ``abort`` are set, and that frame starts no loop. A loop
runs these phases in order, and returns to idle after the last or when an abort stops it at a phase
boundary:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
   * - tail and stage 1
     - tail move into the target output half, and the first forward stage read from the ring through the
       analysis window
   * - forward
     - stages 2 to 9 of the forward transform
   * - spectral
     - unpack, averaging, error, correction, factor
   * - synthesis
     - random-phase vectors and Hermitian packing
   * - inverse
     - 9 stages of the inverse transform
   * - overlap
     - synthesis taper, overlap-add into the target half, tail taper, commit

The loop time is counted from the cycle in which the frame end is signalled to the cycle after the
commit, in which the drive port sees the half committed. STATUS word 2 reports it. It is at most 20,000
cycles with two MAC lanes.

After a frame end that starts a loop, a new pair with frame index j (the j-th pair after the frame end,
j from 0 to 255) is accepted only once stage 1 has read frame indices j and j + 256. A burst of pairs at
the frame end is therefore held off with ``in_ready`` low instead of overwriting the frame. Stage 1 starts
only after the loop's wait for its output half (see Drive port), so during that wait every pair after the
frame end is held.

Drive port
----------

A drive request is a rising edge of ``drv_strobe`` as sampled by its input flip-flop. ``drv_data`` takes
the requested pair at the third rising edge of ``clk`` after the edge at which the strobe is sampled
high, at every request, in both revisions. It holds that pair until the next request's pair, and only
reset clears it in between. Requests must be at least 16 cycles apart.

The output RAM holds two halves of 256 pairs. The drive port plays a half for exactly 256 requests and
then the other half, so no pair is repeated or dropped whatever the timing of the input frames.

* The port keeps one prefetched pair, already scaled and saturated, read from the output RAM with
  priority over the loop.
* A half is committed by the loop that wrote it. The committed flag is cleared when the port has fetched
  the half's last pair, and by START, ABORT and reset. A half that is neither committed nor being played
  is free.
* When the port fetches pair 0 of a half, it latches whether that half is committed. A half that was not
  committed then is played as zeros for all of its 256 requests.
* After START the port answers every request with zero until the first frame end. It then enters half 0,
  which is not committed and plays zeros, and the first loop writes half 1. Loops write halves 1, 0, 1, 0
  and so on.
* A loop's tail move writes its target half only when that half is free, and the first phase waits for
  that. In rev D the wait has a limit. If the input link is not empty (a word stands in its buffer or
  decoder, such as a pair held by the ring guard or a packet waiting for the idle sequencer) in every
  cycle of the wait limit, and no drive request comes in that time, the loop stops as at an overrun:
  ``overrun`` and ``abort`` are set and nothing is committed. The wait limit is 16,384 cycles, or twice
  the interval between the last two drive requests if that is longer, and a drive request starts the
  count again. The interval counts only cycles in which ``running`` is 1, counts from reset up to the
  first request, and stops at 2,097,151 cycles. The abort frees the half, so the stopped loop's tail move
  and stage 1 then run, the held pairs pass as stage 1 reads the frame, and the sequencer is idle again
  about 600 cycles later.
* While ``abort`` is 1 or ``running`` is 0, every request is answered with zero. After an ABORT the port
  waits as after START.
* Each channel of a played pair is sat16((x * scale + 128) >>> 8).

Rev B adds a drive-limit clamp to every played pair:

* Each channel of a played pair is limited to -28,672 to 28,672 (seven eighths of full scale). Rev C1
  limits it to -24,576 to 24,576 (three quarters of full scale), so a channel above 24,576 plays as
  24,576 (0x6000) and one below -24,576 as -24,576 (0xA000). A pair is clamped when either channel was
  beyond the limit before the clamp. A channel at the limit plays unchanged and is not clamped.
* Whether a pair is clamped is decided at the request that plays it, from the same pair, so half
  switches and commits neither break nor fake a run. A zero answer is an unclamped pair.
* The request that plays the fourth clamped pair in a row plays it clamped. If its strobe is sampled at
  edge S, it raises the abort in the cycle from S + 2 to S + 3, with the same effect as an ABORT packet
  acted on in that cycle (STATUS ``abort`` 1). Every later request is answered with zero, the loop stops
  at its next phase boundary and nothing is committed.
* Reset, START and ABORT set the count of clamped pairs in a row to 0.
* The strobe-to-word count stays 3 at every request.

Memories
--------

Ten SRAMs of 512 words by 32 bits. The table identifier is the number used by LOAD and READBACK.

.. list-table::
   :header-rows: 1

   * - Table
     - Instance
     - Contents (bin k from 0 to 255)
   * - 0
     - ``u_ring_ram``
     - input ring, sample pairs as received
   * - 1
     - ``u_transform_ram``
     - complex words, real in 15:0 and imaginary in 31:16
   * - 2
     - ``u_coef_ram``
     - words 0 to 127 analysis window, word m = {w[2m+1], w[2m]}; words 128 to 255 synthesis taper,
       word 128+m = {t[2m+1], t[2m]}; word 256+k twiddle, cosine in 15:0 and sine in 31:16
   * - 3
     - ``u_spectrum_ram0``
     - word k S11, word 256+k S22, 32 bit
   * - 4
     - ``u_spectrum_ram1``
     - word k Re S21, word 256+k Im S21, 32 bit
   * - 5
     - ``u_reference_ram``
     - word k {R22, R11}, word 256+k {Im R21, Re R21}
   * - 6
     - ``u_factor_ram``
     - word k {L22, L11}, word 256+k {Im L21, Re L21}
   * - 7
     - ``u_inverse_ram0``
     - word k Z11, word 256+k Z12, each {imaginary, real}
   * - 8
     - ``u_inverse_ram1``
     - word k Z21, word 256+k Z22
   * - 9
     - ``u_output_ram``
     - words 0 to 255 half 0, words 256 to 511 half 1, drive pairs

The window w[n] and the taper t[n] are unsigned with 16 fractional bits and symmetric (w[n] = w[511-n]),
so only n from 0 to 255 are stored. Twiddles are signed with 15 fractional bits, about 32767 cos(2 pi
k/512) and 32767 sin(2 pi k/512). R11, R22, L11 and L22 lie in 0 to 32767. Every other 16-bit field is
signed. The hardware uses the tables as loaded.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - LOAD, SET_GAIN or START against a running loop
     - held with ``in_ready`` low until the sequencer is idle
   * - READBACK or STATUS against a running loop
     - accepted at once into the request register, READBACK replies when the sequencer is idle
   * - READBACK still replying when a frame end starts a loop
     - the reply pauses while the loop runs and resumes when the sequencer is idle. The words read after
       the loop started show its results.
   * - sample write against stage 1 on the ring
     - the write has priority, stage 1 waits a cycle; the ring guard keeps them on different words
   * - drive prefetch against tail move or overlap-add on the output RAM
     - the prefetch has priority; the loop works only on a free half, which the port does not read
   * - READBACK of the ring or output RAM while samples arrive or the loop writes
     - each word is read as the table stands when the read is made, so pairs that follow the READBACK in
       the stream can be returned
   * - LOAD or READBACK of the ring or output RAM against samples or drive requests
     - samples and drive requests have priority, the table access waits. In rev D no word behind a LOAD
       leaves the input buffer before the LOAD's last word is written.
   * - transform RAM, read port and read/write port
     - no read is made of a word that is written in the same cycle; each phase owns both ports
   * - ABORT at any phase
     - the phase completes, the next does not start, nothing is committed, the written flags clear
   * - START after ABORT
     - START waits until the stopped loop is idle, then clears the abort
   * - drive request at a half switch
     - the request plays pair 0 of the new half, or zero if that half was not committed when its pair 0
       was fetched
   * - frame end while a loop runs
     - overrun, abort, no new loop
   * - frame end or ABORT in the cycle of a commit
     - the loop still runs in that cycle, so a frame end there is an overrun. The commit counts in STATUS
       word 1 bits 31:16 and in word 2, and the abort clears the committed flag, so the half plays zeros.
   * - rev B: fourth clamped request in the cycle in which a waiting START takes effect
     - the clamp abort wins: START sets ``running`` and clears ``overrun``, ``abort`` stays 1, and START
       must be sent again
   * - rev B: fourth clamped request one cycle before a waiting START takes effect
     - ``abort`` is set and START clears it one cycle later, as with ABORT followed by START
   * - rev B: clamped pair due in the cycle after START takes effect
     - START's flush answers the request with zero, so the run ends without an abort
   * - rev B: fourth clamped request in the cycle in which a phase ends
     - as ABORT in that cycle: the next phase does not start and the sequencer is idle
   * - rev B: fourth clamped request in the cycle of a frame end, sequencer idle
     - as ABORT in that cycle: the frame end starts no loop
   * - rev B: fourth clamped request in the cycle of a frame end that overruns
     - ``abort`` 1 and ``overrun`` 1, the loop stops at its next phase boundary

Rev C and rev C1
----------------

Rev C behaves as rev B at every port. Rev C1 differs from rev C at the ports in two places only:

* The drive word. A channel above 24,576 or below -24,576 plays as 24,576 or -24,576 and counts as
  clamped, where rev C clamps only above 28,672 or below -28,672. A run of four pairs with a channel
  between the two limits therefore raises the clamp abort in rev C1, while rev C plays them unchanged.
* STATUS word 1 bits 15:12, which read 1 in rev C1 and 0 in rev C.

Everything else, timing and pins included, is rev C's. The rev B rows of the table of requests that meet
apply to rev C and rev C1 alike.

Rev D
-----

Rev D is rev C1 at 100 MHz. Its pins are rev C1's, and it differs from rev C1 at the ports only in
these:

.. list-table::
   :header-rows: 1

   * - Item
     - Rev C1
     - Rev D
   * - ``clk`` period
     - 13.333 ns (75 MHz)
     - 10.0 ns (100 MHz)
   * - input budget, every functional input
     - 6.7 ns from the mean clock arrival
     - 5.1 ns
   * - output budget, every functional output
     - 7.3 ns from the mean clock arrival
     - 5.5 ns
   * - ``rsp_ready``
     - load enable of the response output register and, through the FIFO's pop, of its pointers and count
     - load enable of the response output register and of a skid register beside it
   * - STATUS word 2, cycles of the last loop and most cycles of any loop
     - 16,742 on the workload
     - the same count; the loop takes 167.4 us where rev C1 takes 223.2 us
   * - STATUS word 1 bits 15:12
     - 1
     - 1, the same drive limit
   * - a packet behind a pair that the ring guard holds
     - can be acted on before that pair is written
     - acted on after it, in order
   * - pairs straight behind a LOAD of the ring
     - can be written before the LOAD's last words, which then overwrite them
     - held until the LOAD's last word is written
   * - SET_SCALE taking effect between the two channel products of a fetched pair
     - channel 0 at the old scale and channel 1 at the new one
     - both channels at the scale taken with channel 0
   * - a loop waiting for its output half with no drive request
     - the input link stays held for as long as no request comes
     - the loop stops as at an overrun after its wait limit (16,384 cycles, or twice the request interval)
       with a word held and no request

The skid register holds the word that follows the one on ``rsp_data`` when ``rsp_ready`` is low, and counts
against the response FIFO's depth of eight. ``rsp_valid`` and ``rsp_data`` are rev C1's in every cycle, and
a word is taken in each cycle in which ``rsp_valid`` and ``rsp_ready`` are both 1, as before. Every other
input is still captured in one flip-flop, and every output still comes straight from one.

A new drive scale applies to the first pair that the drive port fetches after the SET_SCALE packet takes
effect, as in rev C1. The pair already fetched plays with the scale it was fetched with, on both channels.
The request whose strobe is sampled at edge R fetches the pair of the next request, which takes the scale
that stands after edge R + 6. A SET_SCALE payload that transfers at edge R + 4 or earlier, with nothing
ahead of it in the input buffer, therefore applies to that pair, and one at R + 5 or later does not.

Arithmetic
----------

``>>>`` is an arithmetic shift to the right (rounding towards minus infinity). sat16 clamps to -32768 to
32767 and sat32 to -2^31 to 2^31-1. rnd(x, s) = (x + 2^(s-1)) >>> s. bitrev9 reverses the 9 bits of a
word address.

Stage 1 window. Frame pair n gives the complex sample x[n] with real part rnd(ch0 w[n], 16) and
imaginary part rnd(ch1 w[n], 16).

Forward transform. Radix-2 decimation in frequency, in place, natural order in and bit-reversed order
out. Stages s = 0 to 8 use the span h = 256 >> s. For each group base g = 0, 2h, 4h and so on, and
j = 0 to h-1, the butterfly takes a = word g+j and b = word g+j+h with the twiddle k = j << s
(cosine c, sine s):

* a' = (rnd(ar + br, 1), rnd(ai + bi, 1))
* d = a - b, with 17-bit parts
* b' = (sat16(rnd(dr c + di s, 16)), sat16(rnd(di c - dr s, 16)))

Stage 0 takes a = x[j] and b = x[j+256] from the ring and writes words j and j+256.

Inverse transform. Radix-2 decimation in time, bit-reversed order in and natural order out. Stages
s = 0 to 8 use the span h = 1 << s and the twiddle k = j << (8 - s):

* t = (rnd(br c - bi s, 15), rnd(bi c + br s, 15)), with 17-bit parts and no saturation
* a' = (sat16(rnd(ar + tr, 1)), sat16(rnd(ai + ti, 1)))
* b' = (sat16(rnd(ar - tr, 1)), sat16(rnd(ai - ti, 1)))

Unpack. For bin k, A = word bitrev9(k) and B = word bitrev9((512 - k) mod 512):

* X0 = ((Ar + Br) >>> 1, (Ai - Bi) >>> 1)
* X1 = ((Ai + Bi) >>> 1, (Br - Ar) >>> 1)

Averaging. P11 = X0r^2 + X0i^2 and P22 = X1r^2 + X1i^2, each capped at 2^31-1.
P21 = (sat32(X1r X0r + X1i X0i), sat32(X1i X0r - X1r X0i)). Each of S11, S22, Re S21 and Im S21 becomes
sat32(S + (((P - S) alpha) >>> 16)).

Error. E11 = sat16(R11 - (S11 >>> 15)), E22 likewise, and each part of E21 is sat16(R21 - (S21 >>> 15))
with the new spectra. E12 is the conjugate of E21, and Im E12 is exactly -Im E21, which is 32768 when
Im E21 is -32768.

Correction C = Z E Z^H. Each entry is a sum of two complex products of 16-bit parts, taken as
sat16(rnd(sum, 15)) per part:

* T11 = Z11 E11 + Z12 E21, T12 = Z11 E12 + Z12 E22, T21 = Z21 E11 + Z22 E21, T22 = Z21 E12 + Z22 E22
* C11 = Re(T11 conj(Z11) + T12 conj(Z12)), C22 = Re(T21 conj(Z21) + T22 conj(Z22))
* C21 = T21 conj(Z11) + T22 conj(Z12)

Drive matrix. From the stored factor, D11 = L11^2, D21 = (Re L21 L11, Im L21 L11) and
D22 = Re L21^2 + Im L21^2 + L22^2. Then D'11 = max(0, sat32(D11 + g C11)), D'22 likewise, and each part
of D'21 is sat32(D21 + g C21).

Factor. L'11 = sqrt32(D'11). L'21 = 0 if D'11 is 0, and otherwise each part is
sat16(rnd(D'21 y, 30 - e/2)) with (y, e) = rsqrt(D'11). Q = max(0, D'22 - Re L'21^2 - Im L'21^2), and
L'22 = sqrt32(Q). sqrt32(0) = 0, and otherwise sqrt32(x) = min(32767, rnd(x y, 30 - e/2)) with
(y, e) = rsqrt(x).

Reciprocal square root of x > 0. e is the even number from 0 to 30 for which m = x << e lies in
2^30 to 2^32-1. v = m >> 16, i = m >> 26 (16 to 63), and the seed y = round(2^14 / sqrt((i + 0.5)/64))
from a 48-entry table (rounding half to even). Two Newton steps follow, all unsigned:
y2 = (y y) >> 14, p = (v y2) >> 16, t = 3 * 2^14 - p, y = (y t) >> 15. The result is min(y, 32768) and e.

Random phase. A 32-bit xorshift generator r starts at 0x2545F491 after reset and after START. For each
bin k from 1 to 255 in turn it steps once (r ^= r << 13, r ^= r >> 17, r ^= r << 5), and gives the phase
indices p1 = r[31:23] and p2 = r[22:14]. Phase p below 256 is the twiddle (cos(p), sin(p)), and phase
p from 256 up is the negated twiddle of p - 256, where the negation of -32768 gives 32767.

Synthesis, for bin k from 1 to 255 with the new factor and the phases v1 and v2:

* Y0 = (sat16(rnd(L11 c1, 15)), sat16(rnd(L11 s1, 15)))
* Y1 = (sat16(rnd(Re L21 c1 - Im L21 s1 + L22 c2, 15)), sat16(rnd(Re L21 s1 + Im L21 c1 + L22 s2, 15)))
* word bitrev9(k) = (sat16(Y0r - Y1i), sat16(Y0i + Y1r))
* word bitrev9(512 - k) = (sat16(Y0r + Y1i), sat16(Y1r - Y0i))
* words 0 and 1 (bins 0 and 256) are 0

Overlap. After the inverse, y[n] is transform word n, with channel 0 the real part. For n from 0 to 255
each channel of the target half becomes sat16(out[n] + rnd(y[n] t[n], 16)), where out[n] is what the tail
move left there. The tail is tapered in place: word 256+n becomes rnd(y[256+n] t[255-n], 16) per channel.
The tail flag is then set and the half is committed.

Tail move. At the start of the next loop, for n from 0 to 255, word n of the target half becomes
transform word 256+n if the tail flag is set and 0 otherwise. Each tail word is read before stage 1
writes it.

Drive clamp (rev B). Each channel v of a played pair, after the scaling and saturation above, plays as
min(max(v, -L), L), with L = 28672 in rev B and rev C and L = 24576 in rev C1. The pair is clamped when
v > L or v < -L on either channel.
