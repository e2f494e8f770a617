Run top_004: detailed routing of the top
=========================================

The first detailed route of the top (``c711c36``) stopped before its first pass:

::

   [ERROR DRT-0073] No access point for u_tile0/cfg_loaded (mlse_tile). 3065 pins have none ...
   3065 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

.. image:: images/top_004_route.png
   :width: 480

Causes and fixes
----------------

The tiles' pins lie on the tile's own M4 and M5 tracks, 0.012 um plus a whole number of 0.048 um pitches from its
corner. The floorplan had put the tiles on the site and row grid, at x = 7.992 um for tile 0, which is half an M5
pitch off the top's tracks, so no pin of any tile could be reached. The tiles now go on points where both grids
meet: x on 0.432 um (the site and the M5 pitch) and y on 0.048 um (the M4 pitch). The tile's height is a whole
number of M4 pitches, so the spine stays at exactly 12 um.

The route then closed everywhere but at the notch pins:

::

   [WARNING DRT-9950] 2064 violations lie between ports or fixed metal and a notch of the die, which counts as an
   obstruction (first: core_clk). No wire mends them.

The router takes the space beyond a notch edge for an obstruction. Pins that touch it broke end-of-line spacing
(2,064 markers). Pulled in by one M4 pitch, 1,032 spacing markers remained, because the obstruction counts as wide
metal, which needs 72 nm. Pulled in by 0.096 um, the pins are clear.

Fillers of one Vt alone could not fill the gaps between SLVT cells (``DPL-0050``), so both Vt are given. One- and
two-site fillers then came to 1.5 million cells in the top's mostly empty rows, and the fill stage now puts wide
decaps in first, before detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - now (``d02665f``)
   * - tile pins without access
     - 3,065
     - 0
   * - markers left after detailed routing
     - stopped / 2,064 / 1,032
     - 0
   * - antenna violations
     - \-
     - 0 (the technology LEF states no antenna rules)
   * - fill cells
     - 1,501,339
     - 190,345
   * - detailed route, four threads
     - \-
     - about 90 s
   * - worst setup / hold on extracted wires, flow's own reading
     - \-
     - +141.8 ps / +3.7 ps

The layout picture shows the result drops of tiles 0 and 1 as M7 wires over the lower row (run top_001).
