Run drc_001: two further draws of DRC windows at each level
============================================================

Sign-off's drc check runs the deck on a random sample of windows, 36 of the tile's 150 and 463 of the top's 2,312,
drawn by a seed. Release 1.0 rested on one draw at each level. For release 1.1 the same check ran again with seeds 2
and 3 at each level, each into its own folder, on the GDS that ``make signoff`` built from a clean checkout of commit
``5ee9d97``:

.. code-block:: text

   make drc-draw-mlse_tile-2 drc-draw-mlse_tile-3 THREADS=2 -j2
   make drc-draw-mlse_top-2 drc-draw-mlse_top-3 THREADS=3 -j2

which run ``signoff run signoff/LEVEL.toml --only drc --seed N -j THREADS --out build/signoff/LEVEL.drc_seedN``.
The layout of both levels is the same at commit ``cf2f571``: its ``make signoff`` on a clean checkout rebuilt both
final DEFs with the same checksums, and KLayout's layout comparison found both GDS files identical to these in every
shape (their bytes differ in the time stamps of the file), so the draws hold for the release.

``scripts/drc_windows.py`` reads the window clips that each run leaves in its ``drc/`` folder, places each window
on a 10 um grid of the die and counts the windows that the draws share. ``drc_001_tile_windows.csv`` and
``drc_001_top_windows.csv`` beside this record list every window of every draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers in rules that stock blocks break too, not judged
   * - tile
     - sign-off run, seed 1
     - 36 of 150
     - PASS, 3 of 3 items
     - 17,589
   * - tile
     - seed 2
     - 36 of 150
     - PASS, 3 of 3 items
     - 17,990
   * - tile
     - seed 3
     - 36 of 150
     - PASS, 3 of 3 items
     - 18,022
   * - top
     - sign-off run, seed 1
     - 463 of 2,312
     - PASS, 3 of 3 items
     - 562,540
   * - top
     - seed 2
     - 463 of 2,312
     - PASS, 3 of 3 items
     - 570,269
   * - top
     - seed 3
     - 463 of 2,312
     - PASS, 3 of 3 items
     - 578,415

.. code-block:: text

   drc_windows: build/signoff/mlse_tile: 36 windows in 36 grid cells
   drc_windows: build/signoff/mlse_tile.drc_seed2: 36 windows in 36 grid cells
   drc_windows: build/signoff/mlse_tile.drc_seed3: 36 windows in 36 grid cells
   drc_windows: mlse_tile and mlse_tile.drc_seed2 share 9 windows
   drc_windows: mlse_tile and mlse_tile.drc_seed3 share 8 windows
   drc_windows: mlse_tile.drc_seed2 and mlse_tile.drc_seed3 share 11 windows
   drc_windows: 80 distinct windows over 3 runs
   drc_windows: build/signoff/mlse_top: 463 windows, 426 of them placed, in 426 grid cells; 37 too sparse to place
   drc_windows: build/signoff/mlse_top.drc_seed2: 463 windows, 433 of them placed, in 433 grid cells; 30 too sparse to place
   drc_windows: build/signoff/mlse_top.drc_seed3: 463 windows, 429 of them placed, in 429 grid cells; 34 too sparse to place
   drc_windows: mlse_top and mlse_top.drc_seed2 share 254 windows
   drc_windows: mlse_top and mlse_top.drc_seed3 share 253 windows
   drc_windows: mlse_top.drc_seed2 and mlse_top.drc_seed3 share 270 windows
   drc_windows: 708 distinct placed windows over 3 runs
   drc_windows: 101 windows could not be placed, so the distinct count is a lower bound

The three draws together saw 80 of the tile's 150 windows (53%) and at least 708 of the top's 2,312 (31%), every
one of them clean in the judged rules. In the tile the draws share about as many windows as uniform draws would
(36 x 36 / 150 = 8.6). In the top they share 253 to 270, where uniform draws over the whole box would share about
93, so sign-off's draw at the top favours some windows; this run did not find out which.

A window's place is read from the shapes of its clip. At the top, some clips over a tile hold only a few top-level
shapes and none of the tile's own layout (window 354 of the sign-off run holds one cell's shapes, 0.1 by 0.3 um),
and such shapes do not show the window's edges. The script counts such windows but does not place them: 30 to 37 a draw, 101 in all.
The top's distinct count is therefore a lower bound, and at most 809. Beside the draws, ``make check-drc-top`` ran the router's design rule
check over the top's whole final database, faults among fixed shapes included, and found none (run top_015); it
checks the router's rules, not the deck's.

What was not run: the deck on the windows that no draw reached, 70 of the tile's and at least 1,503 of the top's
(some of them in the notch, where the die has no layout).
