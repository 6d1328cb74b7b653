Integration notes
=================

``psd_engine`` is the PSD equalization engine of the two-shaker vibration control processor. It is a hard
block of 2,309.20 x 1,759.84 um in sky130, clocked at 75 MHz, with ten SRAM macros. We deliver it in two
revisions, each signed off at its own port budgets:

* rev A, without the drive-limit clamp,
* rev B, an ECO of the rev A database that adds the clamp, moves the drive strobe and the drive word to the
  north half of the east edge and tightens the port budgets,
* rev C, rev B's function at about half its power, a new implementation with gated SRAM clocks and
  register banks, as a drop-in for rev B.

Rev A and rev B have the same outline, supplies, clock tree, scan chains and every pin but the 33 drive
pins. Rev C has rev B's outline, pins, supplies, budgets, clocks, modes and scan ports, and its own tree
and chains. These notes give what the chip team needs to place any of them.

Views
-----

``make views`` writes the views of each revision from its own final database, rev A's into
``build/psd_engine/views/``, rev B's into ``build/revb/views/`` and rev C's into ``build/revc/views/``. A view is written again whenever its
database or its script changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``psd_engine.gds``
     - The final GDS with metal fill on met1 to met4, pin shapes on the pin and drawing datatypes
   * - Abstract
     - ``psd_engine.lef``
     - The outline, 122 signal pins (101 on met3, 21 on met4), ``VDD`` and ``VSS`` with every met5 strap as
       pin metal, obstruction on met1 to met4 over the whole die and none on met5
   * - Timing, func
     - ``lib/psd_engine_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - Setup arcs on 44 inputs, hold arcs on 43 (not ``rst_n``), clock-to-output arcs on 74 outputs, and the
       clock insertion of ``clk``
   * - Timing, shift
     - ``lib/psd_engine_shift_ss_100C_1v60.lib``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - Setup and hold arcs on 45 inputs, clock-to-output arcs on 74 outputs, and the clock insertion of
       ``scan_clk``
   * - Netlists
     - ``psd_engine.v``, ``psd_engine.pg.v``
     - Without power pins and without tap and fill cells, and with power pins and every cell
   * - Parasitics
     - ``spef/psd_engine_ss_100C_1v60.spef``, ``_tt_025C_1v80``, ``_ff_n40C_1v95``
     - Extracted with the kit's max, nom and min rules, as sign-off extracts them
   * - Constraints
     - ``sdc/psd_engine_func.sdc``, ``sdc/psd_engine_shift.sdc``
     - Each mode's SDC as the timer resolves it on the routed layout, rev B's func SDC with its own
       budgets

Each timing model is written in a session with its corner alone loaded, so that the fast model keeps the
fast clock-to-output. The session reads that corner's SPEF and the SDC of the model's mode without
``set_driving_cell``, because the model would otherwise count the driver of the clock port into every arc.
The arcs therefore start at a sharp edge on the pin, and the top's own drivers must be timed with them.
The derates of the SDC (5% on cells and nets, 10% on the SRAM) are part of the arcs. The mode SDCs name
the register nearest the mean clock arrival as the reference of the port budgets, so they need no helper
script.

The top times each mode with that mode's models and SDC, as sign-off does. Func takes the func models with
``clk`` at 13.333 ns, and shift takes the shift models with ``scan_clk`` at 40 ns. Every model names its
cell ``psd_engine``, so the top reads the models of one mode at a time. Each library is named after its
file (``psd_engine_shift_ss_100C_1v60``, for example), so the two modes' models can be told apart in a
report.

In the shift models every tester input has setup and hold arcs to ``scan_clk``, and every output a
clock-to-output arc from it, against the 20 ns budgets of Ports and budgets. ``scan_en`` is timed in this
mode, and its setup arc, which covers the enable of every scan flop and clock gate, is the tightest port
arc of the mode. ``rst_n`` clears the registers directly in test mode, so its setup and hold arcs give the
tighter of its recovery and removal at those registers and its setup and hold at the synchronizer. The
clock insertion is that of ``scan_clk`` through the clock mux. ``clk`` carries capacitance but no arcs in
the shift models, as ``scan_clk`` and ``scan_en`` do in the func models.

``test_mode`` carries capacitance and no arc in both sets of models. Sign-off holds it by case analysis,
at 0 in func and at 1 in shift, and times no path from it, so the models give it none rather than an arc
that nothing was checked against. The top must hold the pin at the same value in each mode with its own
case analysis. The clock mux select and the reset bypass that it drives are then static, as in sign-off.

The netlist without power pins keeps the antenna diodes, whose pins the SPEF joins. The flow's own
final netlist of rev A leaves them out.

``make views`` ends with ``scripts/check_views.py`` on each revision. It checks:

* that the RTL top has the ports of the port table (Interface specification, Ports), and that the LEF,
  each Liberty file, each SPEF and the netlist have them with their directions,
* that the LEF is the size of the die, has every signal pin on met3 or met4 with exactly the shape and
  place that the final DEF gives it, carries the met5 straps in ``VDD`` and ``VSS``, obstructs met1 to met4
  over the whole die and leaves met5 open,
* for rev B, that ``drv_strobe`` and ``drv_data`` stand in the mirror images of their rev A places about
  one line, and every other pin where rev A's LEF has it,
* that each Liberty file has its mode's clock (``clk`` or ``scan_clk``) as a clock pin with its
  insertion, setup and hold arcs on every timed input, a clock-to-output arc on every output and no arc on
  a port that the mode does not time, that each mode has three corners, and that the insertion falls from
  the slow to the fast corner,
* that each arc agrees with the sign-off slack of its port in its mode and corner. The slack that the
  arc, the budget and the mean clock arrival give may exceed sign-off's by 50 ps at most. Beyond that the
  two may differ only by the clock pessimism that sign-off gives back, which raises its slack by at most
  the 10% derate spread over the mean arrival, and on an input by the outside driver's load delay. The
  arcs of ``rst_n`` are compared with the worse of sign-off's setup and recovery, and of its hold and
  removal,
* that the wire capacitance of the SPEF falls from the max to the min rules,
* that the netlist has every instance of the final netlist with the same cell and connections, and
  nothing more but whole cell types that the final netlist leaves out,
* that each mode SDC names only ports of the table and instances of the netlist, and gives every timed
  port the minimum and maximum delays of the revision's sign-off limits.

The slack comparison needs a sign-off run of the same final DEF. The check reads the DEF's checksum in
the run's report and fails on any other run. ``make views`` takes rev A's run from ``build/signoff_full``
and rev B's from ``build/signoff_revb``, as ``make signoff`` writes them, or from the folders given as
``VIEWS_SIGNOFF_reva`` and ``VIEWS_SIGNOFF_revb``.

Pins
----

Pin centres are in um from the lower left corner of the die. Pins on met3 are 0.80 um deep and 0.30 um
wide, on the east and west edges, 2.04 um apart. Pins on met4 are 0.30 um wide and 0.80 um deep, on the
south edge, 2.76 um apart. Every bus counts from bit 0 at the first place given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and layer
     - Rev A
     - Rev B
   * - ``in_valid``, ``in_ready``, ``in_data[0]`` to ``in_data[31]``
     - west, met3
     - y 846.26, 848.30, then 850.34 up to 913.58
     - same
   * - ``drv_strobe``
     - east, met3
     - y 878.22
     - y 882.30
   * - ``drv_data[0]`` to ``drv_data[31]``
     - east, met3
     - y 876.18 down to 812.94
     - y 884.34 up to 947.58
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data[0]`` to ``rsp_data[31]``
     - east, met3
     - y 951.66, 953.70, then 955.74 up to 1,018.98
     - same
   * - ``scan_in[0]`` to ``scan_in[7]``
     - south, met4
     - x 1,345.50 up to 1,364.82
     - same
   * - ``test_mode``, ``scan_en``, ``clk``, ``scan_clk``, ``rst_n``
     - south, met4
     - x 1,367.58, 1,370.34, 1,373.10, 1,375.86, 1,378.62
     - same
   * - ``scan_out[0]`` to ``scan_out[7]``
     - south, met4
     - x 1,381.38 up to 1,400.70
     - same

The east pins lie within the frontage of the central channel, whose middle is at y 880.26. Rev A's drive
pins run south from the middle. Rev B moves each of them to its mirror image about the middle, into the
slots that rev A keeps free, so the drive port's registers at the middle reach both sets over similar
wires. One empty slot (y 949.62) then separates ``drv_data[31]`` from ``rsp_valid``. No other pin moves. Rev C's
pins are rev B's, shape for shape, which its sign-off holds against rev B's final layout.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, shared by the cells and the SRAMs, whose own pins
``vccd1`` and ``vssd1`` are joined to it inside the block. The grid has met1 rails, met4 vertical straps
over the standard-cell area and met5 horizontal straps across the whole die, 5.0 um wide, in VDD and VSS
pairs 1.66 um apart.

.. list-table:: Met5 straps, centre y in um
   :header-rows: 1

   * - Place
     - ``VDD``
     - ``VSS``
   * - south SRAM row, south edge
     - 20.86
     - 14.20
   * - south SRAM row, north edge
     - 689.44
     - 696.10
   * - central channel
     - 739.175, 830.785, 922.395, 1,014.005
     - 745.835, 837.445, 929.055, 1,020.665
   * - north SRAM row, south edge
     - 1,070.40
     - 1,063.74
   * - north SRAM row, north edge
     - 1,738.98
     - 1,745.64

The top must join every strap at both its west and its east end. Those ends are the feed points of the
block's IR-drop analysis, and the LEF gives each whole strap as pin metal so that the top can reach them.

Met5 inside the block carries these straps and nothing else. Top-level met5 wires may cross the block
from west to east in the bands between the straps, with met5 spacing to the strap edges:

* y 0 to 11.70 and 1,748.14 to 1,759.84, along the die edges,
* y 23.36 to 686.94 and 1,072.90 to 1,736.48, over the SRAM rows,
* y 698.60 to 736.675 and 1,023.165 to 1,061.24, at the edges of the central channel,
* y 748.335 to 828.285, 839.945 to 919.895 and 931.555 to 1,011.505, within the central channel.

The straps span the full width on the top metal, so no top-level wire can cross the block from north to
south.

The requirement allows 3% static drop on each rail (54 mV at 1.8 V) from the top's supply to every cell,
and the drops of the two levels add. The block's sign-off holds its own drop, from the feed points, to
3%. The block's share of the chip's 3% is the drop that it measures, given below, and the top's drop to
the feed points must stay within the rest. The analysis takes 2.5 mW for each SRAM and the workload's
power for the cells.

.. list-table:: Static drop from the feed points
   :header-rows: 1

   * - Rail
     - Rev A
     - Rev B
     - Rev C
   * - worse rail
     - 7.95 mV (0.44%)
     - 7.96 mV (0.44%)
     - 4.24 mV (0.24%)

These come from the sign-off runs signoff_08 (rev A, 71.5 mW of workload power), signoff_09 (rev B,
71.6 mW) and signoff_10_revc (rev C, 36.5 mW), each on the worse of ``VDD`` and ``VSS``.

Power
~~~~~

The block's power on the workload is given below by class, from sign-off's power report of the same
runs. Sign-off takes the activity of the bench run ``test=workload`` in mode func (2.82 ms at 13.333 ns)
and times the power at the typical corner. The SRAM's Liberty has internal power on its two clock pins
alone, so the required 2.5 mW for each SRAM is added as a class of its own. The activity comes from a run
without cell delays, so glitch power is left out, and every SRAM figure is an estimate.

.. list-table:: Workload power, tt_025C_1v80, in mW
   :header-rows: 1

   * - Class
     - Rev A
     - Rev B
     - Rev C
   * - SRAM, required figure (2.5 mW for each of ten)
     - 25.00
     - 25.00
     - 25.00
   * - SRAM, Liberty (internal power of ``clk0`` and ``clk1``, leakage, pin switching)
     - 22.97
     - 22.97
     - 2.25
   * - Sequential cells
     - 13.54
     - 13.55
     - 3.14
   * - Clock network (tree buffers, clock gates and the clock mux)
     - 7.93
     - 7.94
     - 4.32
   * - Combinational cells
     - 2.10
     - 2.10
     - 1.77
   * - Total, sign-off's figure
     - 71.55
     - 71.56
     - 36.48
   * - Total without the required SRAM figure
     - 46.55
     - 46.56
     - 11.48
   * - Leakage, part of the classes above
     - 0.18
     - 0.18
     - 0.18

The SRAM view's only dynamic power is its clock-pin energy, 13.8 pJ at each edge whether or not the
macro is selected, so the required 2.5 mW and the Liberty figure both stand for the macros. We give the
total with and without the required figure, and both are estimates. Of the SRAMs' 22.97 mW from Liberty in
rev A and rev B, 22.78 mW is clock pin internal power and 0.18 mW leakage. Rev C clocks each macro port
only in the cycles in which it is selected, 99.6% of one port's cycles over the eleven used ports, and
the run record power_01_revc gives its power by unit. The cells leak 0.16 uW at the typical corner, so
the leakage is the SRAMs'. Leakage at other corners was not measured.

Clocks
------

``clk`` is the core clock, 13.333 ns (75 MHz). ``scan_clk`` is the 40 ns (25 MHz) scan clock. One clock
mux inside the block passes ``scan_clk`` when ``test_mode`` is 1 and ``clk`` otherwise, so both clocks
reach every register and every SRAM clock pin through the same tree. Its root, the clock mux, stands at
the middle of the clock sinks near the centre of the central channel, fed up the clock and test channel
and along the central channel from the south pins. ``clk`` should be driven by a cell
no weaker than ``sky130_fd_sc_hd__buf_4``, which is the driver that sign-off assumes.

The port budgets count from the mean clock arrival at the block's registers, so the top balances its own
registers that exchange data with the block against that arrival. The timing models give the insertion
from the ``clk`` pin at each corner (``max_clock_tree_path`` and ``min_clock_tree_path``), the shift
models that from the ``scan_clk`` pin, and a top timed with them picks it up. Rev B keeps the rev A tree.
Only the leaf net that takes the clamp's two new flops was routed again. Rev C has a tree of its own
through 174 clock gates (``sky130_fd_sc_hd__sdlclkp``), built to the gates' clock pins with the sinks
behind them, and its insertion is later than rev B's.

.. list-table:: Clock arrival at registers and SRAM clock pins, from the clk pin
   :header-rows: 1

   * - Corner
     - Rev A insertion, skew
     - Rev B insertion, skew
     - Rev C insertion, skew
     - Mean arrival, rev B and rev C
   * - ss_100C_1v60
     - 2.980 to 3.176 ns, 0.196 ns
     - 2.982 to 3.177 ns, 0.195 ns
     - 3.116 to 3.442 ns, 0.326 ns
     - 2.949 and 3.126 ns
   * - tt_025C_1v80
     - 1.650 to 1.776 ns, 0.126 ns
     - 1.651 to 1.776 ns, 0.125 ns
     - 1.721 to 1.894 ns, 0.173 ns
     - 1.635 and 1.727 ns
   * - ff_n40C_1v95
     - 1.089 to 1.177 ns, 0.088 ns
     - 1.089 to 1.177 ns, 0.088 ns
     - 1.146 to 1.257 ns, 0.111 ns
     - 1.087 and 1.155 ns

These come from ``make clock-report``, ``make revb-clock-report`` and ``make revc-clock-report`` with the
extracted SPEF of the sign-off runs signoff_08, signoff_09 and signoff_10_revc. The mean register arrival
that the port budgets count from is sign-off's ``clock_latency_ns`` (rev A 2.948 ns at the slow corner).
Rev C's mean arrival is 0.177 ns later than rev B's at the slow corner, 0.092 ns at the typical and
0.068 ns at the fast corner. Its port budgets count from its own mean, so the budgets that the top sees
are rev B's, but the port arcs of its timing models move with the mean (table below). A top whose
registers were balanced against rev B's arrival takes rev C's arcs from its models, or moves its own
clock by the difference.

.. list-table:: Port arcs of the func timing models, first table entry (sharpest input, least load)
   :header-rows: 1

   * - Corner
     - ``drv_data[0]`` clock to output, rise and fall, rev B
     - the same, rev C
     - ``drv_strobe`` setup, rise, rev B
     - the same, rev C
   * - ss_100C_1v60
     - 3.924 and 3.944 ns
     - 3.975 and 4.021 ns
     - 2.026 ns
     - 2.188 ns
   * - tt_025C_1v80
     - 2.123 and 2.122 ns
     - 2.159 and 2.173 ns
     - 1.139 ns
     - 1.210 ns
   * - ff_n40C_1v95
     - 1.389 and 1.394 ns
     - 1.425 and 1.440 ns
     - 0.813 ns
     - 0.820 ns

The arcs come from the views of ``make views`` (``build/revb/views/lib`` and ``build/revc/views/lib``),
whose check holds each of them to sign-off's slack of its own revision.

The limits are 3.5 ns of insertion and 0.6 ns of skew at every corner.

Ports and budgets
-----------------

The ports are listed in the interface note (Interface specification, Ports). Every input but
``rsp_ready`` goes straight into a flip-flop, and every output leaves from one. ``rsp_ready`` drives the
load enable of the response output registers, and its budget covers that path. In rev B its input buffer
stands at the pin. In rev C it enables the clock gate of those registers, and the path ends at the gate.

An input budget is the latest time after the mean clock arrival at which the input may reach the pin. An
output budget is the part of the period that the outside path from the pin to its register may take.
Minimum delays are 0 ns in and out, in every mode and revision.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``, rev A
     - ``func``, rev B and rev C
     - ``shift``, all
   * - ``in_valid``, ``in_data``, ``drv_strobe``, ``rsp_ready``, ``scan_in``
     - 5.3 ns in
     - 6.7 ns in
     - 20 ns in
   * - ``in_ready``, ``drv_data``, ``rsp_valid``, ``rsp_data``, ``scan_out``
     - 6.0 ns out
     - 7.3 ns out
     - 20 ns out
   * - ``rst_n``
     - at most 6 ns from the pin to the first synchronizer flop
     - same
     - 20 ns in
   * - ``scan_en``
     - held at 0
     - held at 0
     - 20 ns in
   * - ``test_mode``
     - held at 0
     - held at 0
     - held at 1

In ``func`` the budgets count from the mean arrival of ``clk``, and in ``shift`` from that of
``scan_clk``. Sign-off takes ``sky130_fd_sc_hd__buf_4`` as the outside driver and 20 fF as the outside
load.

Several inputs reach their first register over a long wire, and the timing models lump that wire's
capacitance at the pin (``drv_strobe`` and ``scan_in``, and ``rsp_ready`` in rev A, about 0.15 to 0.21
pF). A top that times them with the models counts its driver's delay into the whole capacitance, so their
setup is pessimistic and their hold optimistic by up to that load delay.

Drive timing
------------

``drv_data`` takes the requested pair exactly 3 cycles after the edge at which ``drv_strobe`` is sampled
high, in both revisions. The measured frequency response of the shaker system includes this delay, so it
must not change at the top either. Requests must be at least 16 cycles apart.

Reset
-----

* ``rst_n`` is active low and asynchronous at the pin. In functional use it passes a two-stage
  synchronizer. The internal reset is asserted just after the second rising edge of ``clk`` that samples
  ``rst_n`` low, and released just after the second edge that samples it high. A transfer at that second
  edge or earlier is a normal transfer, and its word is dropped if it has not been acted on yet.
* ``rst_n`` must be held low for at least 4 cycles of ``clk`` while ``clk`` runs. Two cycles pass through
  the synchronizer and two more clear the enables of the SRAM input registers.
* During reset ``in_ready`` and ``rsp_valid`` are 0 and ``drv_data`` is 0. ``in_ready`` rises within 4
  cycles after the reset ends, and the contents of the SRAMs survive it.
* In test mode the synchronizer is bypassed and ``rst_n`` acts directly, timed on ``scan_clk`` like the
  other tester inputs.

Test mode and scan
------------------

``test_mode`` at 1 selects ``scan_clk`` and hands the reset to the tester. ``scan_en`` at 1 shifts the
chains and also opens every clock gate through its test enable. In functional use both must be held at 0. Rev C's 174 gates
all take ``scan_en`` on their test enable, so every chain shifts through them exactly as in rev B. In
capture, with ``scan_en`` at 0, each gate follows its functional enable, so a flop behind a closed gate
keeps its shifted value, as the flops behind rev A's four unit gates already do. A pattern generator must
model the gates (the kit's ``sdlclkp`` latch, open while the clock is low).

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Flops
   * - 0 to 7
     - ``scan_in[i]``
     - ``scan_out[i]``
     - 780 or 781 in rev A (chains 1 and 5 hold 781), chain 3 holds 782 in rev B

Rev C's chains are stitched anew on its own placement, 780 or 781 flops each (chains 0, 2, 4 and 6 hold
781), so rev B's chain map and patterns do not apply to it. Its chain record is written beside its final
database (``build/revc/final/scan_chains.txt``).

The eight chains are stitched by location and their lengths lie within 5% of each other. Rev B puts the
two flops of the clamp's run count into the chain whose flop is nearest to each, both into chain 3. Shift runs at 25 MHz on
``scan_clk`` with ``test_mode`` and ``scan_en`` at 1, and capture at the same rate with ``scan_en`` at 0.
The shift mode's SDC times both.

Drive-limit clamp (rev B)
-------------------------

Rev B limits every played drive pair to seven eighths of full scale. The clamp acts after the scaling and
saturation, between the prefetched pair and ``drv_data``, so the strobe-to-word count stays 3.

* Each channel above 28,672 plays as 28,672, and each below -28,672 as -28,672. A pair is clamped when
  either channel is.
* The request that plays the fourth clamped pair in a row plays it clamped and raises the abort in the
  same cycle, exactly as an ABORT packet in that cycle would. Every later request is answered with zero,
  the loop stops at its next phase boundary and nothing is committed.
* A zero answer is an unclamped pair, so an uncommitted half, the wait after START or ABORT, and
  ``running`` at 0 all end a run of clamped pairs. Reset, START and ABORT clear the count.
* STATUS shows a clamp abort as ``abort`` at 1 in word 1, bit 1. ``overrun`` stays 0 unless a frame end
  overran in the same cycle. No status bit is added, so the host tells a clamp abort from its own ABORT
  by whether it sent one. START clears the abort as before, except that a clamp abort in the very cycle in
  which a waiting START takes effect wins, and START must then be sent again.

Rev C's spare base and rev C1
-----------------------------

Rev C's base was rebuilt with 992 spare cells in 85 islands and a metal revision code, so that later
changes can be made in metal alone (specification, Rev C1). For the top it is a new rev C: the outline,
every pin and the supplies stay rev B's and release 1.1's, but every mask changes, and the timing views,
SPEF and netlists must be taken again from ``make views``. The spares add no port, carry no function and
are off the scan chains, and the 57 spare flops are sinks of the block's tree. STATUS word 1 bits 15:12
read 0 (interface specification, STATUS).

Rev C1 differs from this base only in the masks mcon, met1, via, met2, via2 and met3, with their fill:
the drive clamp at 24,576 and the revision code 1, which STATUS word 1 bits 15:12 read. Its pins, outline,
LEF abstract and every other mask are the base's, which ``make revc1-mask-compare`` checks on the two GDS
files. Its timing views, SPEF and netlists differ from the base's and come from ``make views`` beside the
others (``build/revc1/views``). The clamp paths inside the block lose about 2.5 ns of setup slack (run
record eco_03_revc1), and no port arc moves by more than the routing of the change. A top that takes rev
C1 keeps the base's floorplan, grid and pin wiring, and needs only the new metal masks and views.

Rev D
-----

Rev D is rev C1 at 100 MHz. For the top it stands in rev C1's place: the outline, every pin shape, the
supply pins and the met5 straps that the top joins are rev C1's, which rev D's sign-off holds with
``[frozen]`` and ``make views`` checks on the abstract (``--reference-straps``). Every mask below met5 is new,
and the timing views, SPEF and netlists come from ``make views`` (``build/revd/views``). What changes for the
top:

.. list-table::
   :header-rows: 1

   * - Item
     - Rev C1
     - Rev D
   * - ``clk``
     - 13.333 ns
     - 10.0 ns
   * - input budget
     - 6.7 ns
     - 5.1 ns
   * - output budget
     - 7.3 ns
     - 5.5 ns
   * - mean clock arrival, slow corner
     - 3.092 ns
     - 3.154 ns
   * - insertion, slow corner, latest sink
     - 3.433 ns
     - 3.465 ns (skew 0.526 ns)
   * - ``clk`` insertion in the slow timing view (``max_clock_tree_path``)
     - 3.458 ns
     - 3.436 ns (3.070 ns for the rising edge)
   * - ``minimum_period`` of ``clk`` in the slow / fast timing view
     - 12.255 / 3.927 ns
     - 9.095 / 3.824 ns
   * - largest setup requirement of an input in the slow view
     - 1.998 ns (``rsp_ready``)
     - -0.612 ns (``rsp_ready``, now one register stage at the port)
   * - largest clock-to-output delay in the slow view
     - 5.889 ns (``scan_out[3]``)
     - 5.553 ns (``scan_out[1]``)
   * - power on the workload, sign-off's figure
     - 36.87 mW
     - 41.17 mW (16.17 mW without the SRAMs' required figure)
   * - static IR drop of the block
     - 0.24%
     - 0.25% (4.56 mV) of the 3% per rail; the top's own drop adds to it
   * - STATUS word 1 bits 15:12
     - 1
     - 1

``rsp_ready`` now enables only the response output register and a skid register beside it, so its path
inside the block ends at two clock gate enables and two flops (+1.421 ns at the slow corner with the 5.1 ns
budget). The top must still tell rev C1 from rev D by the chip's own identification, since both read
revision code 1. Rev A to rev C1 keep four port faults that rev D mends (interface note, Rev D): a packet
behind a pair that the ring guard holds can be acted on first, a ring LOAD's last words can overwrite the
pairs that follow it, one drive pair can play its channels at two scales, and the input link stays held
while a loop waits for its output half and no drive request comes. In rev D such a loop stops as at an
overrun once the port has made no request for 16,384 cycles, or for twice its last request interval if
that is longer, while a word waits on the input link (interface note, Drive port), so the top must not
pause drive requests during a running test. The timing view rows compare the functional-mode Liberty
files of ``make views`` for the two levels (rev C1's of release 1.2's layout, rev D's of its layout with
the port mends), each at the smallest input slew and load of its table, the larger of rise and fall, over
every port; a top times its own slews and loads from the files themselves. Rev D's views passed their
check against its whole sign-off run on the same layout (``PASS views``, run record signoff_13_revd).

Estimates
---------

The SRAM macros have a typical timing view only, which the constraints derate by 10% at every corner.
These figures rest on it and are estimates:

* every setup and hold slack of a path that starts or ends at an SRAM, and so the worst setup slack of a
  corner wherever an SRAM read path sets it,
* the ``minimum_period`` of ``clk`` or ``scan_clk`` in a timing model wherever such a path sets it,
* the clock arrival at the SRAM clock pins, in so far as it depends on the pins' capacitance.

The port arcs of the timing models, the budgets and the arrival at the registers do not pass through an
SRAM. The IR drop takes the required 2.5 mW for each SRAM, not a figure of the view.

Not checked
-----------

* Flat timing at a top of the netlist and SPEF against the timing models.
* The abstract against the GDS. The check holds the LEF to the final DEF only.
* Hold at the top with a real driver on the long input wires named above.
* The drop and the antenna rules of the top's wiring to the feed points and pins.
* The SPEF has no capacitance to the metal fill, as sign-off's has none.
* The slack comparison catches an arc made optimistic by more than 50 ps, but a pessimistic one only when
  it exceeds the clock pessimism allowance, which is up to 0.35 ns at the slow corner, and on the setup arc
  of an input with a long wire also the outside driver's load delay (up to 1.08 ns in all).
