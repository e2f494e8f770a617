Run tile_003: the tile signed off
=================================

The routed tile of run tile_002 (layout of commit ``6d7b244``) was judged again by a whole sign-off run with
``--record``, at commit ``8a256c3``, after the tile's own testbench had joined the top's bench as an extra
bench (``tests/tile_bench/``). The second run of tile_002 had failed only ``mutants`` (23 of 30 over all
modules, 18 of 20 in control logic) and ``record``. The new bench holds windows in which a single fault, injected
into a copy of the model, changes the output at each survivor's place, core resets followed by no commit, and a
ring reset of one ring cycle with the commit toggle set.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 749 s
   PASS  drc          3 of 3 items passed, 846 s
           note: the deck ran on 36 of the die's 150 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1095 s
   PASS  rtl          6 of 6 items passed, 1320 s
           note: not a full proof: 14 of 25581 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1460 s
   SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile_002, second run
     - this run
   * - verdict
     - FAIL (mutants, record)
     - PASS
   * - mutants caught, all / control
     - 23 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
   * - setup / hold slack
     - +133.4 / +7.8 ps
     - +133.4 / +7.8 ps
   * - power at TT (workload run)
     - 6.59 mW
     - 6.59 mW
   * - static drop (limit 0.8%)
     - 0.13%
     - 0.13%

The figures went into ``runs/signoff.csv``. What the run leaves out, as its notes say: the DRC deck ran on 36 of
150 windows, 14 compare points of the RTL check rest on random cycles, glitch power is not counted, and the extra
bench, which catches seven of the thirty mutants, does not count at a release, where the top's bench alone stands
at 76.7%.
