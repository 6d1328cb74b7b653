eco_03_revc1: the metal-only change on rev C's final database, not closed
=========================================================================

Rev C1's RTL patch, bench, model and cases are in place, and its synthesized netlist differs from rev C's
at 31 compare points: the 28 drive word bits whose value depends on the clamp, the two run count bits, and
the loop sequencer's abort. Bit 12 of the revision code is found as a wire move from LO to HI of
``u_revision_code.u_code0``. The logic change was not closed: no patch that the script found passed its
own check by enumeration, so rev C1 was not routed, merged or signed off.

The search (``flow/revc1/eco_cone.py``) rewires input pins of rev C's gates in the changed cone to ties,
to nets of the same cone, or to functions of rev C1's netlist built from spares, greedily by the compare
bits that each edit puts right over 4,096 patterns. Its results on the bases of this session:

.. list-table::
   :header-rows: 1

   * - Base and search
     - Patch found
     - Enumeration check
   * - first spare base, signatures only
     - 6 nets take new drivers, 42 spare gates (the OR trees rebuilt)
     - not yet written
   * - the same, pin rewiring
     - 10 pins, 4 spare gates
     - wrong: ``drv_data[12]`` plays 0x7000 for a channel at exactly 0x7000
   * - the same, with bus words near their bounds and counterexamples added
     - 11 pins, 21 spare gates, 28 points enumerated, 25 on random words alone
     - refuted at the run count in a later run with the bus halves enumerated
   * - final base (signoff_11_revc), edits that put no right bit wrong preferred, changed nets as sources
     - the same 10 pins as above each time
     - refuted or unbuildable in every attempt
       (``cannot build _22404_ for _43696_/A1``)
   * - the same, one spare gate in front of a pin offered as well
     - stopped 2 compare bits short (``no edit lowers the 2 wrong compare bits further``)
     - not reached

Cause. The correct patch needs, for each channel, the nand4 of the positive comparator to lose bit 12
(a tie), and the a31oi after it to see the low-bit term without bit 12, a new function (the NOR of bits 8
to 12, or the AND of the existing NOR with NOT bit 12) that exists in neither netlist. The search only
offers ties, nets and functions of rev C1's netlist, so it takes the tie alone, which is right on random
words and wrong exactly at 0x7000 and 0x9000, and then cannot build the drive word bits 12 and 13 over
the nets that the tie left.

What would close it: offer, for a pin, the function that the pin must carry where it matters (its care
set from the point's target value), built as one or two spare gates over the cone's nets, rather than
rev C1's own nets alone. The routing (scratch session on met1 to met3, splice, fill clearance) and the GDS
merge were tried on release 1.1's rev C with a synthetic change of 30 nets: 0 router violations, no
antenna violation, kit DRC clean through the sign-off command, and a GDS comparison that differs only on
mcon, met1, via, met2, via2 and met3. There the sign-off command's ``frozen`` check counted each new mcon
as a change of li1, although the li1 mask did not change; the configuration would need those nets under
``except`` with that reason, which was not written, since no real change was routed.

Not run: rev C1's route, GDS, views, sign-off and proof of the final netlist. Run: the proof of rev C1's
synthesized netlist against its RTL, rev C1's reset check from an unknown state, its function groups
(bench 12 of 12, lines 99.898%, branches 99.731%, mutants 27 of 30 and 20 of 20 in control) and its
planted faults, each caught by the bench in a scratch copy.
