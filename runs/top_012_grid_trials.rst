Run top_012: a power grid for full load
=======================================

Run top_009 passed sign-off's ``ir`` check at the workload's mean power of 61.5 mW, mostly ring configuration,
while full load is 287.6 mW. Each trial here judged a grid at full load instead: the top's routed layout went
through ``signoff run ... --only grid,power,ir`` on a copy of ``signoff/mlse_top.toml`` whose ``[power]`` gave
each tile its full-load power of 31.77 mW (``macro_mw``, from run top_009's power states), with the top's own cells
at the workload's activity. That puts 254.2 of the 262.8 mW in the tiles, so the trials carry the tiles' current in
full and the top's own cells at about a quarter of theirs. Each trial has its own ``--out`` folder, and its layout
went through the whole top flow from the grid stage on.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD drop
     - VSS drop
     - flow's setup / hold (ps)
     - router markers
   * - g0
     - run top_009's grid (``e10f599``): 1.6 um M8 and M9 straps, two pairs every 50 um; M7 0.544 um every
       10.8 um; three feed points a bump
     - 4.09%, 28.6 mV at ``u_tile5``
     - 5.40%, 37.8 mV at ``u_tile7``
     - +115.9 / +7.7
     - 0
   * - g1
     - M8 and M9 meshes of 2 um straps alternating at 3.125 um, ten feed points a bump on the two straps of its
       rail under the pad; M7 as g0
     - 1.59%, 11.2 mV at ``u_tile5``
     - 1.50%, 10.5 mV at ``u_tile0``
     - +146.1 / +8.5
     - 0
   * - g2
     - g1, with M7 over each tile from a grid of the tile's own: every 5.4 um per rail over tiles 3 and 4, every
       2.7 um over the other tiles (``c2a8cf3``)
     - 1.12%, 7.84 mV at ``u_tile3``
     - 1.02%, 7.12 mV at a clock buffer at (372.8, 169.0) um, the top of the right leg
     - +65.8 / +8.2
     - 0

The worst points of g0 and g1 are the tiles. The analysis puts a tile's current onto the middle of each of its M6
supply straps, so that current runs along the 0.288 um strap to the nearest M7 crossing of its rail, up to 5.2 um
away with M7 every 10.8 um. In g1 the largest M6 currents near ``u_tile5`` were about 0.97 mA over 5.2 um, some
6.7 mV, most of what was left once the mesh had cut the spreading from the bumps (run top_010 breaks the drops down
by layer). M7 straps every 2.7 um over the tiles shorten that path to at most 1.35 um, and g2's worst VDD point
moved to tile 3, which has them every 5.4 um, while its worst VSS point left the tiles for the top's own cells at
the notch edge of the right leg, the corner farthest from any bump.

The M7 density over each tile follows the top's own M7 wires there, measured on run top_009's routed layout:

.. list-table::
   :header-rows: 1

   * - tile
     - top wires on M7 over it
     - share of its M7 tracks
   * - 0, 1, 2 (upper row)
     - 0, 149 and 742 um
     - under 0.3%
   * - 3, 4 (lower row)
     - 27,502 and 26,735 um
     - 12.0% and 11.7%
   * - 5, 6, 7 (right leg)
     - 0 um
     - 0%

Tiles 3 and 4 carry the upper row's results down to the bottom strip, so their straps take 20% of the tracks, and
the other tiles' 40%. g2 routed with zero router markers, and its worst setup fell to +65.8 ps on a path inside the
gearbox that got five hold buffers at its end and launches 69 ps after it captures. That path lies away from any
tile, so the fall comes with the new placement and hold repair, not the grid. The following runs took the hold
padding out (run top_011).

The trials' load is an approximation. The signed-off figures come from
the workload's full-load window at both levels, where the top's own cells draw their full-load power as well. DRC,
LVS and sign-off timing were not run on the trials' layouts.
