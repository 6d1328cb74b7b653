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
budget of 6.0 ns leaves 13.333 - 6.0 - 0.4 = 6.93 ns for the flop's clock-to-output and the wire. The
rev B budgets leave 6.23 ns and 5.63 ns. The one input with logic behind it, ``rsp_ready``, drives the
load enable of the 33 response output flops, and through the FIFO's pop the read pointer and the FIFO
count's adder. Under rev B's 6.7 ns that path was 0.15 ns short on the rev A layout, and the ECO moves
the port buffer to the pin (Rev B, ECO).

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

The tree script moves the mux to the mean position of the clock sinks, (1,134.8, 881.3) um, near the
centre of the central channel, because the tree builder puts its root there and a mux left above the
clock and test channel drove the root over 310 um of wire (run record cts_04). The trunk runs up the
clock and test channel and along the central channel to the mux, repeated every 400 um at most.

.. list-table:: Clock tree as signed off (run record signoff_08)
   :header-rows: 1

   * - Corner
     - Earliest arrival
     - Latest arrival
     - Skew
   * - slow
     - 2.980 ns
     - 3.176 ns
     - 0.196 ns
   * - typical
     - 1.650 ns
     - 1.776 ns
     - 0.126 ns
   * - fast
     - 1.089 ns
     - 1.177 ns
     - 0.088 ns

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

Rev B is an ECO on the signed-off rev A database. It adds the drive-limit clamp to the drive port, moves
``drv_strobe`` and ``drv_data`` to the north half of the east frontage, and tightens the port budgets to
6.7 ns in and 7.3 ns out. The RTL change is a patch in ``eco/``, and the layout change is a script on the
routed rev A database. Rev A's RTL, constraints and scripts stay as they are, so that ``make`` rebuilds
the database that the ECO starts from.

Drive-limit clamp
~~~~~~~~~~~~~~~~~

* The limit is 28,672 (seven eighths of full scale, 0x7000) on both channels. A channel of a played pair
  above 28,672 is played as 28,672, and one below -28,672 as -28,672. A pair is clamped when either of
  its channels is.
* The clamp acts on the pairs as played, after scaling and saturation, between the prefetched pair
  register and ``drv_data``. The prefetched pair keeps its rev A value, and the clamp and its flag are
  decoded from it in the cycle of the request that plays it. The flag is therefore always that of the
  pair on ``drv_data``, and a half switch or a commit cannot separate them. The clamp adds five gate
  levels to the path between those two registers and no register, so the strobe-to-word count stays 3.
* A two-bit run count holds the number of requests in a row that played a clamped pair. A request that
  plays an unclamped pair sets it to 0. A zero pair is unclamped, so a request answered with zero (an
  uncommitted half, waiting after START or ABORT, ``running`` 0) ends a run.
* The request that plays the fourth clamped pair in a row raises the abort in the same cycle. The fourth
  pair is played clamped, and every later request is answered with zero. The clamp's abort joins the
  ABORT request at the loop sequencer, so it acts exactly as ABORT does in that cycle: a phase that ends
  then starts no next phase, a frame end then starts no loop, nothing is committed and the written flags
  clear.
* Reset, START and ABORT clear the run count (START and ABORT through the port's flush). Test mode does
  not clear it: scan shift loads it like every other register, and the reset that ends test use clears
  it.
* A clamp abort that meets START in the cycle in which START takes effect wins. START still sets
  ``running`` and clears ``overrun``, but the abort flag stays set, so the new run plays zeros until
  START is sent again. A clamp abort one cycle earlier is cleared by that START, as an ABORT on the link
  followed by START would be. One cycle later the request is answered with zero by START's flush, so
  there is no clamped play.
* STATUS shows a clamp abort as ``abort`` 1. ``overrun`` stays 0 unless a frame end overran in the same
  cycle. No STATUS bit is added, because the status word's spare bits are constants in rev A whose logic
  synthesis removed, and a new bit would reach into the response path. The host tells a clamp abort from
  its own ABORT by whether it sent one.

The clamp costs 43 gates for the two channels and a buffer for the flag's 1.3 mm run to the loop
sequencer, the run count two flops and 13 gates, and the abort an ``a21o`` where the ABORT request enters
the loop sequencer and an OR gate at the abort flag's input. The flag arrives last, so it passes one gate
to the loop sequencer (run record eco_02).

ECO
~~~

* The ECO starts from rev A's final database, the output of ``make final`` at commit ``f3328c6``, the
  last commit that changes rev A's RTL, constraints or flow scripts, with metal fill and filler cells.
* Filler cells are removed before placement and inserted again after it. Metal fill on met1 to met4 is
  removed before routing and drawn again after it with the same rules over the whole die, so it changes
  only near new or moved wires.
* The ECO adds the clamp's gates by script, each named after the net it drives and its function, with
  every rev A cell locked. The clamp's gates are placed at the mean of the pins they connect, beside the
  prefetched pair, and the run count and abort gates beside ``u_drive_port.request_d2``. The two run-count flops are scan flops on the
  clock leaf net that clocks ``u_drive_port.request_d2``, and each joins the scan chain at the flop of
  that chain nearest to it, between that flop and its successor. The leaf net keeps its buffer.
* ``drv_strobe`` and ``drv_data[31:0]`` move into the 33 met3 slots that rev A keeps free in the north
  half of the east frontage, each the mirror image of its rev A slot about the frontage's middle. Their
  port buffers stay where they are.
* The input buffer of ``rsp_ready`` moves from the response link's logic, 960 um inside the block, to
  its pin, and is sized from ``buf_1`` to ``buf_8``. In rev A the outside driver charged the whole wire,
  which took 1.17 ns to the buffer's output at the slow corner, and rev B's 6.7 ns input budget left
  ``rsp_ready`` to the response FIFO count 0.15 ns short (run record eco_01).
* Routing is incremental: the wires of every net whose pins were added, changed or moved are destroyed,
  and the global and detailed routers route those nets alone against the rest of the routed layout. This
  includes the clock leaf net that takes the two new flops, whose wire is routed again with its buffer
  and its other sinks in place, so the arrival at each of its sinks is measured again in rev B (clock
  margin below), and hold into them is timed by sign-off at every corner.
* Timing and electrical repair after the edits may resize or add data-path buffers only, never a clock
  buffer.

The ECO limits are measured by the project's own check on the final databases of both revisions:

.. list-table::
   :header-rows: 1

   * - Limit
     - How it is measured
   * - at most 2% of standard cells added or moved
     - Standard cells are every instance of a kit cell in rev A's final database except filler, decap and
       tap cells, which carry no function and are replaced around any change. A cell counts as changed
       when it is added, removed, moved, turned or resized. The changed count is held to 2% of rev A's
       standard cells.
   * - no clock buffer added, moved or resized
     - Every cell on a clock net of rev A, the tree's buffers, the clock mux and the clock gates, keeps its
       name, master, place and orientation, and no new cell drives a clock net.
   * - new or moved flops keep their clock leaves and scan chains
     - Every flop of rev B is on a clock net that exists in rev A, and each rev A flop keeps its clock
       net. Every chain is traced from ``scan_in`` to ``scan_out`` in both databases, and rev B's chains
       are rev A's with only new flops inserted.
   * - SRAMs stay in place
     - Each SRAM's place and orientation are equal in both databases.
   * - no other pin moves
     - Every pin except ``drv_strobe`` and ``drv_data`` has the same layer and shape in both databases.

Equivalence
~~~~~~~~~~~

The ECO moves no logic across a register. Every rev A register keeps its name and its next-state
function, the clamp sits between two existing registers, and the run count is new. Sign-off's ``equiv``
proves rev B's final netlist against the resynthesized patched RTL register by register, in full. Its
``rtl`` check of that synthesized netlist against the patched RTL leaves the multiplier products and the
sums of products to random simulation, as it does for rev A, so the complete proof from the patched RTL
to both netlists is ``make rtl-proof-revb`` (verification plan, Proof from RTL to gates).

Clock margin
~~~~~~~~~~~~

Rev B keeps the rev A tree, so the ECO may add load to a leaf net only within the margin that rev A
leaves. ``scripts/clock_load_margin.tcl`` measures it at the slow corner with sign-off's extracted
parasitics: it adds capacitance to one leaf net until the latest sink on that net reaches 3.5 ns. The
figures are below, for the leaf net with the latest sink and for the leaf net that takes the ECO's two
flops (``make clock-margin``, on the layouts of the sign-off runs named in the README).

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Latest sink, rev A
     - Load budget, rev A
     - Latest sink, rev B
     - Load budget, rev B
   * - latest of the tree (``clknet_leaf_78``)
     - 3.177 ns
     - 297 fF
     - 3.177 ns
     - 297 fF
   * - the ECO's leaf (``clknet_leaf_51``, ``u_drive_port.request_d2``)
     - 3.081 ns
     - 362 fF
     - 3.097 ns
     - 354 fF

The ECO's two flops and their rerouted leaf wire took about 8 fF of the 362 fF and 16 ps of the 0.42 ns
that the leaf had, and the rest of the tree moved by at most 2 ps. An ECO may add up to about 290 fF to
any leaf net, some 60 flop clock pins with their wire, before the latest sink reaches 3.5 ns.

Rev C
-----

Rev C is a low-power derivative of rev B and a new implementation, not an ECO. It plays rev B's function
cycle for cycle at every port, and rev B's testbench passes on it unchanged. It keeps rev B's outline,
macro places and orientations, pin shapes, port budgets (6.7 ns in, 7.3 ns out), clocks, modes and scan
interface, so the top level can take it in rev B's place. Its RTL changes are a patch in ``eco/revc``,
applied to a copy of rev B's patched sources, so rev A and rev B still build from the checkout exactly as
released. The flow is rev A's, with rev C's netlist, rev B's constraints and the drive pins placed in rev
B's slots (``flow/revc``).

Where rev B's power goes
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off gives rev B 71.56 mW on the workload at the typical corner. The figure adds the specification's
2.5 mW for each SRAM to the Liberty-based power of every instance. The SRAM view's only dynamic power is
its clock-pin energy, 13.8 pJ at every clock edge whether or not the macro is selected, so the fixed
2.5 mW and the Liberty figure both count the macros (design review RC-3). We give both figures.

.. list-table:: Rev B power by class, from sign-off's per-instance power (``scripts/power_by_unit.py``)
   :header-rows: 1

   * - Class
     - mW
   * - SRAM, the specification's fixed figure
     - 25.00
   * - SRAM clock pins, Liberty
     - 22.97
   * - sequential cells
     - 13.55
   * - clock network (tree buffers, gates and the clock mux)
     - 7.96
   * - combinational cells
     - 2.08
   * - total with the fixed figure, and without it
     - 71.56 and 46.56

Every used macro clock pin (ten ``clk0`` and ``transform_ram``'s ``clk1``) toggles in every cycle,
2.09 mW each, while its port is selected in 1.7% (``reference_ram``, both inverse RAMs) to 30.0%
(``transform_ram`` port 0) of the workload's cycles. Registers keep their names through synthesis, so
the sequential power can be given by unit. Combinational and clock cells are named by synthesis and the
flow and are not.

.. list-table:: Rev B sequential power by unit, workload
   :header-rows: 1

   * - Unit
     - mW
   * - ``bin_sequencer`` with the MAC lane and the reciprocal square root
     - 5.29
   * - the ten SRAM wrappers (830 input and capture flops)
     - 2.60
   * - ``link_receiver``
     - 1.42
   * - ``response_link``
     - 1.41
   * - ``fft_engine``
     - 0.80
   * - ``drive_port``
     - 0.60
   * - ``drive_synth``
     - 0.56
   * - ``table_access``
     - 0.50
   * - ``loop_sequencer``
     - 0.35

Most of these registers load on an enable but are clocked in every cycle, as are the wrappers' input and
capture registers.

Goal
~~~~

The goal is at most 50 mW on sign-off's figure for the same workload run, which holds the fixed 25.00 mW,
so at most 25 mW of Liberty-based power against rev B's 46.56 mW. Timing, drop, latency and loop targets
are rev B's.

SRAM port gates
~~~~~~~~~~~~~~~

``sram_512x32`` puts each used macro clock pin behind a ``clock_gate``, with two more gates for the port's
input and capture registers. With the port's enable in cycle N-1:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Opens at edge
     - Clocks
   * - ``u_p0_input_gate``, ``u_p1_input_gate``
     - the port's enable (``p0_en``, ``p1_en``)
     - N
     - address, write data and mask registers (45 flops, 9 on port 1)
   * - ``u_p0_macro_gate``, ``u_p1_macro_gate``
     - the registered chip select (``~p0_csb_q``, ``~p1_csb_q``)
     - N+1
     - the macro's ``clk0`` or ``clk1``
   * - ``u_p0_capture_gate``, ``u_p1_capture_gate``
     - the read flag (``p0_read_q``, ``p1_read_q``), set by the macro's sampling edge
     - N+2
     - the read capture register (32 flops)

The macro thus gets a whole clock pulse, its falling edge included, in exactly the cycles in which it
samples an access. A capture gate keyed on the chip select would open at N+1, when the word is not yet
there, and an isolated read would capture the previous word (design review RC-1). The chip-select,
write-enable and read-flag registers stay on the free clock, so the clear reaches them in every cycle.
Ten wrappers with one port and ``transform_ram`` with two give 33 gates. An idle port's input registers
now hold their last address and data instead of loading the unit's idle outputs, which the macro never
samples.

Bank gates
~~~~~~~~~~

Registers that load on an enable, in banks of about eight bits or more, go behind one gate for each
enable: 137 bank gates, 48 in the bin sequencer and the reciprocal square root and 89 in the other units.
A bank's gate is enabled by a named ``<bank>_load`` signal, which is rev B's load condition, and its
registers load in every pulse. With the 33 SRAM port gates and the four unit gates, rev C has 174 gates.

* The four unit gates stay. A bank inside a gated unit (the framer, the transform engine with its
  butterfly, the drive synthesizer) takes the free clock, and its load is the unit's enable and the bank's
  own condition. Behind the unit's gate it would stand behind two gates in series, and the tree would
  then be balanced to that deepest branch, which put every sink some 0.6 ns later (run record cts_05).
* A bank with an asynchronous reset has the unit's reset in its load, so its gate is open while the reset
  is asserted. The reset itself acts without a clock, but the testbench's simulator starts every register
  at 0 and so never sees a falling reset edge, and rev B's registers took their reset values at the
  clock edges of the reset instead.
* A bank whose load reads registers without a reset (the transform engine's arrival tags, the input
  FIFO's head) also has the reset in its load, so that its gate is known after the reset.
* Registers that load in every cycle, banks under about eight bits, the reset synchronizer and the MAC
  lane, whose registers load in every cycle of its own unit gate, are not gated.

The bank gates are written in the RTL through ``clock_gate``. Synthesis was tried first with its own
clock gating and the kit's test-enabled gate, and it inferred no gate at all, because every register
sits behind ``clock_mux`` and the synthesis tool takes no enable behind a clock mux. Written gates also
give each bank a name that the four-state reset run and the gate activity check can see in RTL
simulation.

Enable timing
~~~~~~~~~~~~~

The gates are the kit's latch-based ``sdlclkp``. A gate's enable must settle before the rising edge at
the gate's own clock pin, which is earlier than the registers behind it by the buffers of its subtree.
The input gates' enables come from unit logic that in rev B fed only the data pins of the input
registers, so they lose about that subtree delay, 0.3 to 0.8 ns at the slow corner. The macro and capture
gates' enables come straight from a flop beside the gate. Enable paths are clock-gating checks, timed in
both modes at every corner like any other path.

Test and reset
~~~~~~~~~~~~~~

* Every gate's test enable is ``scan_en``, so every gate is open in shift and the eight chains shift as
  in rev B. In capture (``scan_en`` 0) the gates follow their enables, as the unit gates already do.
* The macro and capture gates' enables are the chip-select and read-flag registers, which the SRAM clear
  sets. The input gates' enables and the bank loads are decoded from registers with a reset, or are
  ORed with the unit's reset. No gated clock is unknown after the 4-cycle reset, which the four-state
  reset run checks.

Clock tree
~~~~~~~~~~

The macro pins behind their gates remain sinks of the one balanced tree, because the read data leaves the
macro after its falling edge and the capture register times that against its own clock. A gate adds 0.3
to 0.8 ns at the slow corner against the buffer it replaces, so the tree is planned to the gate clock
pins with the sinks behind them inside 3.5 ns of insertion and 0.6 ns of skew, gated or not, at the slow
corner (design review RC-2). Rev C's tree script (``flow/revc/cts.tcl``) differs from rev A's in four
steps:

* Before the tree is built, each gate moves to the mean place of the clock pins that it drives and is
  sized for their number (``sdlclkp_1`` up to 4 pins, ``sdlclkp_2`` up to 16, ``sdlclkp_4`` above), so
  that it takes the place of the buffer that would drive them.
* After the tree, the trunk from the clock pin to the mux and the first three levels below the mux take
  the strongest buffer or inverter of their kind. The builder had sized the trunk with ``buf_8`` and
  ``inv_4``, which alone cost 0.5 ns at every sink.
* A gate whose sinks arrive more than 0.1 ns after the middle sink, by the router's estimate, is joined
  one buffer (or two inverters) nearer the root, at most twice.
* After routing, an ECO on the routed database takes out the padding buffers on the clock paths of the
  sinks within 0.08 ns of the latest and sizes up the gates on those paths (``flow/revc/eco.tcl``). The
  builder balances by its own estimate, and on the routed wires one gated bank came out some 0.1 ns
  after the rest (run record cts_05).

The integration notes give rev C's mean insertion and port arcs beside rev B's.

Proof
~~~~~

Sign-off's ``equiv`` and ``rtl`` prove the gates as enables. The wrapper's input registers now hold what
they held while the port is idle, so rev C's wrapper differs from rev B's in state that nothing observes,
and it is proved against rev B's wrapper sequentially from the clear, with the macro as a memory model
(``make revc-wrapper-proof``). The same proof fails on a wrapper whose capture gate takes the chip
select.

Gate activity
~~~~~~~~~~~~~

An open gate changes no function, so neither the testbench nor a mutant shows one (design review RC-4).
``make revc-gate-activity`` runs the workload and counts each macro clock pin's pulses against its
port's accesses, the input and capture gates' pulses against the port's enable and read flag, and every
gate's pulses against its enable. It prints each gate's enable rate and fails on a pulse without an
access or load.

Result
~~~~~~

We expected the SRAM clock pins to fall from 22.97 mW to about 2.1 mW and sequential power to about 8 mW,
for about 46 mW on sign-off's figure. The sign-off run signoff_10_revc measured 36.48 mW, 11.48 mW
without the fixed part (run record power_01_revc):

.. list-table::
   :header-rows: 1

   * - Class
     - Rev B, mW
     - Rev C, mW
   * - SRAM, fixed figure
     - 25.00
     - 25.00
   * - SRAM clock pins, Liberty
     - 22.97
     - 2.25
   * - sequential cells
     - 13.55
     - 3.14
   * - clock network
     - 7.96
     - 4.32
   * - combinational cells
     - 2.08
     - 1.77
   * - total, and without the fixed figure
     - 71.56 and 46.56
     - 36.48 and 11.48

Sequential power fell further than planned because the bank gates hold most registers of the bin
sequencer and the two links, and the clock network fell although it gained the gates, because the leaves
behind closed gates no longer switch. The gated banks and input registers need no hold multiplexers, so rev C
has 27,540 cells after synthesis against rev B's 32,517, its 174 gates included. Its utilization on
rev B's outline is 41.2%. The tree's insertion is 3.116 to 3.442 ns at the slow corner, and the leaf with
the latest sink can take 44 fF more before 3.5 ns (``make clock-margin CLOCK_MARGIN_LEVEL=revc``).

Rev C1
------

Rev C1 is the first metal-only change of rev C. The safety assessment approved the drive-limit clamp at
three quarters of full scale instead of seven eighths, so rev C1 plays each channel within -24,576 to
24,576, and a pair is clamped when either channel is beyond that. The four-in-a-row abort, the run count
and its clearing, the 3-cycle strobe-to-word count and all other functions stay rev C's. Software has to
know which limit a part applies, so STATUS word 1 bits 15:12 carry a revision code, 0 in rev C and 1 in
rev C1. Both changes are made on rev C's final database in the masks from mcon to met3, and rev C1 shares
all other masks with rev C.

The RTL change is a patch in ``eco/revc1`` on rev C's patched sources (the clamp limit and bit 0 of the
code), and the layout change is a script on rev C's final database.

Spare cells and revision code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's rev C has no spare cells and no revision code, and a metal change needs both. Rev C's base
therefore gets them before its masks are made, and is signed off and released again with them. From then
on rev C's RTL patch, constraints and scripts stay as they are, so that ``make`` rebuilds the database
that rev C1 starts from. Release 1.1's rev C stays buildable from its commit, ``79da014``.

We size the spare islands from the central channel, which holds the logic that a late change is likely to
touch. The channel runs over the whole core width, from x = 11.04 to 2,298.16 um (2,287.1 um), between the
top of the south SRAM row at y = 696.70 um and the bottom of the north row at 1,063.14 um (366.4 um).

* A grid of 19 columns by 3 rows gives grid cells of 120.4 by 122.1 um, with an island at the centre of
  each. No point of the channel is then more than half the diagonal, 85.7 um, from an island.
* Each of these 57 coarse islands holds a tie cell, ten logic spares and one spare flop, 684 cells in all,
  or 2.1% of release 1.1's 31,914 placed cells.
* The east four columns, from x = 1,816.6 um to the core edge, hold the drive port, its clamp and the
  drive pins, where a change of the drive word lands. Release 1.1's rev C placed the drive port's cells at
  a mean x of 2,018 um. These columns add logic islands at half the pitch, 60.2 by 61.1 um, which is 28
  more islands of a tie cell and ten logic spares.
* The 85 islands hold 992 spare cells, 57 of them flops. That is 3.1% of release 1.1's placed cells, or
  3.0% of the total with the spares.

.. list-table::
   :header-rows: 1

   * - Grid
     - Pitch
     - Islands
     - Cells in each island
     - Farthest point from an island, planned
     - Farthest logic cell, rebuilt layout
   * - coarse, 19 x 3 over the channel
     - 120.4 x 122.1 um
     - 57
     - tie, ten logic spares, flop
     - 85.7 um
     - measured in the run record
   * - dense, east four columns
     - 60.2 x 61.1 um
     - 28
     - tie, ten logic spares
     - 42.9 um from a logic island
     - measured in the run record

The 42.9 um holds inside the outermost logic islands. Strips of about 61 um along the two macro rows and
60 um along the core's east edge lie outside them, where a point can be up to 68 um from a logic island,
and 85.7 um at the channel's two east corners.

.. list-table::
   :header-rows: 1

   * - Name suffix
     - Kit cell
     - Islands
     - Cells
   * - ``tie``
     - ``conb_1``
     - all 85
     - 85
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``inv``, ``aoi21``, ``oai21``, ``mux2``, ``xor2``, ``buf``
     - ``nand2_2``, ``nor2_2``, ``and2_2``, ``or2_2``, ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``,
       ``xor2_2``, ``buf_4``
     - all 85
     - 850
   * - ``flop``
     - ``sdfrtp_1``, the scan flop type with reset
     - the 57 coarse islands
     - 57
   * - total
     -
     -
     - 992

The logic kinds are those that a small change of a comparator or a multiplexer uses. They have drive
strength 2 (the buffer 4), because a spare may drive up to about 100 um of new wire. The spares take about
9,100 um2. They are added after synthesis, so the synthesized cell count and the 72,000-cell ceiling are
not touched.

A spare is named ``spare_cCCrR_KIND``, where CC is the half-pitch column from 00 in the west to 36 and R
the half-pitch row from 0 in the south to 4 (for example ``spare_c34r2_nand2``). Coarse islands have even
indices in both. An island's tie nets are ``spare_cCCrR_low`` and ``spare_cCCrR_high``.

* ``flow/revc/spares.tcl`` runs after the last global placement pass (the flow's ``POST_GLOBAL_PLACE_TCL``
  hook). It finds the channel's edges from the ten macros by query, places each island's cells in two rows
  around its grid point, and detailed placement then makes them legal.
* Each island's tie cell drives every spare input of the island from its LO output, and its HI output
  holds the flop's reset inactive. Spare outputs stay open.
* The logic spares, the tie cells and the tie nets are dont_touch, so repair leaves them as they are. The
  flops are not, because the tree builder refuses a dont_touch sink.

About 590 cells of release 1.1's rev C lie outside the channel. Nearly all are buffers, tie cells and
antenna diodes along the SRAM pins, up to about 680 um from the channel. A change there is built from the
nearest island in the channel.

Spare flops and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the coarse islands hold a flop (design review RM-3). The flops stay outside the scan chains, which
are stitched after the first global placement pass, before the spares exist. D, SCD and SCE are tied low
and RESET_B high. Their outputs are open, so their state, which is unknown after reset, reaches no port.

Rev C's tree in release 1.1 had 58 ps of insertion margin at the slow corner, 44 fF on its latest leaf.
The CLK pin of ``sdfrtp_1`` is 2.34 fF (2.42 fF rising) in the kit's slow Liberty, and the flow's wire
figures for met1 to met3 are 0.14 to 0.21 fF/um. With about 40 um of leaf wire a spare flop therefore
costs about 10 fF, and the 57 flops add about 0.6 pF, spread one per 120 um. Four of them on the latest
leaf would take most of its margin, so the dense east islands have none.

The spare flops join the free clock below the clock mux at the start of the tree step
(``flow/revc/cts.tcl``), so that no placement or repair step before it sees them on the clock, and the
builder balances them with the other sinks. A metal change can then use a spare flop without touching the
tree. They cannot land on a leaf behind a clock gate, where the latest sinks of rev C's tree are (the
gated banks and SRAM ports of run record cts_05).

With the spares and the code in place the netlist placed differently, and the tree built with release
1.1's settings came 0.4 ns later at the tree stage (3.43 to 3.67 ns by the placement estimate, against
3.05 to 3.29 ns), whether or not the spare flops were on it. The builder had put 12 to 15 levels between
the mux and the sinks with its cells at most 400 um apart. At 800 um it puts 11 to 14, and the sinks
arrive at 2.97 to 3.17 ns with the spare flops on the tree (run record spares_01). Joining the spare flops
after the tree instead, to the nearest early leaf, left them up to 970 um from their leaf, because few
leaves of the free clock hold registers alone, and failed the 150 ps clock slew limit at the typical
corner.

The margin of every leaf is reported before release (``make clock-margin`` with every leaf, by the load
that each leaf can take beyond its extracted wire). The tree must meet at most 3.5 ns of insertion and
0.6 ns of skew over every register, SRAM and spare flop clock pin at the slow corner.

Revision code
~~~~~~~~~~~~~

The wrapper ``revision_code`` holds four ``conb_1`` cells, ``u_revision_code.u_code0`` to ``u_code3``.
STATUS word 1 bits 15:12 read code[3:0], so bit 12 is ``u_code0``. Each code net has one load, the D pin
of the response link's word1 register. Each bit takes LO in rev C, and setting a bit is one wire moved
from LO to HI of the same cell.

.. list-table::
   :header-rows: 1

   * - STATUS word 1 bit
     - Tie cell
     - Load
     - Rev C
     - Rev C1
   * - 12
     - ``u_revision_code.u_code0``
     - ``u_response_link.word1[12]``, D
     - LO
     - HI
   * - 13
     - ``u_revision_code.u_code1``
     - ``u_response_link.word1[13]``, D
     - LO
     - LO
   * - 14
     - ``u_revision_code.u_code2``
     - ``u_response_link.word1[14]``, D
     - LO
     - LO
   * - 15
     - ``u_revision_code.u_code3``
     - ``u_response_link.word1[15]``, D
     - LO
     - LO

The cells must reach the layout as instantiated (design review RM-5):

* Synthesis holds the four cells and their nets dont_touch, so the path to the word1 register stays
  instead of becoming a constant register, which synthesis would remove.
* The floorplan step holds them again before its tie repair (``flow/revc/revision_code.tcl``). The repair
  would otherwise give each load a new tie cell of its own and delete the original.
* The scan swap reconnects every flop pin, which a held net refuses. ``flow/revc/scan_replace.tcl``
  releases the code nets for the swap alone and then holds them again.
* Every ``conb_1`` has one site of placement padding on each side, because of the kit's npc.2 rule.

The code enters at the top's STATUS word and not inside the response link. Rev C's bench therefore passes
unchanged with the code at 0, and the proofs of rev C's units against rev B's are unchanged. Rev C's final
netlist must hold the four code cells by name.

Clamp limit
~~~~~~~~~~~

The limits move from 0x7000 (28,672) and 0x9000 (-28,672) to 0x6000 (24,576) and 0xA000 (-24,576). Take a
channel value v with sign s and bits b14 to b0. The comparisons stay strict, so a channel at a limit plays
unchanged and does not count as clamped.

.. list-table::
   :header-rows: 1

   * - Case
     - Rev C
     - Rev C1
   * - above the positive limit (p)
     - 0x7001 to 0x7FFF: s = 0, b14 = b13 = b12 = 1, b11..b0 not all zero
     - 0x6001 to 0x7FFF: s = 0, b14 = b13 = 1, and b12 = 1 or b11..b0 not all zero
   * - below the negative limit (n)
     - 0x8000 to 0x8FFF: s = 1, b14 = b13 = b12 = 0
     - 0x8000 to 0x9FFF: s = 1, b14 = b13 = 0
   * - played when p
     - 0x7000
     - 0x6000
   * - played when n
     - 0x9000
     - 0xA000

The clamped words differ in bit 12 for the positive limit and in bits 13 and 12 for the negative one.
Because the values beyond each limit already carry the clamped word's upper bits, the played channel is:

* rev C: bits 15:13 taken from v, bit 12 = b12 OR n, bits 11:0 = v AND NOT (p OR n)
* rev C1: bits 15:14 taken from v, bit 13 = b13 OR n, bit 12 = b12 AND NOT (p OR n), bits 11:0 as in rev C

We checked both forms against min(max(v, -L), L) for all 65,536 values of v. The change touches both
comparators of each channel and the logic of output bits 12 and 13, some 8 to 10 gates a channel and 16 to
24 spares in all. The pair's clamp flag stays the OR of the four comparators. The four-in-a-row abort, the
run count and the 3-cycle count are unchanged.

Change method
~~~~~~~~~~~~~

The change is a script on rev C's final database that connects spare cells and moves wires only (design
review RM-1). No cell is added, removed, moved or resized, fill and taps included.

* The script (``flow/revc1/eco_cone.py``) compares rev C1's synthesized netlist with rev C's final
  netlist. Registers, macros and ports are matched by name, and every net gets a simulation signature
  over 4,096 patterns of the registers and ports that both share, with bus words drawn near their bounds
  (random upper bits over all-zero or all-one lower bits). A register input, macro input or output port
  whose signature differs is a changed point. Bit 12 of the code is a wire move, not logic.
* A net of rev C1's changed cones whose signature a net of rev C carries is taken from rev C as it is,
  and one whose complement is carried is taken through a spare inverter. Every other gate of rev C1 in the
  cones is rebuilt from spare kinds by its truth table, so each rebuilt gate is exact for all of its input
  values.
* Rev C nets in the changed cones are then driven anew, one at a time. A net is taken where driving it
  with one of rev C1's values puts compare points right and none wrong, the most points for the fewest
  rebuilt gates first. Its old driver's output is left open, and the top spare of the rebuilt cone drives
  the net, which keeps its loads. A changed point that no such net puts right takes the rebuilt net at its
  own pin.
* A net that the test inputs reach, or that uses met4 or via3, is never a source and is never driven
  anew, so every held net keeps its pins.
* Every changed point, every compare point that an edit reaches and every compare point that a rebuilt
  function of rev C1 reaches is then proved by SAT: its cone in the edited database and its cone in rev
  C1's netlist are written as two modules over the same sources, and their miter must have no satisfying
  input. A refuted change is found again with the counterexample added to the patterns. The proofs of
  rev C1's final netlist against its RTL and sign-off's equivalence then decide.
* Each spare is taken from the nearest island with a free spare of its kind, weighted towards the pins it
  drives. A net that the change stretches over more than 300 um, with new loads more than 150 um from its
  driver, gets a spare ``buf_4`` near its driver that takes those loads, so that no small driver of rev C
  and no spare drives the long wire.

On rev C's spare base the random words alone missed the corner of a channel at exactly 0x7000. A first
change passed them and a check by enumeration of bus halves, and sign-off's equivalence refuted it at the
loop sequencer's abort (run record eco_03_revc1). With the SAT proof the script finds 53 changed points on
its second attempt. It drives 17 nets anew (the in-range terms of both channels and the drive word bits
whose clamp term changes), moves one pin (drive word bit 13) and uses 58 logic spares and 12 buffers, 70
spares in 24 islands. That is more than the 16 to 24 spares estimated above, because the comparators' OR
trees are rebuilt from two-input spares and 14 drive word bits each take a new AND gate.

The signal pins of the spare kinds and of ``conb_1`` are on li1, except the B input of ``xor2_2`` and the
RESET_B input of ``sdfrtp_1``, which the cells bring up to met1 through mcons of their own. A pin with no
wire in rev C has no mcon, so each spare output and the HI output of ``u_code0`` needs a new one. The
changed masks are therefore mcon, met1, via, met2, via2 and met3. li1 and everything below it, via3, met4,
via4 and met5 stay rev C's. Rev C1's sign-off configuration holds this in its ``[frozen]`` table, which
starts at rev C's final DEF, keeps the base layers, pins and outline, and holds li1, via3, met4, via4 and
met5 with the wires, vias and fill on them.

Routing
~~~~~~~

On a routed database the router moves neighbouring nets and clock trunks whatever their wire type, and it
cannot lower its top layer there, because it stops at the old guides (design review RM-4). Either would
change a held layer or stop the route. The changed nets are therefore routed in a scratch session that
reads rev C's final DEF, with every other net and the held layers kept as fixed special wiring and the top
routing layer at met3. Their wiring is then spliced into the changed DEF.

* No net that uses met4 or via3 in rev C changes, so those layers keep every wire.
* Metal fill on met1 to met3 that the new wiring would touch or come within spacing of is removed. Fill on
  met4 stays.

Clamp path timing
~~~~~~~~~~~~~~~~~

The clamp sits between the prefetched pair and the drive word register, and its flag feeds the run count.
These are the paths that the change rebuilds from spares. Setup slack at the slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (rev C)
     - After (rev C1)
   * - ``u_drive_port.pair_data`` to ``u_drive_port.drv_data``
     - +7.172 ns
     - +4.527 ns
   * - ``u_drive_port.pair_data`` to ``u_drive_port.clamp_run``
     - +7.107 ns
     - +4.646 ns
   * - ``u_drive_port.pair_data`` to ``u_loop_sequencer.abort_latched``
     - +5.822 ns
     - +3.361 ns
   * - ``u_drive_port.pair_data`` to the loop sequencer's phase and start flops
     - +4.208 ns
     - +1.747 ns

The rebuilt comparators are chains of about ten two-input spares over several islands, so the clamp
paths lose about 2.5 ns. The figures are from rev C's sign-off run and a sign-off run of rev C1's timing
(run record eco_03_revc1).

The 7.3 ns output budget is met with margin, because the clamp is ahead of the holding register and
``drv_data`` comes straight from that register over rev C's wires.

Checks and goals
~~~~~~~~~~~~~~~~

Rev C1 meets every rev C target, power included (at most 50 mW on sign-off's figure for the workload run).
The spares add well under 1 mW. By estimate the spare flops and their leaf wire switch about 0.6 pF in
every cycle, some 0.14 mW at 1.8 V and 75 MHz, their own clock energy in the kit's typical Liberty adds
about 0.2 mW, and the leakage of all 992 spares is a few nanowatts at the typical corner.

Rev C1's bench and model take the new limit, with clamp cases between 24,576 and 28,672 of each sign on
each channel, so that the bench fails on rev C's RTL. Rev C1 is proved equal to its RTL from both its
synthesized and its final netlist. Two planted faults must each be caught: the clamp left at 28,672 with
the code at 1, and the code left at 0 with the new clamp.

Rev C1's own run record lists the spares used, the nets rerouted and the layers that carry new wiring.

Rev D
-----

Rev D is a faster speed grade of rev C1: rev C1's function with ``clk`` at 100 MHz (10.0 ns), on rev
C1's outline, pins and met5 straps, so that the top can take it in rev C1's place. It is a new
implementation from synthesis on, with the same ten SRAMs, one MAC lane, clock gating, scan, spares and
revision code. The ports keep rev C1's clamp at 24,576, STATUS word 1 bits 15:12 reading 1, and exactly
3 cycles from each drive strobe to its word. Rev D also mends four port faults that rev C1 keeps (interface
note, Rev D): input words are acted on in order behind a held pair or a LOAD, both channels of a drive
pair take one scale, and a loop that waits for its output half while the port makes no request stops
after its wait limit instead of holding the input link. Rev C1's bench and cases pass on rev D unchanged,
and rev D's extra bench covers the four mends.

Rev D's RTL change is a patch in ``eco/revd`` on rev C1's patched sources. Rev A to rev C1 keep their RTL,
patches, constraints and scripts, and rebuild exactly as released. Rev D's constraints stand in
``constraints/revd``, and its flow (``flow/revd.mk``) runs rev C's floorplan, pin, scan, spare and tree
scripts unchanged with rev D's netlist and constraints, then rev D's own clock ECO (``flow/revd/eco.tcl``).
The trial (``make revd-final REVD_TRIAL=1``) runs rev C's clock ECO in its place.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

The top's budgets keep rev B's shares of the period (50.25% in, 54.75% out), rounded to the tighter side:
5.1 ns in and 5.5 ns out, both from the mean clock arrival. Setup uncertainty stays 0.4 ns, hold
uncertainty 50 ps, and the derates 5% (10% on the SRAM's typical-only view).

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Left for logic and wire
   * - input to its first flop
     - 10.0 - 5.1 - 0.4, less the port register's offset from the mean arrival (up to 0.2 ns) and the
       early derate on its clock (about 0.15 ns)
     - about 4.1 ns, with the flop's setup
   * - flop to output
     - 10.0 - 5.5 - 0.4, less the same offset and the late derate on the launching clock
     - about 3.7 ns, with the flop's clock to output
   * - register to register
     - 10.0 - 0.4 - 0.3 (OCV on about 3.1 ns of clock) - 0.45 (skew) - 0.72 (setup of ``sdfrtp_1``, slow,
       falling data), over 1.05 for the late derate, less 0.8 (clock to output of ``sdfrtp_1``)
     - about 7.0 ns
   * - SRAM read capture, an estimate on the typical-only view
     - 5.0 (half period) - 0.58 (read data with its derate) - 0.4 - 0.46 (skew between the macro's gate and
       the capture's) - 0.4
     - about 3.1 ns for a wire of a few tens of microns

Insertion stays at most 3.5 ns and skew within 0.6 ns at the slow corner (design review RD-4). The
register-to-register figure is the rule for new logic. Flops without a reset (``sdfxtp_1``) leave about
0.3 ns more.

Trial and register stages
~~~~~~~~~~~~~~~~~~~~~~~~~

Rev C1's RTL went unchanged through rev D's flow at 10.0 ns, through rev C's tree, and its slack was read
per unit at the slow corner with propagated clocks, the 174 gate enables beside the registers (design
review RD-1; run record trial_01_revd). Synthesis at 10.0 ns builds every product as a radix-4
multiplier with a parallel-prefix sum, and the worst path of every unit holds at most 7.2 ns of cell
delay, most of them into flops without a reset. No endpoint and no gate enable was below zero at the tree
stage (worst +1.058 ns), and the trial's routed layout read +0.835 ns in sign-off's timing group.

The stages that rev C1's slack at 75 MHz pointed to (reciprocal square root, MAC lane, butterfly,
random-phase multiply, wires to the far macros) are therefore not added: each would lengthen the loop and
add gated registers with no path to mend. Rev D adds one register stage, in the response link.

.. list-table::
   :header-rows: 1

   * - Change
     - Trial path that calls for it
     - Trial slack at the tree stage
   * - skid register behind ``rsp_ready``
     - ``rsp_ready`` to ``u_response_link.fifo_count[2]``, the worst endpoint of the trial, through the
       FIFO's pop to its pointers and count
     - +1.058 ns

The skid register is not needed for the trial's slack. It takes the FIFO's pointers and count off the
path of the one input that has logic behind it, so that ``rsp_ready`` reaches the load of two registers
and their gates only, as every other input reaches one flop. The run record of rev D's layout gives the
slack of every ``rsp_ready`` endpoint, gate enables included, beside the trial's.

The loop keeps rev C1's cycle count (16,742 on the workload), within the 23,000 allowed for one lane and
the 20,000 planned. The response link is outside the loop.

Response link
~~~~~~~~~~~~~

In rev C1, ``rsp_ready`` enables the 33 response output flops and, through the FIFO's pop, the read
pointer and the FIFO count. Rev D adds a skid register of 32 data flops and a valid flag beside the output
register. The output register holds a word when ``rsp_valid`` is 1, and it may take a new word when it is
empty or ``rsp_ready`` is 1.

.. list-table::
   :header-rows: 1

   * - Output register
     - Skid register
     - ``rsp_ready``
     - FIFO pops
     - Output register takes
     - Skid register takes
   * - empty
     - empty
     - either
     - if it holds a word
     - the FIFO's word, if any
     - nothing
   * - full
     - empty
     - 1
     - if it holds a word
     - the FIFO's word, if any, else it empties
     - nothing
   * - full
     - empty
     - 0
     - if it holds a word
     - nothing, it holds
     - the FIFO's word, if any
   * - full
     - full
     - 1
     - no
     - the skid word
     - nothing, it empties
   * - full
     - full
     - 0
     - no
     - nothing, it holds
     - nothing, it holds

The FIFO pops on the skid flag and its own count alone, never on ``rsp_ready``. The skid word counts
against the FIFO's depth of eight in the full flag and in the room that a readback reserves, so that every
writer into the FIFO stalls in rev C1's cycle. ``rsp_valid`` and ``rsp_data`` are then rev C1's in every
cycle, the link still accepts a word in each cycle, and the order of the words is unchanged.

The skid flag sits on the free clock with the reset, as the SRAM wrappers' chip-select flags do, because
it must clear when the skid word moves on. The 32 data flops sit behind a gate of their own, enabled in
the cycle that they load (the FIFO pops and the output register holds), so the gate follows rev C's rule
for a bank that loads on an enable.

Drive port
~~~~~~~~~~

No stage is added between a strobe and its word, and the drive port is rev C1's. The next pair is read,
scaled and saturated ahead of its strobe into the prefetched pair. The clamp and its flag are decoded from
the prefetched pair in the cycle of the request that plays it, ahead of the ``drv_data`` register, and the
same cycle carries the run of clamped pairs and the clamp abort to the loop sequencer. The scale product
is a full-cycle path of its own. A new drive scale applies, as in rev C1, to the first pair fetched after
SET_SCALE takes effect, so the point at which it acts does not move. Rev D's run record gives the slack of
the scale product and of ``pair_data`` to ``drv_data``, to the clamp run, to the abort and to the loop
sequencer's phase and start flops.

Gating rule
~~~~~~~~~~~

New registers follow rev C's gating rule (design review RD-2). A stage in the MAC lane runs on the lane's
unit gate alone, because a second gate in series puts a branch beyond the tree's reach. A stage in another
gated unit takes the free clock through a gate of its own, and behind its source bank's gate it would
load at the same edge as its source and take the old value. Its enable must follow its source's load
whatever the unit enable does in the next cycle, so a flag that marks a pending load clears only when the
stage loads. Rev D's only new stage is the skid register, which loads from the FIFO's words on its own
load condition.

Floorplan, tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev D stands on rev C's floorplan. Pins, outline and the met5 grid are rev C1's, and no macro moves: the
abstract gives the met5 straps as supply pins that follow the macro rows, and the trial showed no
unit-to-macro wire that a move would mend (design review RD-3). The clock and test channel stays under the
south pins. Utilization at the floorplan is 43.8%, against rev C's 41.2% and the 46% limit.

The tree is rev C's: gates at their sinks and sized, the mux at the mean of the sinks, and the spare
flops joined to the free clock at the start of the tree step. Rev D's clock ECO on the routed database
reads the tree at sign-off's slow-corner extraction. It moves the mux beside the tree's root cell when the
two stand more than 50 um apart, and when the latest sink comes within 0.05 ns of 3.5 ns it sizes up the
clock gate nearest each sink within 0.08 ns of the latest, with the stage that the gate drives. On rev D's
layout it found the root 17.8 um from the mux and the latest sink at 3.404 ns, and edited nothing. The
tree measured 2.939 to 3.465 ns (skew 0.526 ns) in the clock report on sign-off's parasitics.

The spare islands keep rev C's grid. The pitch follows from the reach, which is set by the channel, and
the channel is rev C's (2,287.1 by 366.4 um), so 19 by 3 islands keep every point within 85.7 um of one.
The count then follows: 992 spares, about 2.7% of rev D's placed cells where rev C had 3.0%. We keep the
reach and accept the lower share, because a change uses the nearest island and not a share of the die.

A metal change costs slack as well as cells. Rev C1's clamp change cost 2.5 ns on the clamp paths, built
from two-input spares over several islands. At 10.0 ns the same change would leave the path from
``pair_data`` to the loop sequencer's phase and start flops short, so a change of rev D's clamp must
rebuild fewer levels or take a cycle in the loop sequencer. Rev D's run record gives the slack of those
paths, which sets the depth that a change may add.

The revision code wrapper and its held tie cells are rev C1's, with bit 12 on HI, so rev D's base reads
code 1. The code names the drive limit and nothing else: every code from 1 up means 24,576, and rev D's
own metal revisions count up from 1 (design review RD-5). Rev C1 and rev D may then read the same code
while they differ in speed and in metal fixes, so the chip's identification must tell the two grades
apart.

Power and IR drop
~~~~~~~~~~~~~~~~~

Rev C1's sign-off gave 36.87 mW, of which 11.87 mW is the block's own logic and clock power beside the
25 mW required for the SRAMs. Scaled with frequency to 100 MHz (15.8 mW) and with the resynthesized
netlist's 17% more cells (18.5 mW), rev D is estimated at about 44 mW on sign-off's figure against the
50 mW goal. Rev C1's drop of 0.24% at 36.87 mW scales to about 0.29%. The block is one flat level, and the
top adds its own drop to the block's 3%, which the integration notes give.

Checks and goals
~~~~~~~~~~~~~~~~

Rev D has rev C1's limits at the new period and budgets, with power at most 50 mW, and its sign-off
configuration holds pins, outline and met5 with ``[frozen]`` against rev C1's final DEF. It is proved equal
to its own RTL from its synthesized and final netlists, and rev D's response link is proved equal to rev
C1's at every port of the unit, sequentially from reset. Two planted faults must each be caught by the
bench: a skid register that drops a held word when ``rsp_ready`` falls, and the drive scale applied one
pair early.
