Rev C unit proofs of the transform engine and drive synthesizer
===============================================================

Rev C moves the registers of ``fft_engine`` (with ``butterfly``) and ``drive_synth`` behind bank gates,
one ``clock_gate`` for each load enable, and keeps every function of rev B. The unit proof against rev B
(design review RV-4) runs the equivalence checker from reset with the gates as enables, and for these two
units it ends undecided. We settled both with two further proofs on the open formal tools. Both prove
the units equal.

Why the checker's proof does not decide
---------------------------------------

We read the checker's runs and both units' RTL in both revisions. Three things stand in the way.

* Registers without a reset. Most data registers of both units have none, and several outputs come
  straight from them (``t1_addr``, ``c_addr``, ``tr0_addr``, ``out_wdata`` and others). From reset, the
  checker takes rev B's unset registers as unknown and rev C's as free, so the relation it needs is
  "equal wherever rev B's value is known", which no pairing of registers gives. It found no relation
  within 150 s or 900 s. Run once by hand for 600 s, it found none either with the option that couples
  the power-up values of unset registers between the designs (both units), nor with the one that
  chooses them after the reset (``fft_engine``).
* Registers loaded in reset (``fft_engine`` only). Eleven banks without a reset have ``!rst_n`` in their
  load: ``spare_lower``, ``spare_upper``, ``twiddle_next``, ``twiddle_slot0``, ``twiddle_slot1`` and, in
  the butterfly, ``a_word``, ``mul_x0``, ``mul_x1``, ``cos_q``, ``sin_q`` and ``keep_first``. While a
  start input holds the unit enable open during reset, rev C loads them from ``c_rdata`` and the operand
  while rev B's hold. Each is written again before it is read, so the outputs do not change, but the
  two designs leave reset in different states. ``drive_synth`` has no such bank: all its loads with
  ``!rst_n`` are on registers with an asynchronous reset.
* Multipliers. A relation that holds only where rev B's value is known makes a solver compare two copies
  of every multiplier under that condition: four 16x9 window products and four butterfly products in
  ``fft_engine``, four 17x16 products in ``drive_synth``. A first attempt of ours that compared them this
  way did not finish in 15 minutes.

The SRAM address banks are not a cause here. In both units rev C loads them under exactly the enables
with which rev B's registers loaded.

How the proofs are built
------------------------

Both proofs use one model, written by ``tb/formal/revc_unit_side.tcl`` for each revision alone:

* the unit is flattened, and every register behind a clock gate is moved to the free clock with the
  gate's enable (Yosys's ``formalff -declockgate``), as sign-off's proofs take the gates, with no latch
  left,
* ``scan_en`` is held at 0 and ``rst_n`` at the level that the check needs,
* every register is cut open, so that its present value is an input and its next value an output.

``tb/formal/revc_unit_proof.py`` places both revisions side by side with shared inputs, pairs every
register by name (rev C's four ``g_fifo_data[i].word`` are rev B's ``fifo_data[i]``) and fails on any
register without a partner. A check is then one transition of both units from every state of the kind
that the method describes. Apart from one register that holds each check's result, which the bounded
engine needs, the model has no state, so ABC's bounded engine decides every check in its second frame,
with a budget of 2,000,000 conflicts for that frame. A check that uses up the budget counts
as undecided and fails, because the engine reports a pass also where it stops there. Each check also has
a wall limit of 3,600 s, which only stops a run that hangs. The largest check took 67,309 conflicts, so
the budget leaves a factor of about 30, and no machine load changes the count.

Common state
~~~~~~~~~~~~

``make revc-unit-proof-common-state`` gives both units the same value in every register, with ``rst_n``
high, and requires every next register value and every output to be equal. Multipliers with the same
operands merge in the solver's graph, so none has to be compared.

This proves that from any state the two units share, after reset and in any cycle, they stay equal at
every register and every output as long as ``rst_n`` stays high. It does not cover the reset itself,
nor power-up values that differ between the designs, nor the states after reset in which
``fft_engine``'s reset-loaded banks differ.

Invariant from reset
~~~~~~~~~~~~~~~~~~~~

``make revc-unit-proof-invariant`` tracks every bit of rev B as known or unknown (Yosys's ``xprop``) and
proves by induction the invariant that every bit known in rev B holds the same value in rev C. Rev C's
value is free wherever rev B's is unknown. Every output bit known in rev B must be equal in rev C. The
checks are:

* released: with ``rst_n`` high, the invariant holds again after one cycle,
* in reset: with ``rst_n`` low, the invariant and the lemma that rev B's eleven reset-loaded banks stay
  unknown hold again after one cycle,
* the reset values of all registers with an asynchronous reset are equal (22 in ``fft_engine``, 30 in
  ``drive_synth``), read from both netlists, since holding ``rst_n`` low makes them constants.

Each multiplier is split into two cases so that no two copies are compared. Where the operand bits are
known in rev B, they are held known, both revisions take the same operands and the products merge.
Where they are not, every multiplier is cut to a free value, and rev B's product is unknown. The two
cases cover every state.

The invariant holds at power-up, where rev B's unset registers are all unknown. So, with ``rst_n`` low
from power-up for at least one cycle and high from then on, and ``scan_en`` low, every output bit that
rev B determines by X-propagation is equal in rev C in every cycle. This is the claim of the checker's
proof from reset, with rev B's unknowns free. It covers the reset and the reset-loaded banks, and with
them the states that the common state proof leaves out. It does not cover a second reset after the
first (the bench's ``test=reset_mid`` tests one), nor bits that rev B leaves unknown, and X-propagation may
count some bits as unknown that rev B in fact determines, so those go uncompared.

Neither proof covers more than the RTL. The gates are taken as enables, and rev C's netlists are held
to rev C's RTL by sign-off's proofs and the unit proof's own netlist job.

Results
-------

Runs on the patched copies in ``build/revb/src`` and ``build/revc/src``, one after the other, with the
machine's load average between 1 and 2. The checker's rows come from one run of all nine units at a load
average near 5, and their times are those of the whole unit, its three jobs included.

.. list-table::
   :header-rows: 1

   * - Method
     - Unit
     - Check
     - Result line
     - Time
   * - checker, from reset
     - ``fft_engine``
     - 150 s wall
     - ``INCONCLUSIVE (from reset, exit 2)``
     - 176 s
   * - checker, from reset
     - ``drive_synth``
     - 150 s wall
     - ``INCONCLUSIVE (from reset, exit 2)``
     - 188 s
   * - common state
     - ``fft_engine``
     - transition, 703 conflicts
     - ``fft_engine common_state: PASS as expected (4 s)``
     - 4 s
   * - common state
     - ``drive_synth``
     - transition, 4,139 conflicts
     - ``drive_synth common_state: PASS as expected (8 s)``
     - 8 s
   * - invariant
     - ``fft_engine``
     - released, 67,309 conflicts
     - ``fft_engine released: PASS as expected (19 s)``
     - 19 s
   * - invariant
     - ``fft_engine``
     - released products, 884 conflicts
     - ``fft_engine released_products: PASS as expected (7 s)``
     - 7 s
   * - invariant
     - ``fft_engine``
     - in reset, 21,734 conflicts
     - ``fft_engine in_reset: PASS as expected (6 s)``
     - 6 s
   * - invariant
     - ``fft_engine``
     - in reset products, 220 conflicts
     - ``fft_engine in_reset_products: PASS as expected (5 s)``
     - 5 s
   * - invariant
     - ``drive_synth``
     - released, 36,427 conflicts
     - ``drive_synth released: PASS as expected (27 s)``
     - 27 s
   * - invariant
     - ``drive_synth``
     - released products, 837 conflicts
     - ``drive_synth released_products: PASS as expected (15 s)``
     - 15 s
   * - invariant
     - ``drive_synth``
     - in reset, 422 conflicts
     - ``drive_synth in_reset: PASS as expected (6 s)``
     - 6 s
   * - invariant
     - ``drive_synth``
     - in reset products, 141 conflicts
     - ``drive_synth in_reset_products: PASS as expected (5 s)``
     - 5 s

Both make targets ended with a pass: ``unit proof, common state: PASS, 2 units`` in 36 s and ``unit
proof, invariant: PASS, 2 units`` in 2 min 41 s, each with its fault checks. Most of the time is model
building.

Each target also runs a copy of rev C's unit with bit 0 of one address inverted (``t1_addr`` in
``fft_engine``, ``tr1_addr`` in ``drive_synth``), and passes only if that copy fails at the inverted
register:

.. list-table::
   :header-rows: 1

   * - Method
     - Result line
   * - common state
     - ``fft_engine fault: FAIL as expected (5 s) at t1_addr``
   * - common state
     - ``drive_synth fault: FAIL as expected (10 s) at tr1_addr``
   * - invariant
     - ``fft_engine fault: FAIL as expected (20 s) at t1_addr``
   * - invariant
     - ``drive_synth fault: FAIL as expected (35 s) at tr1_addr``

Four more faults were run once by hand and are not part of the targets. With one bit of rev C's
``second_hold`` (butterfly) or of a ``drive_synth`` FIFO word inverted, both methods fail at that
register. With ``spare_lower`` left off the list of reset-loaded banks, the invariant's reset check fails
at ``spare_lower``, because rev C loads it in reset. With one bit of rev C's ``xorshift`` reset value
changed, the reset value check fails at ``xorshift``.

Open
----

The checker's own proof of both units stays undecided at its limits of 150 s and 900 s, so the two rows
of ``signoff/pending`` still describe that check.
