Run top_003: the horizontal notch strip
========================================

With the clock tree in place (working tree before ``c711c36``), the global route stopped on overflow at a new
place, the horizontal notch strip just right of the inner corner:

::

   Total         13974419       1948769           13.95%             3 /  0 / 14
   [INFO GRT-9011] Tightest area (346.6, 167.6) (348.8, 169.9) um: 144% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

Cause
-----

The strip is 8 um high and was planned for 140 nets at its worst cut. At x = 348.5 um it carried 452: 154 samples
of the right leg on their way from their pins to their pin registers, and 203 window samples on their way back to
tiles 5 to 7. The pin, word and window registers of the right leg sat at the inner corner and in the top of L3,
and some pin registers in the bottom strip, 168 um below their pins (``pin_upper[388]`` at (555.9, 1.6) um for a
pin at (571.0, 169.3) um). At a target density of 0.2, with the notch strips capped at 30% like every band, the
strip could hold under half of the 800 um2 of its own registers, so the placer moved the rest to the nearest open
rows.

Fix
---

The notch strips, which the plan gives the input registers, are capped at 60% and global placement runs at a
target density of 0.3. The registers of the right leg now stay between their pins and their tiles.

.. list-table::
   :header-rows: 1

   * - figure, global route with the clock tree
     - before
     - after (``c711c36``)
   * - overflowing gcell edges
     - 14 (M2 4, M4 7, M6 3)
     - 0
   * - tightest place
     - 144% at (346.6, 167.6) um
     - 116 to 118%, in the bottom strip under the right leg
   * - wire length
     - 1,180 mm
     - 950 mm
   * - worst setup slack at SS, after repair
     - \-
     - +106.6 ps

The density also brought the gearbox closer together in L3, and the core tree's wire fell from 35.6 to 27.1 mm.
The tightest gcells are now in the bottom strip under the right leg, at 116 to 118% of what detailed routing can
fill, and detailed routing closed there (run top_004).
