Run tile_008: the tile of release 1.1 with window_edges in its bench list
=========================================================================

Run tile_007's one surviving mutant, 24, inverts bit 3 of bank 22's read multiplexer after row 4, which corrupts
sample 23, the last sample of a window's tail, on its way to the last trellis step. The top's list of bench runs
includes ``window_edges``, whose windows are chosen so that faults of the last step change a decided bit, but the
tile's design file (``designs/mlse_tile.json``), which sets the runs of the tile's bench, coverage and mutant
checks, did not list it. On a copy of the RTL with mutant 24 written in by hand, the top's bench failed
``window_edges`` (40 of its 6,297 checked symbols wrong) and passed ``burst_edges``, ``noiseless`` and ``workload``.
Commit ``cf2f571`` adds ``window_edges`` to the tile's list. The design and the draw are unchanged.

``make signoff`` on a clean checkout of commit ``cf2f571`` then built the tile again, with a final DEF whose checksum
equals run tile_007's and a GDS that KLayout's comparison found identical in every shape, and signed it off:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1049 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure of run tile_007 came again: 27.641 mW in sign-off's full-load window, setup +128.86 ps at SS and hold
+7.53 ps at FF, drop 0.43% on VDD and 0.31% on VSS, 57.93% utilization. Mutants are now 30 of 30 with both benches
and 20 of 20 control mutants, where run tile_007 had 29 of 30. The top's bench alone catches 29 of 30; the one it
misses, mutant 5, changes a register that every path to the ports overwrites first, and the tile's own bench
catches it (``doc/verification.rst``).

Release run
-----------

``signoff run signoff/mlse_tile.toml -j 4 --release --out build/signoff/mlse_tile.release`` on the same build:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1372 s
   PASS  bench        16 of 16 items passed, 1441 s
   PASS  mutants      2 of 2 items passed, 1796 s
           note: survivor 5 (all): rtl/tile/mlse_tile_config.sv:256: core_rst_n_pin stuck at 1 as the condition of 'if (core_rst) begin', in the logic of u_config.noise_scale
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Under the release bars only the top's bench counts, and it now catches 29 of the 30 drawn mutants (run tile_007's
release run: 28), with mutant 5 the one survivor. The record check found all 21 figures of the sign-off run again.

What was not run here: the DRC deck drew 36 of 150 windows (two further draws are in run drc_001), 13 of the
RTL check's compare points rest on random cycles, and glitch power is not counted.
