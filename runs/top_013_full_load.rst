Run top_013: the top at full load, with fewer delay cells and a hold ECO
========================================================================

This run is the top's layout that ``make signoff`` built and signed off: the grid of trial g2 (run top_012), hold
repair that mends only the endpoints that miss, a hold ECO on the extracted routed wires, and no cells in the lowest
row under the FEC pins. The tile beside it is that of run tile_005.

.. image:: images/top_013_final.png
   :width: 480

Hold repair without padding
---------------------------

Run top_011 traced the top's delay cells and found that the router's hold repair padded endpoints that already met
its margin, one delay cell at a time. The settings file of the router now asks it to mend only the endpoints that
miss (``tools/router_top.tcl``), and the tree and global-route stages aim 10 ps past zero. On the first layout built
so, the flow read -2.1 ps on the extracted wires at a scan hop of the input stage. The global-route estimate
cannot foresee every extracted endpoint, so a scripted ECO stage (``flow/top/eco.tcl``, ``make eco-top``) now
repairs hold on the extracted routed database: it locks every cell but the ones it adds or resizes, destroys the
wires of their nets alone, routes those again and fills the rows again.

Sign-off read hold at FF 7.6 to 8 ps below the flow on the same layout, on paths between two clock-gate branches of
the input stage that are clocked some 75 ps apart:

.. code-block:: text

   fail hold/func/FF: -0.003941 ns (at least 0), u_input.pin_lower[427]$_DFF_P_/QN to u_input.word_lower[427]$_DFF_P_/D
   fail hold/shift/FF: -0.004335 ns (at least 0), eq_sample[95] to u_input.pin_lower[95]$_DFF_P_/D

With an ECO margin of 10 ps sign-off read +2.5 ps, and the ECO now aims 15 ps past zero. On this layout it added or
resized 920 cells.

The lowest row under the FEC pins
---------------------------------

The first full-load check of that layout failed ``ir`` on VSS:

.. code-block:: text

   fail drop/VSS: 3.3233 % (at most 1.6), 23.3 mV at hold9212 (292.815, 0.54)

Every cell of the lowest row between x = 220 and 330 um read 8 to 23 mV. The M5 straps there start at y = 0.572 um,
clear of the FEC pins on M5 at the bottom edge, and so above the lowest row's VSS rail at y = 0.54 um. That rail
met no strap under the FEC pins and carried its cells' current along M1 to the straps beyond them. Earlier layouts
had only fillers there, and the hold cells of the FEC outputs were the first cells placed in that stretch. The grid
stage now puts a placement blockage over the lowest row from 10.8 um left of the first FEC pin to 10.8 um right of
the last one, and the drop fell back to the mesh's own figures.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run top_009, layout ``e10f599``)
     - this run
   * - power in sign-off's window
     - 61.5 mW, the workload's mean
     - 287.3 mW, the workload's steady full load
   * - drop VDD / VSS, top
     - 1.10% / 1.43% at 61.5 mW (4.09% / 5.40% at full load, trial g0)
     - 1.17% / 1.33% at full load
   * - delay cells, ``hold*`` and HB port buffers
     - 9,983 (run top_009); 10,070 and 816 um2 in trial g2
     - 6,554 and 544 um2
   * - setup / hold at sign-off
     - +123.3 / +1.6 ps
     - +167.3 / +10.2 ps (the flow read +153.8 / +14.4 ps)

``make signoff`` on a clean checkout built this layout at commit ``75fb092`` and ran
``signoff run signoff/mlse_top.toml -j 8 --record``, with the tile's run tile_005 beside it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 249 s
   PASS  power        5 of 5 items passed, 813 s
   PASS  ir           2 of 2 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  drc          3 of 3 items passed
           note: the deck ran on 463 of the die's 2312 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It gave +167.3 ps of setup at SS and +10.2 ps of hold at FF, 287.27 mW (254.72 mW of it in the tiles), 1.17% of
drop on VDD (8.22 mV) and 1.33% on VSS (9.32 mV), mutants 30 of 30 and 18 of 20, and coverage of 100% of lines and
branches. The figures went into ``runs/signoff.csv``. The same layout, built and checked earlier in the development
checkout, gave the same figures. The run took 84 minutes on eight threads, about 45 of them in DRC, whose windows
now hold the dense M8 and M9 meshes. What the run leaves out, as its notes say: the DRC deck ran on 463 of 2,312
windows, and glitch power is not counted.

Release run
-----------

``signoff run signoff/mlse_top.toml -j 6 --release --out build/signoff/mlse_top.release`` then ran on the same
layout in the same checkout, beside the CI run of ``.ci/run``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3308 s
   PASS  drc          3 of 3 items passed, 6657 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure lay within 2% of the record of the run above. The release run took 111 minutes on six threads, 62 of
them in DRC.

