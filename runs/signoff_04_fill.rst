signoff_04 and signoff_05: metal fill
=====================================

The finish stage now fills met1 to met5 with the platform's fill rules: 15,091 shapes on met1, 32,137 on
met2, 41,199 on met3, 92,325 on met4 and 172,956 on met5. Both runs below used the layout of ``final_03``
with fill added, and a trial configuration that adds the kit's density deck to the DRC.

signoff_04 streamed the fill with the platform's own KLayout technology, which names the fill layers
``met1.FILL`` and so on and numbers them itself (5/28 to 13/28). Sign-off holds the GDS to the database
and found the fill missing:

::

   FAIL  lvs          9 of 10 items passed, 396 s
           fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which belongs on layer 36/28, met2 fill, which belongs on layer 41/28, met3 fill, which belongs on layer 34/28, met4 fill, which belongs on layer 51/28, met5 fill, which belongs on layer 59/28
   FAIL  drc          2 of 3 items passed, 648 s
   SIGNOFF FAIL psd_engine (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, rebuilt, levels, faults

The Makefile now writes a copy of the technology that maps each metal's fill to the kit's fill layer
(36/28, 41/28, 34/28, 51/28, 59/28) and passes it to the GDS merge on the command line, because the
platform's settings replace a value given in the design's configuration. signoff_05 then passed:

::

   PASS  lvs          10 of 10 items passed, 518 s
   PASS  drc          3 of 3 items passed, 728 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
   SIGNOFF PASS psd_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Fill left every recorded figure unchanged (setup slack 1.4153 ns, hold slack 0.1438 ns), so sign-off's
extraction does not see it as load.

Not checked here: the density deck is not part of the committed sign-off configuration, and the kit's
deck has no minimum density or windows, so the fill's own purpose, a lower bound in each window, is not
judged.
