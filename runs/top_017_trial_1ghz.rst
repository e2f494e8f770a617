Run top_017: the top at 1.0 GHz
===============================

The top was built again from RTL at 1.000 ns, first against the tile of the trial in run tile_009 and then against
the tile that run kept, with the unchanged top flow on four threads (the trial's synthesis on eight). The plan
projected the top's worst path at about +72 ps (``eq_sample`` into the input register, with 400 ps outside) and every
other top path at about -8 ps or better, if all top paths sat near release 1.2's +197 ps.

Placement
---------

Worst setup slack at placement by class of path (SS, 5% derates, 36 ps uncertainty, ideal clocks, wires estimated
from placement), from ``scripts/path_classes.tcl`` on the build against the kept tile:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoint
   * - gearbox
     - +96.7
     - ``u_gearbox.gen_lane[2].minimum_index[1]``
   * - ring node, configuration and resets
     - +170.4
     - ``u_config.u_status_sync.stage1[11]`` (a crossing bounded to one core period)
   * - input staging
     - +194.0
     - ``u_input.gen_window[6].window[88]``
   * - FEC outputs
     - +240.9
     - ``fec_valid[24]``
   * - tile inputs (spine and bottom strip)
     - +325.8
     - ``u_tile7/win_sample[166]``

Through the flow
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (flow, ps)
     - area with the tiles (um2)
   * - placement
     - +96.7 / \-
     - 122,692
   * - clock tree
     - +34.4 / +10.0
     - 123,270
   * - global route
     - +24.1 / +10.1
     - 123,366
   * - routed ECO
     - \- / -2.0 before repair; 831 cells added or resized, 234 nets routed again
     - \-
   * - final
     - +19.0 / +13.8
     - 123,406

Sign-off's timing (``--only slack,electrical`` of ``signoff/mlse_top_1ghz.toml``) on the two builds:

.. list-table::
   :header-rows: 1

   * - build
     - setup (SS)
     - hold (FF)
     - worst setup path
   * - against the trial tile
     - +65.0 ps
     - +8.3 ps
     - ``eq_sample[834]`` into ``u_input.pin_upper[322]``
   * - against the kept tile
     - +22.7 ps
     - +7.6 ps
     - ``eq_sample[833]`` into ``u_input.pin_upper[321]``

.. code-block:: text

   0.4000    1.1343 v input external delay
   0.0790    1.2165 v input1487/Y (HB4xp67_ASAP7_75t_L)
   0.0628    1.2793 v hold7874/Y (HB3xp67_ASAP7_75t_L)
   ...
   0.0805    1.5645 v hold12064/Y (HB4xp67_ASAP7_75t_L)
             1.5645   data arrival time
             1.5872   data required time
             0.0227   slack (MET)

The worst class is the equalizer's upper input bits at the notch. Each path carries its input buffer and four or
five delay cells, some 350 ps at SS, which hold repair put there at FF: the input delay's minimum of 0 ps counts from
the mean arrival of the core tree, and the pin registers of the upper notch edge are clocked up to 90 ps from that
mean. With 400 ps outside, 22.7 ps are left. The build against the trial tile had the same path at +65.0 ps, and the
difference is the tree and the hold cells, which every placement draws anew, not the tile. Both builds meet, so the
top was not changed. The top holds 5,588 hold cells (release 1.1: 6,286) and 1,656 SLVT cells, 4.46% of its 37,152
instances. Built again from synthesis on four threads, the top gave the same final DEF.

What went unchecked
-------------------

Only timing and electrical checks ran on these builds. The whole sign-off of the top at both grades is in the
release run.
