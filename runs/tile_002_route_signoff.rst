Run tile_002: routed tile and its first sign-off run
====================================================

This run took the tile of commit ``6d7b244`` from placement to GDS (``make route-tile gds-tile views-tile``, about
three minutes on 8 cores) and through a whole sign-off run (26 minutes).

.. image:: images/tile_002_route.png
   :width: 200

The chains were restitched by clock leaf after the tree (run tile_001). Global routing ended without overflow,
with 1% of the die above what detailed routing can fill, and detailed routing left no marker.

.. code-block:: text

   [INFO GRT-9011] Tightest area (71.8, 68.4) (74.1, 70.7) um: 115% of what detailed routing can fill; 1.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack        30 of 30 items passed, 447 s
   PASS  clocks       13 of 13 items passed, 884 s
   SIGNOFF FAIL mlse_tile (not signed off): 23 passed; failed: mutants, gatesim, rtl, record

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - routed, router's extraction
     - sign-off
   * - setup WNS at SS
     - +105.2 ps
     - +116.5 ps
     - +109.6 ps
     - +121.9 ps
     - +133.4 ps
   * - worst hold (FF)
     - ideal clocks
     - +8.9 ps
     - +10.0 ps
     - +5.8 ps
     - +7.8 ps
   * - cell area
     - 7,644.5 um2
     - 8,008.8 um2
     - 8,057.5 um2
     - 8,057.5 um2
     - 8,057.5 um2
   * - utilization
     - 54.5%
     - 57.0%
     - 57.4%
     - 57.4%
     - 57.4%

Sign-off measured the worst setup path from ``u_trellis.g_pair[17].u_pair.pair_last_out[0]`` to the branch metric
of step 17, with +133 ps at SS, and hold at +7.8 ps at FF in both modes. Clock slew at TT is 28.8 ps, the core
tree reaches its registers at 233 ps on average at SS, and every port register lies within 4.4 ps of that mean.
Static drop is 0.13% against the tile's 0.8%, and the workload draws 6.59 mW at TT.

Four checks failed. ``mutants`` and ``rtl`` could not elaborate the RTL, because the tile's design file lacked
three files added with the tap products and the second-tap stage. The list is mended and both checks run again
separately. ``gatesim`` fails at the first clock edge in every run, for the synthesized netlist as well as the
routed one: the gearbox's assertion on ``dec_valid`` (``mlse_top_gearbox.sv`` line 187) is live whenever the top's
reset register starts at 0, and the tiles' valid chains and the top's side delay line start at unlike random
values. The all-RTL bench fails the same way when started with random registers (``+verilator+rand+reset+2``,
seeds 1 and 3), so the layout is not the cause. ``record`` wants a row in ``runs/signoff.csv``.

A second whole run on the same layout, with the mended file list, one crossing entry for each synchronizer and the
gearbox assertion since taken out of the RTL, passed 25 checks and failed two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1619 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  gatesim      22 of 22 items passed, 1279 s
   PASS  rtl          6 of 6 items passed, 1673 s
   SIGNOFF FAIL mlse_tile (not signed off): 25 passed; failed: mutants, record

Seven of the mutants that survive sit in the tile's lead-in slicer, branch metric, add-compare-select and
configuration, and two in control. They call for sharper tests, not for a change of the layout. ``record`` still
wants its row.

Not checked in this run: flat timing of the tile inside the top, and the DRC deck on the 114 windows that were
not drawn (36 of 150 ran).
