Run 003: top through global route
=================================

The first run of the top's flow (``make groute-top``, at commit ``03b4b11``) placed the top against the tile's
placed abstract and slow-corner view from run 002 and routed it globally.

.. image:: images/003_top_groute.png
   :width: 480

The box came out at 678.24 by 339.12 um from the tile's 99.846 by 146.88 um and the bands (``doc/floorplan_top.rst``).
The three sums that fix it agree within 3 um, so the tile's aspect wastes almost nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, tiles aside
     - 23,613 (7,644 flops)
   * - placed cells, taps aside
     - 32,127, of them 8,515 buffers
   * - core setup slack, placed / after global route
     - +245 ps / +181 ps
   * - top to tile / tile to top, after global route
     - +476 ps / +377 ps
   * - global route overflow
     - 665 gcell edges (M6 441, M2 131, M4 93)

One path failed by 3.3 ns: ``scan_clk`` reached the core clock tree in functional mode, because synthesis had
built the clock mux from one OA222 cell, through which the case analysis on ``test_mode`` did not block the unused
clock. The mux is now built from an inverter and an AND-OR cell in its wrapper (commit ``9016df6``), so each clock
sits behind its own AND term.

The overflow lies at the right end of the spine, where the samples of tiles 3 and 4 turn into the spine, the
results of tiles 0 and 1 run along it to the gearbox, and tile 2's results drop into L3. Capping the bands at 30%
cell density, placing at a target density of 0.2 without timing drive, and widening the spine to its 12 um limit
cut it from 2,418 edges to 665. Holding the gearbox low in L3 cost 640 ps, and cutting the spine's capacity in the
router raised the overflow there, so neither was kept. The overflow is still open, and so is hold, which is not
repaired before the clock tree (the ``eq_sample`` pin registers miss by up to 12 ps with ideal clocks).
