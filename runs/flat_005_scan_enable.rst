Run flat_005: why the scan_en lead time grew in release 1.1
===========================================================

In a capture cycle the tester must change ``scan_en`` some time before the capture edge. Run flat_004 measured
that lead time at 1,968 ps at SS and 1,063 ps at FF for release 1.1, against 1,486 and 768 ps for release 1.0
(run flat_003), and left the cause open. This run traces the worst ``scan_en`` path of both releases through the
top's tree, the tile's pin and the tile's tree, and counts both trees.

Method
------

``scripts/scan_enable_timing.tcl`` loads both levels as flat timing does: the sign-off netlists, each tile's
parasitics under its instance and the top's own, and the capture constraints with ``scan_en`` launched at a
``scan_clk`` edge with zero delay at its pin. It reports the worst setup and hold paths from ``scan_en``, the path to
any endpoint named in ``SCAN_ENABLE_ENDPOINTS``, and for each tile the worst path through its ``scan_en`` pin,
split at the tile's first cell. ``scripts/scan_enable_tree.py`` walks the enable's net from the port through
buffers and inverters in one level's netlist, and counts the repeaters, the sinks and their depth.

Release 1.0 is the build of a clean checkout of commit ``4189f7a``, release 1.1 that of commit ``cf2f571``. Both
ran with the scripts and capture constraints of the commit that adds this record, as in run flat_003. ``ROUTER`` is
the router command that ``tools/flow.mk`` names and ``BUILD`` the build folder of each release:

.. code-block:: text

   FLAT_CORNER=SS PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
       FLAT_TILE_NETLIST=BUILD/signoff/mlse_tile/layout/final.v \
       FLAT_TOP_NETLIST=BUILD/signoff/mlse_top/layout/final.v \
       FLAT_TILE_SPEF=BUILD/signoff/mlse_tile/parasitics/SS.spef \
       FLAT_TOP_SPEF=BUILD/signoff/mlse_top/parasitics/SS.spef \
       SCAN_ENABLE_ENDPOINTS='u_tile5/u_trellis.g_branch[21].u_branch.branch_metric[11]$_DFF_P_/SE' \
       ROUTER -exit scripts/scan_enable_timing.tcl
   python3 scripts/scan_enable_tree.py BUILD/signoff/mlse_tile/layout/final.v --module mlse_tile
   python3 scripts/scan_enable_tree.py BUILD/signoff/mlse_top/layout/final.v --module mlse_top --sink u_tile5

The timing ran at SS and FF for each release, four sessions of about 30 s and 2.2 GB each on one thread. Every
session gave the lead and hold figures of runs flat_003 and flat_004 again to 0.1 ps.

Results
-------

The worst path at both corners and in both releases ends in tile 5, the tile that the top's tree reaches last. In
release 1.0 it ends at a sample skew line register, which the delay banks removed, and in release 1.1 at a branch
metric register. Each path is split where it enters the tile, so the wire at the tile's pin counts with the top.

.. list-table:: Worst ``scan_en`` path, ps
   :header-rows: 1

   * - part of the path
     - release 1.0, SS
     - release 1.1, SS
     - change, SS
     - change, FF
   * - top, from ``scan_en`` to tile 5's first cell
     - 1,469.9 (14 stages)
     - 1,670.1 (20 stages)
     - +200.2
     - +140.6
   * - tile, from its first cell to the endpoint
     - 802.8 (10 stages)
     - 1,076.1 (11 stages)
     - +273.3
     - +147.5
   * - capture clock at the endpoint, less setup time and uncertainty
     - 786.8
     - 778.2
     - +8.6 to the lead
     - +7.2 to the lead
   * - lead time
     - 1,485.8
     - 1,968.0
     - +482.2
     - +295.3

The branch metric register that ends release 1.1's path needed 1,267.1 ps at SS in release 1.0, 8 stages deep in
the tile. The hold side barely moved: ``scan_en`` must wait 950.2 and 955.6 ps after a ``scan_clk`` edge at SS.

.. list-table:: The ``scan_en`` trees
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - tile: enable pins (clock gates, flops)
     - 8,520 (53, 8,467)
     - 8,852 (306, 8,546)
   * - tile: repeaters, deepest sink
     - 304, 10 deep
     - 338, 11 deep
   * - tile: ``scan_en`` pin load in the tile's SS view
     - 4.28 fF
     - 8.12 fF
   * - top: enable pins (clock gates, flops, tile pins)
     - 7,956 (304, 7,644, 8)
     - 7,956 (304, 7,644, 8)
   * - top: repeaters, deepest sink
     - 261, 15 deep
     - 270, 20 deep
   * - top: depth of tile 5's pin
     - 14
     - 20
   * - top's own worst enable pin, lead at SS
     - 883.1 ps
     - 969.0 ps

Inside the tile, release 1.0's path passes four trunk inverters (INVx4, INVx4, INVx6 and INVx3) in 234 ps and
then a chain of six BUFx5, each driving 32 flops and the next buffer, in 569 ps. Release 1.1's trunk has five
stages, four of them small (INVx2, INVx1, BUFx2, INVx1, then a BUFx5 that forks to 25 branches), and takes 430 ps.
Its leaf chain is an INVx4 that also drives three clock gates, then five BUFx4, in 646 ps:

.. code-block:: text

   release 1.1, SS
   Fanout    Cap   Slew  Delay   Time   Description
        5   19.7  137.3   86.4 1756.6 v u_tile5/rebuffer2/Y (INVx2_ASAP7_75t_L)
        1    0.5   35.1   23.9 1792.8 ^ u_tile5/rebuffer3/Y (INVx1_ASAP7_75t_L)
        9   21.3  141.4   71.3 1864.2 ^ u_tile5/load_slew4090/Y (BUFx2_ASAP7_75t_L)
        3   10.1  129.1   84.4 1971.9 v u_tile5/rebuffer4/Y (INVx1_ASAP7_75t_L)
       25   58.7  122.4   94.7 2073.0 v u_tile5/rebuffer40/Y (BUFx5_ASAP7_75t_L)
       34   38.6  155.3   92.7 2192.6 ^ u_tile5/rebuffer61/Y (INVx4_ASAP7_75t_L)
       34   39.3  130.9  107.2 2314.6 ^ u_tile5/rebuffer63/Y (BUFx4_ASAP7_75t_L)

The tile's part grew by 237 to 276 ps in all eight tiles, so it belongs to the tile's netlist. The top's part grew
only on the way to tile 5 (and by 11 ps to tile 0), and the other six tiles' pins are reached 42 to 118 ps earlier
than in release 1.0. The top's RTL, constraints and scripts did not change between the releases. Its tree to
tile 5 is a chain of buffers that each drive about 35 loads, the next buffer among them. In release 1.0,
``max_cap2309`` fed ``max_cap2310``, ``max_cap2311`` and tile 5's branch ``max_cap2313`` side by side. In release
1.1 the four buffers stand in series, which adds two stages, and the chain from ``max_cap2264`` to the tile takes
188 ps longer:

.. code-block:: text

   release 1.0, SS
   Fanout    Cap   Slew  Delay   Time   Description
       36   59.5  133.9   81.0 1325.6 ^ max_cap2309/Y (BUFx6f_ASAP7_75t_L)
       10   25.7  170.5   96.8 1444.7 ^ max_cap2313/Y (BUFx2_ASAP7_75t_L)
                  182.4   25.2 1469.9 ^ u_tile5/rebuffer1/A (INVx4_ASAP7_75t_L)

   release 1.1, SS
   Fanout    Cap   Slew  Delay   Time   Description
       33   44.0  118.0   90.6 1319.1 ^ max_cap2309/Y (BUFx5_ASAP7_75t_L)
       33   46.9  124.0   93.8 1420.1 ^ max_cap2310/Y (BUFx5_ASAP7_75t_L)
       38   66.3  148.2   84.0 1511.2 ^ max_cap2311/Y (BUFx6f_ASAP7_75t_L)
       13   24.7  166.6   93.5 1640.2 ^ max_cap2313/Y (BUFx2_ASAP7_75t_L)
                  184.3   29.9 1670.1 ^ u_tile5/rebuffer2/A (INVx2_ASAP7_75t_L)

The pairs of INVx1 that release 1.1 has near the root of the top's tree cost little, because the path reaches
``max_cap2264`` only 12 ps later than in release 1.0.

Cause
-----

No step of the flow times the enable's trees. The electrical repair builds them for slew and load only, and the
timing repairs see ``scan_en`` held constant, so the lead time is whatever depth the repair happens to build.

Of the 482 ps at SS, 273 ps are in the tile. The delay banks raised a tile's enable pins from 8,520 to 8,852, with
the 306 clock gates spread over depths 1 to 7, and the repair built a trunk one stage deeper from smaller cells
and a leaf chain of BUFx4 in place of BUFx5. A further 200 ps are in the top, where the repair chained the buffers
ahead of tile 5's branch that it had placed side by side in release 1.0. The only loads of that net that changed
are the tiles' ``scan_en`` pins, whose load doubled with the tile's new tree (4.28 to 8.12 fF), and the data do
not show why the repair chose the chain. The remaining 9 ps come from the capture clock, which reaches the new
endpoint earlier.

The lead time is a figure for the test program, not a limit of the specification, and a capture period of 10 ns
leaves 7.08 ns between the two ``scan_en`` bounds at SS. The layouts stay as they are.

Not run
-------

- TT. The split was timed at SS and FF only.
- A rebuild with the enable's trees timed or balanced, so what such a tree would give is not known.
- The repair's own steps were not traced, so why it chained the top's buffers in release 1.1 is not known beyond
  the changed pin load.
- The hold side (950.2 against 955.6 ps at SS) was not split.
- ``scan_en`` was timed with zero delay at its pin, without the tester's own skew, as in runs flat_003 and
  flat_004.
