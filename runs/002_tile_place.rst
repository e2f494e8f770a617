Run 002: tile through placement
===============================

The first run of the tile's flow (``make ci-tile``, at commit ``fbd690c``) took the ``WINDOW`` 24 RTL through
synthesis, floorplan, power grid, scan swap and stitching, global and detailed placement, and the CI checks.

.. image:: images/002_tile_place.png
   :width: 200

The outline was derived from the synthesized area as ``doc/floorplan_tile.rst`` shows: 6,828.8 um2 of cells, 617
um2 more for the scan twins, 10% for the clock tree and repair, at 58%, gives a core of 14,137 um2 and a die of
99.846 by 146.880 um, against the plan's 77 by 110 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (taps and fill aside)
     - about 52,500
   * - utilization after placement
     - 54.5%
   * - WNS / TNS at SS, ideal clocks
     - +105.2 ps / 0
   * - hold
     - met
   * - scan chains
     - chain 0 with 8,264 core-tree flops, chain 1 with 203 ring-tree flops
   * - early sign-off (constraints and taps)
     - SIGNOFF PARTIAL, 5 of 5 checks passed
   * - equivalence of the placed netlist with the RTL
     - equivalent, in about 30 s

The worst path runs through the lead-in slicer, from chain 2's level register to chain 3's residual, 23 logic
levels arriving at 1,034.5 ps. One full adder on it drives five loads with a 200 ps slew. Add-compare-select has
+163 to +192 ps, so the survivor feedback is not the critical path.

Two faults were found and fixed in this run: the swapped scan flops had their supply pins on no net, which the
grid check did not see (the scan and placement stages now connect them, and the CI check counts loose supply
pins), and ``scan_en``, held by case analysis, got no buffer tree (placement now releases it while repair builds
one). Not checked yet: the clock tree, fast-corner hold, shift-mode timing and the drop.
