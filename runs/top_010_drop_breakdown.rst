Run top_010: the static drop by layer
=====================================

The drop analyses of grid trials g0 and g1 (run top_012) were broken down by layer with
``scripts/ir_breakdown.py`` at commit ``896aa6a``. g0 is run top_009's grid. g1 replaces its M8 and M9 straps with
the meshes of ``doc/floorplan_top.rst`` (Power grid) and keeps its M7. Both analyses carry 262.8 mW, with each tile
drawing its full-load 45.4 mA at its pins, and leave their resistor currents and terminal voltages in
``build/signoff/grid_g0/ir`` and ``build/signoff/grid_g1/ir``. For g1 the command was::

   scripts/ir_breakdown.py --ir build/signoff/grid_g1/ir --def build/grid_trials/g1/mlse_top/6_final.def \
       --sources build/grid_trials/g1/mlse_top/3_bumps.toml \
       --lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef --lef build/mlse_tile/views/mlse_tile.lef

The script gives every resistor of the analysis its resistance from the strap or via that holds it, carries the
drop out from the feed points with the analysis's own currents, and splits the drop at a terminal along the current
that feeds it. The analysis joins each tile's terminal to its 27 M6 supply straps at one node each, at the tile's
centre, and all 45.4 mA enter there. The part ``M6 pins`` below is therefore the run along a tile's own 0.288 um
straps from the nearest V6 array to that node. The rebuilt drop agrees with the analysis as follows.

.. list-table::
   :header-rows: 1

   * - trial, rail
     - cell terminals, rms
     - cell terminals, largest
     - tiles, largest
     - allowed (5% of the worst drop)
   * - g0, VDD
     - 0.21 mV
     - 1.05 mV
     - 0.44 mV
     - 1.43 mV
   * - g0, VSS
     - 0.29 mV
     - 1.12 mV
     - 0.43 mV
     - 1.89 mV
   * - g1, VDD
     - 0.05 mV
     - 0.25 mV
     - 0.18 mV
     - 0.56 mV
   * - g1, VSS
     - 0.09 mV
     - 0.38 mV
     - 0.18 mV
     - 0.52 mV

Breakdown
---------

The worst terminal of every rail is a tile. Its drop splits as follows, in mV, with the rebuilt sum against the
analysis's figure. ``M6 and below`` is the top's own M6 to M1 on the way to the tile.

.. list-table::
   :header-rows: 1

   * - part
     - g0 VDD, ``u_tile5``
     - g1 VDD, ``u_tile5``
     - g0 VSS, ``u_tile7``
     - g1 VSS, ``u_tile0``
   * - feed
     - 1.04
     - 0.03
     - 6.58
     - 0.01
   * - M9
     - 5.04
     - 1.00
     - 6.96
     - 0.71
   * - V8
     - 0.31
     - 0.14
     - 0.47
     - 0.11
   * - M8
     - 7.32
     - 2.69
     - 9.09
     - 2.31
   * - V7
     - 0.08
     - 0.09
     - 0.17
     - 0.06
   * - M7
     - 2.01
     - 0.40
     - 4.11
     - 0.61
   * - V6
     - 0.12
     - 0.18
     - 0.22
     - 0.19
   * - M6 pins
     - 12.01
     - 6.54
     - 9.57
     - 6.35
   * - M6 and below
     - 0.56
     - 0.00
     - 0.48
     - 0.00
   * - sum
     - 28.48
     - 11.07
     - 37.65
     - 10.35
   * - analysis
     - 28.60 (4.09%)
     - 11.16 (1.59%)
     - 37.77 (5.40%)
     - 10.48 (1.50%)

In g0 the drop at the tiles lies in four places of similar size: M9 with the feed (5 to 14 mV), M8 (3.5 to
9 mV), the tiles' M6 pins (6 to 12 mV) and M7 (2 to 4 mV). No via layer takes more than 0.6 mV at a tile. The feed
part is largest on VSS next to ``u_tile7``, where bump (629, 75) carries 19.4 mA and the M9 resistor beside its
feed point 15.0 mA. The mesh of g1 takes M9, M8 and the feed at ``u_tile5`` from 13.4 to 3.7 mV, and the feed to
almost nothing. It leaves the tiles' M6 pins as the largest part, 6.5 of 11.1 mV on VDD and 6.4 of 10.4 mV on
VSS.

That part depends on where the rail's M7 straps cross a tile. On ``u_tile5``'s VDD straps the nearest V6 arrays
stand at x = 392.04 and 402.84 um, 5.2 and 5.6 um from the node at the tile's centre (397.25 um). About 0.9 mA flows
in from each side, which drops 6.2 mV along 5.2 um of the 0.288 um strap. Where an M7 strap of the rail crosses
within 1 um of the centre, the part is 0.8 to 2.5 mV (tiles 0 to 4 on VDD, 5 to 7 on VSS) against 6.3 to 6.5 mV on
the other tiles. Run top_012's trial g2 puts M7 straps every 2.7 um over the tiles for this reason. In the tile
itself the cells draw their current all along these straps, so this part follows from how the analysis joins a
macro.

Over every load, weighted by its current, the drop divides as below (the shares of the grid's I*V loss).

.. list-table::
   :header-rows: 1

   * - trial, rail
     - loss
     - feed
     - M9
     - V8
     - M8
     - V7
     - M7
     - V6
     - M6 pins
   * - g0, VDD
     - 9.27 mW
     - 10.7%
     - 17.4%
     - 2.3%
     - 28.2%
     - 1.3%
     - 10.0%
     - 1.1%
     - 28.0%
   * - g1, VDD
     - 3.39 mW
     - 0.8%
     - 10.7%
     - 13.0%
     - 26.7%
     - 2.1%
     - 5.0%
     - 3.2%
     - 38.2%
   * - g0, VSS
     - 12.14 mW
     - 19.7%
     - 16.7%
     - 1.7%
     - 24.9%
     - 0.8%
     - 8.3%
     - 0.6%
     - 26.6%
   * - g1, VSS
     - 3.86 mW
     - 1.0%
     - 10.3%
     - 12.6%
     - 25.0%
     - 1.4%
     - 4.3%
     - 2.3%
     - 42.7%

The worst cell terminal of g0 on VDD is a clock buffer at (496.6, 165.5) um, at the notch edge of the right leg,
whose nearest bumps stand in the leg's top row at y = 125 um. It drops 20.9 mV, 13.1 of them on M9. On VSS it is a
filler at (653.6, 163.1) um with 34.1 mV, 14.2 of them on M9 and 11.4 on M1, V1 and M2. In g1 the worst cell
terminals drop 5.8 mV (VDD, a filler at (527.4, 163.4) um) and 7.4 mV (VSS, the same filler as in g0), most of it
on M8 and M9. Each bump carries 3.2 to 20.3 mA in g0 and 2.1 to 24.6 mA in g1, 11.0 mA on average on VDD and
11.4 mA on VSS. The largest current in one resistor falls from 17.1 mA on M9 at bump (271, 275) in g0 to 3.6 mA in
g1, on a tile pin strap beside its V6 array.

What was not checked
--------------------

The resistances are rebuilt from the layout and the analysis's sheet and cut resistances, not read from the
analysis, and the comparison at the start of this record is their only check. The analysis splits every via array
into several resistors. The script gives each the cuts that lie nearest to its two nodes, and the resistors that no
cut lies nearest to (1,791 in g0 on VDD, 33,580 in g1 on VSS) get an even share of their array. The top's V5 cuts
are 0.024 by 0.288 um and count as eight cuts, from the cut classes of the technology LEF. In a run without that LEF
the cell terminals of g0 disagreed by up to 2.1 mV on VDD near the V5 array at (122.0, 14.0) um, beyond the 1.43 mV
allowed. The analysis gives one voltage per tile, which was compared with the current-weighted mean of the tile's 27
nodes. At single M8 nodes of the via arrays, the paths into the node differ from their current-weighted mean by up
to 4.2 mV (g1, VSS), which no terminal shows. The drop inside the tiles is not in these files. The tiles carry their
full load here, but the top's own cells only their workload power (run top_012), so the figures of the cell
terminals are low. Trial g2 was not broken down.

The script was seen to fail on bad input. A current file cut off in the middle of a line stopped it with exit 1:

::

   ir_breakdown: error: build/ir_breakdown/truncated/VDD.current.csv line 989299 is cut short or malformed: M1,463.7340

A layout cut before its SPECIALNETS section also stopped it with exit 1. A supply given as 0.72 V failed the
comparison (largest difference 20.4 mV, allowed 2.43 mV) and exited 1.
