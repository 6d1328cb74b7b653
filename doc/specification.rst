PSD equalization engine
=======================

``psd_engine`` closes the random-vibration control loop of a two-shaker vibration controller. Two
accelerometer channels arrive as sample pairs, are framed and windowed, transformed, and averaged into a
2x2 cross-spectral matrix per frequency bin. The matrix is compared with the reference, and the drive
spectral matrix is corrected from the error through the stored inverse frequency response. The corrected
matrix is factored, multiplied by random-phase vectors, transformed back and overlap-added into the drive
stream, which the drive port plays one sample pair per strobe. The block is one flat level in sky130hd at
75 MHz, with about 36,000 cells and ten 512x32 SRAMs.

The ports, packets, memories, drive timing and arithmetic are specified in the interface note
(Interface specification). This note gives the structure, the budgets and the physical plan.

Requirements
------------

The targets come from the specification's requirements (Implementation and Targets).

.. list-table::
   :header-rows: 1

   * - Item
     - Rev A
     - Rev B
   * - core clock ``clk``
     - 13.333 ns at ss, 1.60 V, 100 C
     - same
   * - scan clock ``scan_clk``, shift mode only
     - 40 ns
     - same
   * - setup and hold uncertainty
     - 0.4 ns and 50 ps
     - same
   * - input link, drive strobe and ``rsp_ready`` input delay
     - 5.3 ns
     - 6.7 ns
   * - drive word, response link and ``in_ready`` output delay
     - 6.0 ns
     - 7.3 ns
   * - clock insertion delay and skew
     - at most 3.5 ns, within 0.6 ns
     - same, tree frozen
   * - drive strobe to drive word
     - 3 cycles
     - 3 cycles
   * - static IR drop
     - 3% per rail
     - same
   * - loop time, frame end to committed drive
     - 20,000 cycles with two MAC lanes, 23,000 with one
     - same

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - link receiver
     - ``link_receiver``
     - input flops, escape and header decode, packet routing, configuration registers
   * - table access
     - ``table_access``
     - table loads and readbacks while the loop sequencer is idle
   * - framer
     - ``framer``
     - ring writes, pair count, frame ends, ring guard
   * - transform engine
     - ``fft_engine``, ``butterfly``
     - windowed first stage from the ring, forward and inverse radix-2 transforms in place
   * - bin sequencer
     - ``bin_sequencer``, ``mac_lane``, ``rsqrt_unit``
     - unpack, averaging, error, correction and factor per bin, over the MAC lanes
   * - drive synthesizer
     - ``drive_synth``
     - tail move, random-phase synthesis with Hermitian packing, taper and overlap-add
   * - drive port
     - ``drive_port``
     - prefetch, scaling, saturation, half sequencing, strobe-to-word timing
   * - response link
     - ``response_link``
     - replies and status words
   * - loop sequencer
     - ``loop_sequencer``
     - phases of one loop, overrun, abort and start gating, loop cycle counters

Wrappers keep the kit cells and macros apart from the logic: ``sram_512x32`` for each SRAM,
``clock_gate`` for each unit clock gate, ``clock_mux`` for the scan clock selection and ``reset_sync``
for the reset synchronizer.

MAC lanes
---------

The first synthesis of the full design gave 43,039 cells with two MAC lanes and 32,682 with one (before
scan). One lane is nearest the planned 36,000 cells, so ``MAC_LANES`` is 1. The spectral phase then takes
about 6,200 cycles and the loop 16,742 cycles in the workload run, inside the 23,000 cycles allowed for
one lane.

Loop budget
-----------

.. list-table::
   :header-rows: 1

   * - Phase
     - Planned cycles, 2 lanes
     - 1 lane
   * - tail move and windowed first stage
     - 600
     - 600
   * - forward transform, 8 further stages
     - 4,250
     - 4,250
   * - unpack, averaging, error, correction, factor
     - 3,100
     - 6,200
   * - random-phase synthesis
     - 600
     - 600
   * - inverse transform, 9 stages
     - 4,750
     - 4,750
   * - taper, overlap-add and commit
     - 550
     - 550
   * - total
     - 13,850
     - 16,950

A stage of the transform is 256 butterflies at two cycles each, because the transform RAM has one
read/write port and one read port, and a butterfly reads two words and writes two. A drain of about 15
cycles between stages keeps every read behind the previous stage's writes. The spectral phase needs about
24 complex multiply-accumulates per bin, 12 cycles a bin with two lanes.

Clocks, modes and reset
-----------------------

* One functional clock, ``clk``. The scan clock replaces it through ``clock_mux`` when ``test_mode`` is
  1, so there is no functional crossing.
* Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0 by case analysis. Mode ``shift`` holds
  ``test_mode`` at 1 and leaves ``scan_en`` free, so both shift and slow capture are timed at 25 MHz.
* Clock gates (``sky130_fd_sc_hd__sdlclkp_1``) sit in the framer, the transform engine, each MAC lane and
  the drive synthesizer, with ``scan_en`` on the test enable. The engine is idle for most of each frame
  at real sample rates, so unit gating saves most of the clock power.
* Reset assertion and release are both synchronized. The reasons are given with the design review
  (DR-8 and the second review's case 3).
* Full scan, 8 chains stitched by location after global placement, lengths within 5% of each other.

Memory timing
-------------

Each SRAM is wrapped with its input registers and its read capture registers placed at the macro. A
request made in cycle t is registered at edge t+1, latched by the macro at edge t+2, and its read data is
captured at edge t+3. The macro gives read data after the falling edge, 0.38 to 0.53 ns late at the
typical corner in its only timing view, or up to 0.58 ns with the 10% derate for a typical-only view.
The capture register then has the remaining half period, about 6.67 - 0.58 - 0.1 = 6.0 ns, for a wire of
a few tens of microns. Every long wire between a unit and a memory is therefore a full-cycle path between
registers.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. An input budget of 5.3 ns leaves
13.333 - 5.3 - 0.4 = 7.63 ns for the pad-side buffer, the wire and the setup of the input flop. An output
budget of 6.0 ns leaves 7.33 ns for the flop's clock-to-output and the wire. The rev B budgets leave
6.23 ns and 6.03 ns. The one input with logic behind it, ``rsp_ready``, drives the load enable of the 33
response output flops through one buffer tree, which fits 6.23 ns with room.

Floorplan
---------

The SRAMs are 683.1 um by 416.54 um. Rotated by 90 degrees they stand 416.54 um wide and 683.1 um tall
and sit in two rows of five, one against the north and one against the south core edge. Port 0's control
pins then face the central east-west channel, which holds most of the logic.

* Within a row the first four macros pair up, data side to data side, across vertical data channels of
  56 um. The channel of the middle pair in the south row also carries the clock trunk and the test wires
  and is 66 um wide. The fifth macro has a channel of 28 um of its own. Back-to-back gaps are closed to the
  halo, except 30 um behind the transform RAM, whose port-1 pins lie there.
* West to east, north row over south row: coefficient over ring, transform over spectrum 0, inverse 0
  over spectrum 1, inverse 1 over reference, factor over output. The framer and transform engine sit at
  the west end of the channel, the MAC lanes in the middle among the six tables they read, the drive
  synthesizer and drive port at the east end.
* Utilization is the standard-cell area of the scan-inserted netlist over the core area that may hold
  standard cells: the core less the macros with their halos and the data channels, which carry soft
  blockages. It is 46% at the floorplan.
* The plan estimated 0.50 mm2 of cells, a central channel of about 460 um and a core of about 2,330 um by
  1,825 um. With one MAC lane the scan-inserted netlist is 0.36 mm2 at the floorplan, so the central
  channel shrinks to 366.4 um. The width is set by the macro rows and their channels, and the height by
  the 46% rule.

Outline and channels as built and signed off (run records grt_02 and signoff_06):

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built
     - Reason for the difference
   * - die
     - about 2,330 x 1,825 um
     - 2,309.20 x 1,759.84 um (ratio 1.31), 4,063,823 um2
     - one MAC lane, 0.36 mm2 of cells
   * - core
     - 
     - (11.04, 13.60) to (2,298.16, 1,746.24)
     - 
   * - central channel
     - about 460 um
     - 366.4 um
     - from 46% over the rows that may hold cells
   * - utilization at the floorplan
     - 46%
     - 45.2% (358,137 um2 over 791,973 um2)
     - 
   * - pair data channels
     - 56 um
     - 62.9 um
     - the mouths of the 56 um channels overflowed global routing (95 tracks for 140 to 144 wires and a
       met4 strap pair), so each was widened by one 6.9 um tile
   * - clock and test channel
     - 66 um
     - 69.80 um
     - 66 um puts one macro edge 3.9 um into a 6.9 um global-route tile, where SRAM edges have overflowed;
       69.80 um is ten tiles plus 0.8 um
   * - gap behind the transform RAM
     - 30 um
     - 35.52 um
     - one tapped row strip of 14 um between the 10 um halos, because the 32 port-1 read pins broke
       their 28 fF limit with no rows beside them
   * - other back gaps
     - closed to the halo
     - 14.82 and 21.72 um
     - 10 um halos, rounded so that every data edge sits on a global-route tile
   * - channels of the fifth macros
     - 28 um
     - 28.28 um north, 35.18 um south
     - the south row is shifted by the wider clock channel

RTL freeze
----------

The RTL is frozen at the commit that carries this section. The outline that the 46% utilization gave is
2,309.20 um wide and 1,759.84 um tall (4,063,823 um2), with the core from (11.04, 13.60) to
(2,298.16, 1,746.24), and it can join the limits. Later RTL changes need the same review as the plan.

Pins:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - input link
     - west, within the central channel's frontage
   * - response link, and the slots kept free for the rev B drive pins
     - east, north half of the central channel's frontage
   * - drive port (rev A)
     - east, south half of the central channel's frontage
   * - clock, reset and test
     - south, at the mouth of the 66 um channel

Clock tree
----------

The longest clock path is about 2.7 mm from the south pins to the far macros. The tree is planned for at
most 3.0 ns of insertion against the 3.5 ns limit, with the root at the centre of the central channel, the
trunk up the 66 um channel, and the SRAM clock pins as sinks of the same balanced tree. A script of the
project measures insertion and skew over every register and macro clock pin at every corner, because the
sign-off figures count registers only. The root is driven by the clock mux, a ``mux2_4``, because a
``mux2_1`` there took 0.44 ns at the slow corner.

.. list-table:: Clock tree as signed off (run record signoff_06)
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Latest arrival
     - Skew
   * - slow
     - 3.114 ns
     - 3.344 ns
     - 0.230 ns
   * - typical
     - 1.694 ns
     - 1.840 ns
     - 0.146 ns
   * - fast
     - 1.121 ns
     - 1.220 ns
     - 0.099 ns

Power grid
----------

Met1 rails, met4 vertical straps over the standard-cell area and met5 horizontal straps over the whole
die. The rotated SRAMs have their met4 supply rings along their short edges, so each macro row gets a met5
strap pair along those segments. Met5 carries nothing but our straps, spaced to leave the top level
tracks to cross. The top joins the straps at their west and east ends, and those ends are the IR-drop
feed points. The budget is 3% of each rail (54 mV at the typical corner) with 2.5 mW for each SRAM.
The sign-off run measured 8.0 mV (0.44%) at 71.8 mW of workload power, so the block uses a small part of
its share and leaves the rest to the top level's drop to the feed points.

Rev B
-----

Rev B is an ECO on the signed-off rev A database. It adds the drive-limit clamp ahead of the drive port's
prefetched pair, moves ``drv_strobe`` and ``drv_data`` to the north half of the east frontage, and
tightens the budgets to 6.7 ns in and 7.3 ns out. The clamp lies outside the strobe-to-word path, so the
3-cycle count holds.
