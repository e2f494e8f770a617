Run top_007: whole sign-off run of the doubled bump mesh
========================================================

Once the tile's whole run passed (run tile_003), the top's layout of commit ``e10f599`` (a second M8 and M9 pair
halfway between the bump rows and columns, record top_006 for the drop before it) went through a whole sign-off run
(``signoff run signoff/mlse_top.toml -j 6 --out build/signoff/mlse_top.final``, started at commit ``8a256c3``).
It ended with ``SIGNOFF FAIL mlse_top: 29 passed; failed: record``. DRC, ``levels`` (on the tile's passing run) and
``goals`` passed. ``record`` failed because the new layout's figures moved from those recorded for top_005: cell area
5,912.2 against 5,790.5 um2, setup slack 0.123 against 0.148 ns; hold is +1.6 ps. A run with ``--record`` renews
them. Excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 416 s
   PASS  power        5 of 5 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 725 s
   PASS  coverage     4 of 4 items passed, 817 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  routing      6 of 6 items passed, 1149 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 2181 s

.. list-table::
   :header-rows: 1

   * - figure
     - top_005 (first whole run)
     - this run
   * - checks passed
     - 27, with ir in error and levels failed
     - 29, with record failed
   * - static drop at the workload's mean power, VDD / VSS (limit 1.6%)
     - not run (feed points off the straps)
     - 1.10% / 1.43%
   * - levels
     - failed: the tile's run had failed
     - the tile's run now passes

A drop within 1.6% at the workload's mean power does not meet the specification at 1.25 times
full load, which ``scripts/check_ir_drop.py`` judges and which stays open in ``signoff/pending``.
