Run drc_002: further draws of DRC windows on release 2.0
========================================================

Sign-off's drc check runs the deck on a random sample of windows, 36 of the tile's 150 and 463 of the top's 2,312,
drawn by a seed. Release 2.0's sign-off and release runs each drew with the first seed. This run draws more windows
of the same layouts, in the clean clone of commit ``a1926c5`` whose ``make release`` run top_018 records (build
inputs those of ``51e6c6f``; final DEF sha256 ``e519a6d7...3aac3e`` for the tile and ``f58b362c...5208fb`` for the
top):

.. code-block:: text

   make drc-draw-mlse_tile-2 drc-draw-mlse_tile-3 drc-draw-mlse_tile-4 THREADS=2 -j3
   make drc-draw-mlse_tile-5 drc-draw-mlse_tile-6 THREADS=1 -j2
   make drc-draw-mlse_top-2 drc-draw-mlse_top-3 THREADS=4 -j2
   make drc-draw-mlse_top-4 THREADS=4

Each runs ``signoff run signoff/LEVEL.toml --only drc --seed N -j THREADS --out build/signoff/LEVEL.drc_seedN`` on
the 830 MHz configuration; the GDS is the same at both grades. ``scripts/drc_windows.py`` placed the windows of each
run on a 10 um grid and wrote ``drc_002_tile_windows.csv`` and ``drc_002_top_windows.csv`` beside this record (the
first draw is the release run's folder, ``mlse_tile.release`` and ``mlse_top_1ghz.release``).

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
     - release run, seed 1
     - 36 of 150
     - PASS, 3 of 3 items
     - 15,081
   * - tile
     - seeds 2, 3, 4, 5, 6
     - 36 of 150 each
     - PASS, 3 of 3 items each
     - 16,299; 15,777; 15,721; 15,072; 15,840
   * - top
     - release runs, seed 1
     - 463 of 2,312
     - PASS, 3 of 3 items
     - 564,687
   * - top
     - seeds 2, 3, 4
     - 463 of 2,312 each
     - PASS, 3 of 3 items each
     - 570,680; 578,790; 560,964

.. code-block:: text

   drc_windows: 115 distinct placed windows over 6 runs          (tile)
   drc_windows: mlse_top_1ghz.release and mlse_top.drc_seed2 share 260 windows
   drc_windows: mlse_top_1ghz.release and mlse_top.drc_seed3 share 245 windows
   drc_windows: mlse_top_1ghz.release and mlse_top.drc_seed4 share 258 windows
   drc_windows: 790 distinct placed windows over 4 runs           (top)
   drc_windows: 143 windows could not be placed, so the distinct count is a lower bound

Six draws saw 115 of the tile's 150 windows (77%), and four draws at least 790 of the top's 2,312 (34%), every one
clean in the judged rules. The top's draws again share 245 to 265 windows a pair, where uniform draws over the box
would share about 93, as in run drc_001: the draw favours some windows, and a further draw adds fewer new windows
than its size. Beside the draws, ``make check-drc-top`` ran the router's rule check over the top's whole final
database and found none (run top_018); it checks the router's rules, not the deck's.

What was not run: the deck on the 35 tile windows that no draw reached, and on 1,379 to 1,522 of the top's (the
range comes from the 143 windows that could not be placed; some lie in the notch, where the die has no layout).
