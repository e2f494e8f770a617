Runs
====

Release 1.0's RTL is that of commit ``cc130ea``, the last change that its runs called for (the gearbox's delay-line
assertion, which fired on random starts). Release 1.1 changes the tile's RTL once, for the delay banks (commit
``f47a47e``, the plan's Delay banks), and every run from tile_006 on uses that RTL.

Every flow run that decided something has a record beside this page. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 36 ps of setup uncertainty, hold at the fast corner, in ps. Overflow counts global
route gcell edges over capacity, and DRC the router's markers. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - tile
     - ``f9925c7``
     - synthesis at WINDOW 22 to 28
     - -174 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 6,829 at 24
     - ``001_window_trial.rst``
   * - 002
     - tile
     - ``fbd690c``
     - placement
     - +105.2
     - 0
     - met (ideal clocks)
     - \-
     - \-
     - 7,699
     - ``002_tile_place.rst``
   * - 003
     - top
     - ``03b4b11``
     - global route
     - +181 (core paths)
     - \-
     - -12 (ideal clocks)
     - 665
     - \-
     - 122,304 with the tiles
     - ``003_top_groute.rst``
   * - tile_001
     - tile
     - ``6d7b244``
     - cts
     - 140.8
     - 0
     - 6.1
     - \-
     - \-
     - 8197.3
     - ``tile_001_cts_chains.rst``
   * - tile_002
     - tile
     - ``6d7b244``
     - signoff
     - 133.4
     - 0
     - 7.8
     - 0
     - 0
     - 8057.5
     - ``tile_002_route_signoff.rst``
   * - top_001a
     - top
     - ``383926d``
     - global route
     - 63.9
     - 0
     - \-
     - 3
     - \-
     - 4691.0
     - ``top_001_spine.rst``
   * - top_001b
     - top
     - ``383926d``
     - global route
     - 10.7
     - 0
     - \-
     - 216
     - \-
     - 4776.2
     - ``top_001_spine.rst``
   * - top_001c
     - top
     - ``c711c36``
     - global route
     - 197.4
     - 0
     - \-
     - 0
     - \-
     - \-
     - ``top_001_spine.rst``
   * - top_002a
     - top
     - ``c711c36``
     - cts
     - 102.2
     - 0
     - -40.8
     - \-
     - \-
     - \-
     - ``top_002_clock_tree.rst``
   * - top_003a
     - top
     - ``c711c36``
     - global route
     - \-
     - \-
     - \-
     - 14
     - \-
     - \-
     - ``top_003_notch.rst``
   * - top_003b
     - top
     - ``c711c36``
     - global route
     - 106.6
     - 0
     - 8.3
     - 0
     - \-
     - 7781.1
     - ``top_003_notch.rst``
   * - top_004a
     - top
     - ``c711c36``
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top_004_route.rst``
   * - top_004b
     - top
     - ``e810371``
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 2064
     - \-
     - ``top_004_route.rst``
   * - top_004c
     - top
     - ``d02665f``
     - final
     - 141.8
     - 0
     - 3.7
     - 0
     - 0
     - 5790.5
     - ``top_004_route.rst``
   * - top_005
     - top
     - ``d02665f``
     - signoff
     - 148.3
     - 0
     - 6.8
     - 0
     - 0
     - 5790.5
     - ``top_005_signoff.rst``
   * - top_006a
     - top
     - ``222f393``
     - signoff (ir and timing only)
     - 149.3
     - 0
     - -3.7
     - 0
     - 0
     - \-
     - ``top_006_drop_hold.rst``
   * - top_006b
     - top
     - ``d2026cc``
     - signoff (ir and timing only)
     - 103.4
     - 0
     - 6.6
     - 0
     - 0
     - 5825.5
     - ``top_006_drop_hold.rst``
   * - tile_003
     - tile
     - ``8a256c3``
     - whole sign-off run, SIGNOFF PASS
     - 133.4
     - 0
     - 7.8
     - 0
     - 0
     - 8057.5
     - ``tile_003_signoff_pass.rst``
   * - top_007
     - top
     - ``e10f599``
     - whole sign-off run, FAIL on record only
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top_007_whole_run.rst``
   * - top_008a
     - top
     - ``e10f599``
     - grid, power and ir trial
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - ``top_008_mesh_trial.rst``
   * - top_008b
     - top
     - ``e10f599``
     - grid, power and ir trial
     - 80.7
     - 0
     - 1.9
     - 0
     - 0
     - \-
     - ``top_008_mesh_trial.rst``
   * - top_009
     - top
     - ``e10f599``
     - whole sign-off run, SIGNOFF PASS at the workload's mean power
     - 123.3
     - 0
     - 1.6
     - 0
     - 0
     - 5912.2
     - ``top_009_signoff.rst``
   * - flat_001
     - both
     - ``4fb0390``
     - flat timing of tile_003 and top_009
     - 131.9
     - \-
     - -72.3 (shift, FF)
     - \-
     - \-
     - \-
     - ``flat_001_timing.rst``
   * - top_010
     - top
     - ``896aa6a``
     - drop of trials g0 and g1 broken down by layer
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top_010_drop_breakdown.rst``
   * - top_011
     - both
     - ``1042b45``
     - the delay cells traced to their paths
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top_011_hold_cells.rst``
   * - top_012g0
     - top
     - ``e10f599``
     - grid, power and ir at full load
     - 115.9
     - 0
     - 7.7
     - 0
     - 0
     - \-
     - ``top_012_grid_trials.rst``
   * - top_012g1
     - top
     - ``c2a8cf3``
     - grid, power and ir at full load
     - 146.1
     - 0
     - 8.5
     - 0
     - 0
     - \-
     - ``top_012_grid_trials.rst``
   * - top_012g2
     - top
     - ``c2a8cf3``
     - grid, power and ir at full load
     - 65.8
     - 0
     - 8.2
     - 0
     - 0
     - \-
     - ``top_012_grid_trials.rst``
   * - tile_004
     - tile
     - ``a139fa7``
     - whole sign-off run, FAIL on record only
     - 132.5
     - 0
     - 7.0
     - 0
     - 0
     - 7973.1
     - ``tile_004_shift_crossings.rst``
   * - tile_005
     - tile
     - ``b3e716d``
     - whole sign-off run at full load, SIGNOFF PASS; release run PASS
     - 132.5
     - 0
     - 7.0
     - 0
     - 0
     - 7973.1
     - ``tile_005_signoff_full_load.rst``
   * - top_013
     - top
     - ``75fb092``
     - whole sign-off run at full load, SIGNOFF PASS; release run PASS
     - 167.3
     - 0
     - 10.2
     - 4 tracks on 2 edges
     - 0
     - 5636.2
     - ``top_013_full_load.rst``
   * - tile_006
     - tile
     - ``f47a47e`` to ``3540b73``
     - delay-bank trials a to d, judged at global route; d kept
     - 121.6 (trial d, flow)
     - 0
     - 7.5 (trial d, flow)
     - 0
     - 0
     - 8,189.8 (57.93%)
     - ``tile_006_delay_banks.rst``
   * - tile_007
     - tile
     - ``53fba86``
     - whole sign-off run with the delay banks, SIGNOFF PASS; release run PASS; repeated at ``5ee9d97``
     - 128.9
     - 0
     - 7.5
     - 0
     - 0
     - 8,135
     - ``tile_007_signoff_banks.rst``
   * - top_014
     - top
     - ``0f38bfb`` with this record's grid change
     - grid stage, design rule check of the final database and of the grid
     - \-
     - \-
     - \-
     - \-
     - 26 on the final database, 0 on the new grid
     - \-
     - ``top_014_drc_uncounted.rst``
   * - flat_002
     - both
     - ``75fb092``
     - flat timing of tile_005 and top_013, both modes pass
     - 132.0
     - \-
     - 5.1 (functional, FF)
     - \-
     - \-
     - \-
     - ``flat_002_timing.rst``
   * - flat_003
     - both
     - ``4189f7a``
     - flat timing of release 1.0 rebuilt, with capture cycles; capture hold misses listed for masking
     - 132.0
     - \-
     - 5.1 (functional, FF); -136.5 (capture, SS, masked)
     - \-
     - \-
     - \-
     - ``flat_003_capture.rst``

   * - power_001
     - both
     - ``4189f7a``
     - full-load power of release 1.0 by class and by unit, at TT over the full-load window
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_001_breakdown.rst``
   * - tile_008
     - tile
     - ``cf2f571``
     - whole sign-off run with ``window_edges`` in the tile's bench list, SIGNOFF PASS; release run PASS
     - 128.9
     - 0
     - 7.5
     - 0
     - 0
     - 8,135
     - ``tile_008_release_1_1.rst``
   * - top_015
     - top
     - ``5ee9d97``, ``cf2f571``
     - whole sign-off run of release 1.1, SIGNOFF PASS; release run PASS
     - 197.9
     - 0
     - 10.0
     - 4 tracks on 2 edges
     - 0
     - 5,727.4
     - ``top_015_release_1_1.rst``
   * - flat_004
     - both
     - ``5ee9d97``
     - flat timing of release 1.1 (tile_007 and top_015), capture cycles listed for masking
     - 128.6
     - \-
     - 7.1 (functional, FF); -123.2 (capture, SS, masked)
     - \-
     - \-
     - \-
     - ``flat_004_release_1_1.rst``
   * - drc_001
     - both
     - ``5ee9d97``
     - sign-off's DRC on seeds 2 and 3 at each level, beside the sign-off runs' own draw
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
     - ``drc_001_draws.rst``
   * - flat_005
     - both
     - ``4189f7a``, ``cf2f571``
     - ``scan_en`` paths of releases 1.0 and 1.1 traced through the top's and the tile's trees at SS and FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``flat_005_scan_enable.rst``
   * - power_002
     - both
     - ``cf2f571``
     - full-load power of release 1.1 by class and by unit at TT against power_001, the top's added hold cells traced
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``power_002_breakdown_1_1.rst``
   * - top_016
     - top
     - ``0764413``
     - release 1.2's slip counter as an ECO on top_015's routed top, three builds; SIGNOFF PASS
     - 197.3
     - 0
     - 8.5
     - \-
     - 0
     - 5,770.3
     - ``top_016_release_1_2_eco.rst``
   * - tile_009
     - tile
     - ``e235943``
     - the tile at 1.0 GHz: trial (sign-off timing +45.1 / +6.2 ps, cells at 58.36%), three attempts at the area, hold repair of missed endpoints alone kept (57.99%)
     - 24.3 (flow)
     - 0
     - 4.2 (flow)
     - 0
     - 0
     - 8,198
     - ``tile_009_trial_1ghz.rst``
   * - top_017
     - top
     - ``f7f0e87``
     - the top at 1.0 GHz against the trial tile (sign-off +65.0 / +8.3 ps) and the kept tile (+22.7 / +7.6 ps); equalizer inputs at the notch bind
     - 22.7
     - 0
     - 7.6
     - 0
     - 0
     - 6,082.6
     - ``top_017_trial_1ghz.rst``
   * - tile_010
     - tile
     - ``51e6c6f``
     - release 2.0's tile signed off at both grades by make signoff on a clean clone with an empty build folder; 1.0 GHz setup shown, 830 MHz +169.0 ps
     - 33.1
     - 0
     - 3.4
     - 0
     - 0
     - 8,143.4
     - ``tile_010_release_2_0.rst``
   * - top_018
     - top
     - ``51e6c6f``
     - release 2.0: the first make signoff failed the top's drop at 1.0 GHz (4.73%); the grid's edges mended; the second passed all four configurations and every own check at both grades; 1.0 GHz setup shown, 830 MHz +153.5 ps; make signoff at ``d29ad82`` rebuilt the same DEFs and passed
     - 28.5
     - 0
     - 8.3
     - 0
     - 0
     - 5,770.0
     - ``top_018_release_2_0.rst``
   * - drc_002
     - both
     - ``a1926c5``
     - sign-off's DRC on seeds 2 to 6 at the tile and 2 to 4 at the top, on release 2.0's layouts, beside the release runs' own draw
     - \-
     - \-
     - \-
     - \-
     - 0 in every draw
     - \-
     - ``drc_002_draws_2_0.rst``

The rows ``tile_*`` and ``top_*`` come from ``tile_runs.csv`` and ``top_runs.csv``, which also hold the cell counts
and a note on each run. The area of a top row is the top's own cells, the tiles aside.
