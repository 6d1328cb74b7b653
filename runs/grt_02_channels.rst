grt_02: data channel mouths
===========================

The first global route after the new tree (netlist of 23:10, die 2,295.40 um wide) left 95 tracks of
overflow over the adjusted capacity. Forty-three of them lay at the mouth of the coef and transform
channel, in the first 80 um above the north macros' lower edge.

Cause
-----

Both RAMs' port-0 buses run down that channel to the central channel, so 144 nets cross its mouth, all
on met2 and met4. The channel also holds the met4 strap pair that feeds its row strip, and the via stacks
under the pair take 12 of the 19 vertical tracks of its tile. The other pair channels carry 139 to 140
nets. Widening only the coef and transform channel moved the overflow to the inverse RAMs' channel
(38 tracks at its strap tiles), and the ring and spectrum mouth needed 114% of what detailed routing
can fill.

Fix
---

The three 56 um pair channels are now 62.9 um, one 6.9 um tile more, so every data edge stays on the
tile grid. The clock and test channel keeps 69.80 um. The north row sets the width, so the die grows by
13.8 um to 2,309.20 x 1,759.84 um, and the south row's east channel grows from 28.28 to 35.18 um. The
met4 straps then no longer found an offset of the 75.42 um pitch that puts a pair into every row strip,
so the grid script now also tries pitches in 0.23 um steps around it (75.65 um with 1.93 um of margin).
The ring and spectrum mouth stayed the tightest area at 112 to 114% through grt_08, so that channel was
widened too in grt_09. The south row had the room, and the nominal pitch then fits again (offset 9.77 um,
least margin 2.39 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Tightest area
   * - grt_02
     - none
     - 95
     - coef and transform mouth, 116%
   * - grt_03
     - coef and transform channel 62.9 um
     - 93
     - inverse mouth, 116%
   * - grt_04
     - both north pair channels 62.9 um
     - 55
     - ring and spectrum mouth, 112%

The north mouths were clear after grt_04. What was left lay in the central channel (``grt_03``).
The router's messages are in ``tools/logs/grt_route.log``.

Setup failed by 0.33 ns in grt_02 on paths from ``test_mode`` to the clears, because the flow SDC counted
the 6 ns bound from the mean clock arrival. The constraints now count it from the pin.

Not checked here: the floorplan's utilization and picture in the specification still give the old die.
