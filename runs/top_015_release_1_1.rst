Run top_015: the top of release 1.1 signed off
===============================================

``make signoff`` on a clean checkout built both levels from the sources and signed them off: the tile of runs
tile_007 and tile_008, whose figures it gave again to the last digit, and this top, placed against that tile's
abstract and timed against its views. The top's RTL and scripts are those of release 1.0 with the grid change of
run top_014, so its inputs differ from run top_013's in the tile's abstract and views and in that grid change.

It ran twice. At commit ``5ee9d97`` the whole ``make signoff`` ran through; every step passed but the last, the
scan shift of the top's chains, whose netlist build the kernel's out-of-memory killer stopped while other runs
shared the machine. Commit ``cf2f571`` then added ``window_edges`` to the tile's bench list (run tile_008), which
changes no layout: its ``make signoff`` on a clean checkout built final DEFs with the same checksums and GDS files
equal in every shape (run drc_001), and signed the tile off. Its top sign-off was stopped by the out-of-memory
killer too, and ``make check-drc-top signoff-top``, then each later step of ``make signoff`` (``check-targets``,
``check-crossing-ends-tile``, ``check_unknown_outputs.sh`` and ``scan_shift.sh`` at both levels), ran again on the
same build. The figures below are from commit ``cf2f571`` unless stated; both runs gave the same figures.

.. image:: images/top_015_final.png
   :alt: The routed top of release 1.1: eight tiles in the L-shaped die, the gearbox below the inner corner

The picture is ``make images`` on the final DEF.

Sign-off
--------

``signoff run signoff/mlse_top.toml -j 8 --record``, from ``make signoff-top`` at commit ``cf2f571``, took 45
minutes on eight threads, with the sign-off of release 1.0 rebuilt beside it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 272 s
   PASS  power        5 of 5 items passed, 550 s
           note: activity is counted from 1603.25 to 2885.37 ns of the run's 2952.85
           note: each mlse_tile counts with the 27.64 mW of its own run
   PASS  ir           2 of 2 items passed, 859 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 330 points of power.sources
   PASS  mutants      2 of 2 items passed, 1368 s
           note: survivor 106 (control): rtl/tile/mlse_tile.sv:88: u_tile6.stage_enable[28] stuck at 1
           note: survivor 108 (control): rtl/tile/mlse_delay_line.sv:42: u_tile5.u_trellis.g_bank[10].g_shared.u_bank.enable stuck at 1 in 'enable & select[index]', ...
   PASS  drc          3 of 3 items passed, 2710 s
           note: the deck ran on 463 of the die's 2312 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run at commit ``5ee9d97`` gave the same verdict, survivors and figures.

Before it, ``make check-drc-top`` ran the router's design rule check on the final database, faults among fixed
shapes included:

.. code-block:: text

   drc_list: checking build/mlse_top/6_final.odb
   drc_list: 0 violations
   drc_list: PASS, no violations in build/mlse_top/6_final.odb

The two surviving control mutants each hold a clock gate's enable at 1: a tile's stage gate, and a bank's enable
that reaches its row gates. Both change only when registers are clocked, and registers that take their own value
again on the extra edges, so they change clock power and no port. The bench cannot see them, as with mutants 100
and 108 of release 1.0's draw (``doc/verification.rst``, Skipped and weak checks).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run top_013)
     - release 1.1 (this run)
   * - setup (SS) / hold (FF), sign-off
     - +167.3 / +10.2 ps
     - +197.9 / +10.0 ps
   * - power in sign-off's full-load window, TT
     - 287.27 mW
     - 254.75 mW, of it 221.13 mW in the eight tiles
   * - full load by ``check-power-states`` (block, TT)
     - 287.5 mW
     - 255.1 mW (-11.3%)
   * - drop VDD / VSS at full load (limit 1.6%)
     - 1.17% / 1.33%
     - 1.09% (7.64 mV) / 1.32% (9.21 mV)
   * - cell area of the top's own cells, placed cells
     - 5,636.2 um2, 35,783
     - 5,727.4 um2, 37,790
   * - cells that hold repair added (``hold*``) in the final DEF
     - 5,619
     - 6,286
   * - hold ECO on the extracted routed database
     - 920 cells added or resized
     - 998 cells added or resized (994 hold buffers), worst hold before it -4.3 ps at ``u_tile3/scan_in[0]``
   * - router faults on the final database (``check-drc-top``)
     - 26, M8 spacing at the notch (run top_014)
     - 0
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

The top holds 667 more hold buffers than in release 1.0. The tile's views changed with the delay banks, and the
tree and global-route stages repair hold against them; the ECO's worst endpoint before repair was a tile's scan
input. The top's own power in the block (34.1 mW by ``check-power-states``, against 33.0 mW) rose by 1.1 mW. No breakdown
of this release was run, so how that rise splits between the added hold buffers and other cells is not known.

Release run
-----------

``signoff run signoff/mlse_top.toml -j 6 --release --out build/signoff/mlse_top.release`` on the same build, after
the sign-off run had recorded its figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1834 s
           note: survivor 106 (control): rtl/tile/mlse_tile.sv:88: u_tile6.stage_enable[28] stuck at 1
           note: survivor 108 (control): rtl/tile/mlse_delay_line.sv:42: u_tile5.u_trellis.g_bank[10].g_shared.u_bank.enable stuck at 1 ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power in three states
---------------------

``make check-targets`` on this build and on release 1.0 rebuilt from a clean checkout of commit ``4189f7a``, in mW
at TT (``check-power-states``):

.. list-table::
   :header-rows: 1

   * - state
     - release 1.0
     - release 1.1
   * - full load (block / one tile alone)
     - 287.53 / 31.82
     - 255.08 / 27.62
   * - half rate, window of 1,064 cycles in release 1.1 and 84 in 1.0
     - 147.48 (51.3%)
     - 132.35 (51.9%)
   * - idle with the ring alive (block / clock network / one tile's clock network)
     - 5.07 (1.76%) / 4.01 / 0.22
     - 11.86 (4.65%) / 10.76 / 1.05

Full load fell by 32.45 mW (11.3%), below the aim of 258.7 mW. Idle power rose by 6.79 mW, of which 6.66 mW is the
eight tiles' clock networks: a tile of release 1.1 has 306 clock gates where release 1.0 had 53, one for each bank
row, and they hang on the core clock's tree, which runs at idle while every gate stays closed. Release 1.0's stage
gates stopped the tree below them. Idle stays at 4.65% of full load against the limit of 15%.

What was not run here: the DRC deck drew 463 of the top's 2,312 windows (two further draws are in run drc_001), and
glitch power is not counted.
