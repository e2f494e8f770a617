Run top_018: release 2.0, signed off at both grades from one build
==================================================================

Release 2.0 builds each level once from RTL, for the 1.0 GHz grade, and signs the one layout of each level off at
both grades. This record holds the two runs of ``make signoff`` that decided it, each in a clean clone of the
repository with an empty build folder (``build`` a link to a new, empty folder under ``/var/cache``), and the change
of the top's grid between them.

.. image:: images/top_018_final.png
   :alt: The routed top of release 2.0: eight tiles in the L-shaped die

The picture is ``make images`` on the final DEF, which both runs and the working tree built alike.

First run, at commit ``f7f0e87``
--------------------------------

The tile's flow and both of its sign-offs passed (run tile_010), the top's flow ended with ``check-drc-top`` at 0
violations, and the top's sign-off at 1.0 GHz failed on the drop:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 749 s
           fail drop/VSS: 4.7286 % (at most 1.7), 33.1 mV at hold12409 (279.585, 0.54)

Every other check of that run that had finished by then passed (slack, electrical, power, mutants, bench, coverage,
gate-level simulation, equivalence, crossings, LVS, routing and the rest); DRC, rtl, levels and goals were still
running when the run was stopped for the fix. The trial (run top_017) had judged the top by its timing alone and not by
the drop analysis, which left the drop to this run.

The drop map showed two places over the top's 1.7% (11.9 mV) and nothing else above 10.4 mV:

.. list-table::
   :header-rows: 1

   * - place
     - VSS drop
     - cause
   * - lowest row, x 220 to 335 um, under the FEC pins
     - 33.1 mV, only in that row (1.8 mV one row up)
     - the M5 straps stop at y = 0.572 um to keep their spacing to the M5 pins of the bottom edge, 32 nm above the
       lowest row's VSS rail, so that rail has no via stack under the pins; 133 hold cells of the FEC outputs sat on
       it
   * - right edge, x 670 to 678 um, y 150 to 160 um
     - 16.7 mV
     - the pattern's last VSS strap on M5 and M7 lies 10.3 um inside the core's edge, beside the input registers of
       the notch's right end

The grid stage already kept cells out of that lowest row with a blockage, but the placement stage removes every
blockage before legalization (for the band blockages, which the legalizer would read as hard), so the row was open
from then on, in releases 1.1 and 1.2 too. In those the row held no hold cells of the outputs, and the worst point
lay elsewhere. Commit ``51e6c6f`` mends the grid instead: each VSS strap under the FEC pins gets an M3 stub down to
the lowest rail, and one more VSS strap on M5 and M7 stands 2.2 um inside the right edge (the top's floorplan,
Edges of the core grid). The rebuilt top, checked with ``--only power,ir`` before the second run, read VDD
1.458% and VSS 1.518%, and timing at the top's flow moved from +19.0 to +20.2 ps.

Second run, at commit ``51e6c6f``
---------------------------------

The second run, ``make signoff`` in a clean clone of ``51e6c6f`` with an empty build folder, took 182 minutes and
peaked at 30.8 GiB, during the top's 830 MHz sign-off. It built the same tile DEF as the first run and the same top
DEF as the working tree's rebuild, and passed every step:

.. code-block:: text

   SIGNOFF PASS mlse_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   drc_list: PASS, no violations in build/mlse_top/6_final.odb
   SIGNOFF PASS mlse_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   peak_memory: 27.13 GiB at 682 s of 3160 s, exit 0
   PASS  ir   1.4579 % (at most 1.7), 10.2 mV at _26945_ (664.659, 160.65)
              1.5179 % (at most 1.7), 10.6 mV at load_slew4075 (522.18, 163.08)
   PASS  goals  128 (at least 127.5); 1 (at least 0); 2.3e+05 (at most 2.3e+05); 302.85 (at most 318.9)
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   peak_memory: 30.75 GiB at 648 s of 2738 s, exit 0
   PASS  ir   1.21 % (at most 1.6), 8.47 mV at _26945_ (664.659, 160.65)
              1.26 % (at most 1.6), 8.82 mV at load_slew4075 (522.18, 163.08)
   check-targets GRADE=1ghz: 7 passed, 0 failed
   check-targets GRADE=830mhz: 7 passed, 0 failed
   check-crossing-ends-tile: 1 passed, 0 failed
   check_unknown_outputs: 2821 core cycles and 340 ring cycles checked, 0 and 0 with an unknown output
   scan_shift mlse_tile: 2 passed, 0 failed
   scan_shift mlse_top: 11 passed, 0 failed (76,076 of 76,076 scan flops on the chains)

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 at 1.0 GHz
     - 2.0 at 830 MHz
     - release 1.2 (top_016)
   * - top setup, SS
     - +28.5 ps
     - +153.5 ps
     - +197.3 ps
   * - top hold, FF
     - +8.3 ps
     - +8.3 ps
     - +8.5 ps
   * - flat setup / hold
     - +32.3 / +3.6 ps
     - +237.3 / +3.6 ps
     - +128.6 / +7.1 ps
   * - full load, sign-off / own check
     - 302.85 / 303.21 mW
     - 251.47 / 251.78 mW
     - 254.78 / 255.11 mW
   * - idle, half rate
     - 4.75%, 51.78%
     - 4.81%, 51.81%
     - 4.65%, 51.89%
   * - top drop at full load, VDD / VSS
     - 1.46% / 1.52%
     - 1.21% / 1.26%
     - 1.09% / 1.32%
   * - drop at 1.25 times full load, VDD / VSS
     - 2.37% / 2.32%
     - 1.96% / 1.92%
     - 1.90% / 2.03%
   * - top's own cells, area
     - 38,114 placed, 5,770 um2
     - the same layout
     - 38,084, 5,770.3 um2
   * - mutants, all / control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%

The top's setup at 1.0 GHz is held by the equalizer's upper inputs at the notch, as in run top_017. At 830 MHz the
block draws less than release 1.2 (251.5 against 254.8 mW by the sign-off command), mostly in the tiles, which draw
27.31 mW each against 27.64 mW, because their hold repair now adds 436 delay cells in place of 1,131 (run tile_009). The drop moved to the notch's lower edge near the right leg's end, where the top's
registers of the right notch and their clock buffers sit. The two surviving control mutants hold a clock gate's
enable at 1, as in release 1.2, which changes power only.

Release runs
------------

``make release`` runs the four configurations again under the release bars, each into a folder of its own. In the
clone of ``51e6c6f`` its first two runs, the tiles', ran beside the last own checks of ``make signoff`` and passed;
the tops' runs had started alone when the machine was shut down, and their results were lost with its build folder.
``make release`` then ran whole in a new clean clone of commit ``a1926c5``, whose build inputs are those of
``51e6c6f`` (the commits between them change records, documents and the tools' README only). Its build folder was
new and empty: the clone ran the tile's flow and views, the tile's sign-off at 1.0 GHz beside the top's flow and
``check-drc-top``, the tile's sign-off at 830 MHz, which the tops' configurations read as their levels input, and
then ``make release``, the tops' runs alone on the machine. The tiles' sign-offs with ``--record`` wrote the same
figures to ``runs/signoff.csv`` as the committed ones (the file was unchanged), and ``check-drc-top`` again found 0
violations. ``make release`` took 99 minutes (21:01 to 22:40 UTC):

.. code-block:: text

   SIGNOFF PASS mlse_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS mlse_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        4 of 4 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        3 of 3 items passed
   PASS  record       22 of 22 items passed

The record check compares each run's figures with the recorded ones in ``runs/signoff.csv``: the tops gave setup
+28.5 ps at 1.0 GHz and +153.5 ps at 830 MHz, hold +8.3 ps, and 302.85 and 251.47 mW, as in the clone of
``51e6c6f``. The final DEFs of that clone have these sha256 sums, for a later rebuild to compare:

.. code-block:: text

   e519a6d7742d05d8b8c637904655b53d94ef74888e3dd419eab1511d153aac3e  build/mlse_tile/6_final.def
   f58b362c1e05ec9d6301e962faef45d439a1dd98c40a9b696d7d4f01a5f208fb  build/mlse_top/6_final.def

``make handoff`` in the clone of ``51e6c6f`` wrote both levels' views with the functional constraints of each
grade, 24 files and the manifest, in 70 seconds. ``.ci/run`` passed on clean clones with an empty HOME, in 8.5
minutes at commit ``48132e4`` and in 12.4 minutes at ``a1926c5``, the second beside the flows and the tile's
sign-off of the clone above.

Earlier releases in a clean clone
---------------------------------

The locked limits now hold files that no earlier release's commit holds (design review, release 2.0, G4). Each
earlier release was cloned into a folder with nothing beside it, each with its own empty build folder, and sign-off's
``lock`` check said for each configuration of each (``signoff run CONFIG --only lock``):

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared

for ``mlse_tile`` and ``mlse_top`` at ``4189f7a`` (1.0) and ``0244900`` (1.1), and for ``mlse_tile``, ``mlse_top``
and ``mlse_top_eco1`` at ``def5b4b`` (1.2). ``make signoff`` then ran at ``def5b4b`` from the empty build folder,
in 85 minutes beside the further DRC draws of run drc_002. It built release 1.1's tile and top, the start of the
ECO, whose top DEF has release 1.1's sha256 ``6e458db3...``, and the ECO's top, whose DEF has release 1.2's
``0f40569d7f75...``, and passed every step:

.. code-block:: text

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   drc_list: PASS, no violations in build/eco1/mlse_top/6_final.odb
   SIGNOFF PASS mlse_top_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   check-targets: failed: none
   7 passed, 0 failed
   check_crossing_ends: 169 registers checked, 0 misses
   unknown_outputs: 2821 core cycles and 340 ring cycles checked, 0 and 0 with an unknown output, 1729 symbols
   scan_shift mlse_tile: 2 passed, 0 failed
   scan_shift mlse_top (ECO): 11 passed, 0 failed

Each run has one check fewer than at release 1.2 (run top_016), the lock check, which does not apply there. The
figures equal release 1.2's recorded ones: tile setup +128.9 ps, hold +7.5 ps, 27.641 mW; top setup +197.3 ps,
hold +8.5 ps, 254.78 mW.

``make signoff`` also ran at ``4189f7a`` from an empty build folder, in 70 minutes, beside the last further DRC
draw, and passed every step; its sign-off runs with ``--record`` left the committed ``runs/signoff.csv`` unchanged,
so every recorded figure of release 1.0 came out again (tile +132.5 / +7.0 ps and 31.84 mW, top +167.3 / +10.2 ps
and 287.27 mW):

.. code-block:: text

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-targets: failed: none
   7 passed, 0 failed
   check_crossing_ends: 169 registers checked, 0 misses
   unknown_outputs: 2821 core cycles and 340 ring cycles checked, 0 and 0 with an unknown output, 1729 symbols
   scan_shift mlse_tile: 2 passed, 0 failed
   scan_shift mlse_top: 11 passed, 0 failed

Release 1.1 was not signed off again at its own commit: its tile and its top are the start of release 1.2's ECO,
which the run at ``def5b4b`` rebuilt with the same DEF checksum, and the lock check at ``0244900`` did not apply.

The head after release 2.0, on Debian 13
----------------------------------------

Commits after ``6598be3`` change documents, the reset pipeline's comments and CI's package install only. The
machine had meanwhile moved to Debian 13, whose system ``python3`` is 3.13. ``make signoff`` ran at ``d29ad82`` in a
clean clone with an empty build folder and no locked files beside it, in 167 minutes at a peak of 31.0 GiB. Both
final DEFs came out with the sha256 sums above, the sign-off runs with ``--record`` left ``runs/signoff.csv``
unchanged, and every step passed:

.. code-block:: text

   SIGNOFF PASS mlse_tile_1ghz: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mlse_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mlse_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   drc_list: PASS, no violations in build/mlse_top/6_final.odb
   check-targets: failed: none
   check_crossing_ends: 169 registers checked, 0 misses
   unknown_outputs: 2821 core cycles and 340 ring cycles checked, 0 and 0 with an unknown output, 1729 symbols
   scan_shift mlse_tile: 2 passed, 0 failed
   scan_shift mlse_top: 11 passed, 0 failed

``check-targets`` ran at both grades. The lock check does not apply in such a clone, which is why each level shows
one check fewer than in the first clone of ``51e6c6f``.

What went unchecked
-------------------

DRC ran on the deck's sample of 463 of the top's 2,312 windows and 0 violations came from the router's check of the
whole final database (``make check-drc-top``); further draws, after this record, are run drc_002. Power
rests on two simulated tiles and leaves out glitches. The left edge of the core keeps the strap pattern, where cells
stand up to 8.1 um from a VSS strap, with no drop above the rest measured there.
