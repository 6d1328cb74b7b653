signoff_07: met5 left to the straps and the top level
=====================================================

The metal fill of signoff_05 covered met5 between the supply straps, and the abstract then obstructed
met5 over the whole die. The requirements keep met5 for the grid and for the top level's wires that
cross the block, so the finish stage now fills met1 to met4 only: the Makefile passes a copy of the
platform's fill rules without met5. The abstract's met5 obstruction is removed after it is written,
since the straps are pin shapes, and the view check now fails on any met5 obstruction (seen to fail on
a copy of the abstract with the obstruction put back).

``make signoff SIGNOFF_ARGS=--record`` in the working tree rebuilt the flow from synthesis:

::

   PASS  drc          3 of 3 items passed, 847 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psd_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The final DEF has no met5 fill shape and 91,197 fill shapes on met4. Every recorded figure is unchanged
from signoff_06 (setup 2.148 ns, hold 0.070 ns), and the project's own checks passed again: clock report
(slow corner 3.114 to 3.344 ns, skew 0.230 ns), reset check, scan shift and floorplan check.
``make views`` then wrote the abstract without a met5 obstruction and passed its check.
