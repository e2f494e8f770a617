Run tile_010: release 2.0's tile, signed off at both grades
===========================================================

Release 2.0's tile is the layout that run tile_009 kept, built once for the 1.0 GHz grade and signed off at both
grades. It came out of two runs of ``make signoff``, each in a clean clone with an empty build folder: at commit
``f7f0e87`` and, after the top's grid change of run top_018, at commit ``51e6c6f``. Both runs built the same tile
DEF, byte for byte, as the eight-thread build of run tile_009 had, and gave the same sign-off figures. The figures
below are from the second run. Each sign-off ran with ``--record`` on eight threads, the 1.0 GHz one beside the
top's flow, the 830 MHz one alone.

.. image:: images/tile_010_final.png
   :alt: The routed tile of release 2.0

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mlse_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           0.43314 % (at most 0.7), 3.03 mV at _059479_ (97.686, 80.19)
           0.33243 % (at most 0.7), 2.33 mV at clkbuf_leaf_1__008706_ (35.748, 25.38)
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed
           0.35957 % (at most 0.8), 2.52 mV at _059479_ (97.686, 80.19)
           0.27586 % (at most 0.8), 1.93 mV at clkbuf_leaf_1__008706_ (35.748, 25.38)

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 at 1.0 GHz
     - 2.0 at 830 MHz
     - release 1.1 and 1.2 (tile_008)
   * - setup, SS (both modes)
     - +33.1 ps
     - +169.0 ps
     - +128.9 ps
   * - hold, FF (both modes)
     - +3.4 ps
     - +3.4 ps
     - +7.5 ps
   * - power at full load, TT
     - 32.90 mW
     - 27.31 mW
     - 27.64 mW
   * - drop at full load, VDD / VSS
     - 0.43% / 0.33% (0.7% at most)
     - 0.36% / 0.28% (0.8% at most)
     - 0.43% / 0.31%
   * - cells placed, cell area
     - 51,556, 8,143.4 um2
     - the same layout
     - 51,768, 8,135 um2
   * - utilization
     - 57.99%
     - the same layout
     - 57.93%
   * - coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%
     - 100% / 99.1%
   * - mutants, all / control
     - 100% / 100% with both benches
     - 100% / 100%
     - 100% / 100%
   * - latency, throughput
     - 37 cycles, 128 symbols a cycle
     - the same
     - the same

The worst hold path, ``sample[132]`` into a delay bank row, meets by 3.4 ps at FF in both modes. Release 1.1 kept
7.5 ps: the hold repair now mends only the endpoints that miss its 6 ps margin (run tile_009), and routing takes
a few picoseconds from some of them. Flat timing, which times the tile inside the top, gives +3.6 ps at both grades
(run top_018). The 1.0 GHz sign-off took 21 minutes and peaked at 22.4 GiB in a run on the same layout
before the first ``make signoff``.

What went unchecked
-------------------

The tile's drop is judged with the sign-off command's ideal supplies on its M6 pins, and the top's drop is added by
the project's check at 1.25 times full load (run top_018). DRC ran on the deck's sampled windows.
