Run top_001: the spine's overflow and the result drops
======================================================

Run 003 left the top's global route with 665 overflowing gcell edges at the right end of the spine. With the
netlist resynthesized from the current RTL (commit ``383926d``, scripts unchanged), the same flow still crowded
the same place: 3 edges over capacity and 143% of what detailed routing can fill at (209.8, 163.0) um.

.. image:: images/top_001_spine.png
   :width: 480

Cause
-----

A count of the global route guides that cross the spine at x = 211 um, each net traced through its buffers to
the registers or pins at either end, showed what runs there:

.. list-table::
   :header-rows: 1

   * - nets across the spine at x = 211 um
     - before
     - after
   * - results of tiles 0 and 1, before and after the gather registers
     - 261
     - 0
   * - window registers to tiles 3 and 4
     - 218
     - \-
   * - pin and word registers into the window logic
     - about 90
     - \-
   * - ring, scan and the rest
     - about 90
     - \-
   * - total
     - 658
     - 485

The breakdown after the fix was not kept, only its total and the count of results.

The spine is sized for the samples of tiles 3 and 4 (320 nets, 12 um). The results of tiles 0 and 1 leave the
bottom edges of the upper row into the spine, and the gather registers wait in L3. The way along the spine and
the way down over the lower row on M7, then along the bottom strip, are about equally long, but the second lies
outside each net's bounding box, so the router never tried it. M7 over the lower row carried no wire at all.

Two attempts did not cure it. Holding the gather registers of tiles 0, 1, 3 and 4 low in L3 by a region made the
two ways equal in length, and the router still took the spine: 216 edges over capacity and 718 nets across the
cut. Cutting the spine's capacity for the router had already been tried in run 003.

Fix
---

The placement stage puts a repeater (BUFx4) at the foot of each of the 322 result drops of tiles 0 and 1, in the
bottom strip right below its ``dec_`` pin, and keeps repair off these repeaters and the nets up to them. The
shortest route of every drop is then a straight M7 wire over the lower row, and the run to L3 goes along the
bottom strip, which was sized for the results of tiles 0, 1, 3 and 4 together (648 nets, 18 um). At x = 211 um
the bottom strip now carries 678 nets.

Repair first undid part of this: it buffered 294 nets over the tiles halfway, wherever there was room, some in
the channel between tiles 3 and 4 and some in L3, and 61 results were back in the spine. Keeping the drops from
repair mended that.

.. list-table::
   :header-rows: 1

   * - figure, global route before the clock tree
     - before (``383926d``)
     - after (``c711c36``)
   * - overflowing gcell edges
     - 3 (M4 1, M6 2)
     - 0
   * - tightest place
     - 143% at (209.8, 163.0) um
     - 130% at (348.8, 168.7) um
   * - worst setup slack at SS
     - +63.9 ps
     - +197.4 ps
   * - wire length
     - 942 mm
     - 1,090 mm, with scan chains 8 and 9

The setup figures are on global routes with ideal clocks. The new tightest place, at the inner corner of the right
leg, overflowed later with the clock tree in place (run top_003).
