Run tile_005: the tile signed off at full load
==============================================

``make signoff`` on a clean checkout of commit ``b3e716d`` built the tile from its sources and ran
``signoff run signoff/mlse_tile.toml -j 6 --record``. It is the layout of run tile_004, built again, with the
power window now set to the workload's steady full load (``from_ns`` and ``to_ns`` name the bench's figures
``full_load_from_ns`` and ``full_load_to_ns``, 1,064 core cycles from 1,603.25 to 2,885.37 ns).

.. code-block:: text

   PASS  slack        30 of 30 items passed, 680 s
   PASS  bench        15 of 15 items passed, 1302 s
   PASS  coverage     3 of 3 items passed, 1480 s
   PASS  power        4 of 4 items passed, 1735 s
           note: activity is counted from 1603.25 to 2885.37 ns of the run's 2952.85
   PASS  drc          3 of 3 items passed, 1860 s
           note: the deck ran on 36 of the die's 150 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1938 s
   PASS  mutants      2 of 2 items passed, 2002 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run tile_003
     - this run
   * - power in sign-off's window
     - 6.59 mW, the workload's mean
     - 31.84 mW, steady full load
   * - drop VDD / VSS (limit 0.8%)
     - 0.13% / \-
     - 0.48% (3.35 mV) / 0.31% (2.14 mV)
   * - setup / hold, SS / FF
     - +133.4 / +7.8 ps
     - +132.5 / +7.0 ps
   * - hold in shift mode, FF
     - +7.8 ps
     - +7.0 ps, with 169 crossing ends lifted
   * - cell area, placed cells
     - 8,057.5 um2, 54,587
     - 7,973.1 um2, 53,555
   * - delay cells (``hold*``)
     - 3,846
     - 2,812, 221.7 um2
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%

The run notes that the hold exception of the shift mode (``constraints/mlse_tile.shift.sdc``, line 41) is a false
path inside one clock, which needs the project's own proof: ``make check-crossing-ends-tile`` (run tile_004). The
DRC deck ran on 36 of 150 windows, 14 compare points of the RTL check rest on random cycles, and glitch power is not
counted.

``--record`` wrote the run's 19 figures to ``runs/signoff.csv`` in the checkout of the run. That file was then
reverted there by mistake before the top's run, and its tile rows were written again from this run's
``report.json`` with the six significant digits that the record uses. The release run of the tile compares every
figure with them.

Release run
-----------

``signoff run signoff/mlse_tile.toml -j 4 --release --out build/signoff/mlse_tile.release`` then ran on the same
layout, where the tile's own extra bench does not count:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

With the top's bench alone the tile's mutants came to 29 of 30 over all modules and 20 of 20 in control logic. The
one survivor, a core reset that leaves the active ``noise_scale`` alone, cannot show at the top, where a tile takes
words only after a commit has loaded it since the core reset (``doc/verification.rst``). Every figure lay within 2%
of the record, the restored tile rows included.
