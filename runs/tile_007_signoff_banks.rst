Run tile_007: the tile of release 1.1 signed off
==================================================

``make signoff`` on a clean checkout of commit ``53fba86`` built the tile with its delay banks (run ``tile_006``,
trial d) and ran ``signoff run signoff/mlse_tile.toml -j 8 --record``. The tile's DEF is byte-equal to that of the
trial, so the flow repeats at eight threads.

.. image:: images/tile_007_final.png
   :alt: The routed tile of release 1.1, with its pins on the left and right edges

.. code-block:: text

   PASS  slack        30 of 30 items passed, 885 s
   PASS  drc          3 of 3 items passed, 2197 s
           note: the deck ran on 36 of the die's 150 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2460 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 24 (all): rtl/tile/mlse_delay_line.sv:54: u_trellis.g_bank[22].g_sample.u_bank.picked[35]
                 inverted in 'picked[index-1] | ({WIDTH{select[index]}} & value)'
   PASS  power        4 of 4 items passed, 2651 s
           note: activity is counted from 1603.25 to 2885.37 ns of the run's 2952.85
   PASS  ir           2 of 2 items passed, 2818 s
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run tile_005)
     - release 1.1 (this run)
   * - power in sign-off's full-load window, TT
     - 31.84 mW
     - 27.64 mW (-13.2%)
   * - sequential / combinational / clock network / leakage
     - 13.79 / 13.23 / 4.82 / 0.06 mW
     - 9.92 / 13.53 / 4.19 / 0.06 mW
   * - setup (SS) / hold (FF)
     - +132.5 / +7.0 ps
     - +128.9 / +7.5 ps
   * - drop VDD / VSS (limit 0.8%)
     - 0.48% / 0.31%
     - 0.43% (2.99 mV) / 0.31% (2.16 mV)
   * - utilization (limit 55% to 58%)
     - 56.79%
     - 57.93%
   * - synthesized cells, placed cells, registers
     - 48,323, 53,555, 8,467
     - 47,481, 51,768, 8,546
   * - clock latency (SS), clock slew
     - \-
     - 225.7 ps, 32.0 ps
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 99.1%
     - 100% / 99.1%

The sequential power fell by 3.87 mW and the clock network by 0.63 mW, as the banks load one row on an edge in
place of 3,080 flops. The combinational power rose by 0.30 mW with the read multiplexers. The one surviving mutant
inverts one bit of the bank that holds sample 23, the last sample of a window's tail, on its way to rows 5 and
above. That sample moves only the last trellis step, whose metrics rarely change which survivor the decision traces
back, and no run of the bench shows a difference. It is listed as a weakness of the bench in
``doc/verification.rst``. The top's bench alone caught 28 of the 30 drawn mutants, which is what binds at a release
(at least 26).

What was not run here: the DRC deck drew 36 of 150 windows (two further draws are in run ``drc_001``), 13 of the
RTL check's compare points rest on random cycles, and glitch power is not counted.
