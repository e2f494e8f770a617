Run tile_009: the tile at 1.0 GHz, trial and area closure
=========================================================

Release 2.0 builds the tile again from RTL with the core clock at 1.000 ns, and signs the one layout off at both
grades (the plan, 1.0 GHz grade). The plan projected the branch metric stage at about -76 ps and the lead-in slicer
at about -100 ps at placement, from release 1.1's slacks at 1.205 ns. This record holds the trial at 1.000 ns, which
ran the unchanged tile flow from synthesis to GDS with scan flops, clock gates, OCV and uncertainty, and the three
attempts that followed to bring the cells back under 58% of the core. The trial and the kept build ran on eight
threads, attempts a and c on four and six. Attempt b ran first on six threads, and the build on eight gave the same
figures.

Trial
-----

Synthesis at 1.000 ns gave 48,616 cells, 7,129.0 um2 and 13.2% SLVT, against 47,481 cells, 7,048.8 um2 and 4.2% at
1.205 ns. Its own estimate, with ideal clocks and fan-out wires, missed by 221 ps, but placement met the clock.
Worst setup slack at placement (SS, 5% derates, 36 ps uncertainty, wires estimated from placement) by class of path,
from ``scripts/path_classes.tcl``:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoint
   * - pair stage
     - +39.7
     - ``u_trellis.g_pair[2].u_pair.pair_out[0]``
   * - reliability
     - +59.3
     - ``u_trellis.g_reliability[6].u_reliability.reliability[0]``
   * - lead-in slicer
     - +62.5
     - ``u_trellis.u_join_slicer.level_out[0]``
   * - branch metric
     - +82.9
     - ``u_trellis.g_branch[3].u_branch.branch_metric[55]``
   * - add-compare-select loop
     - +119.3
     - ``u_trellis.g_acs[6].u_acs.path_out[3]``
   * - output ports
     - +193.6
     - ``cfg_loaded``
   * - decision
     - +207.9
     - ``u_trellis.u_decision.dec_rel[0]``
   * - delay banks
     - +440.6
     - ``u_trellis.g_bank[18].g_sample.u_bank.pointer[3]``

No class missed, so no RTL change was needed and none was made: synthesis for the shorter clock closed the paths
that the projection had scaled from the longer one. Timing closed through the flow, but the area did not:

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold (flow, ps)
     - cell area (um2)
     - share of the 14,137.1 um2 core
   * - placement
     - +39.7 / \-
     - 8,061
     - 57.0%
   * - clock tree
     - +31.9 / +6.0
     - 8,190
     - 57.9%
   * - global route
     - +28.9 / +8.3
     - 8,251
     - 58.4%
   * - final
     - +38.2 / +6.5
     - 8,251
     - 58.36%

Sign-off's timing (``signoff run signoff/mlse_tile_1ghz.toml --only slack,electrical``) on the routed trial read
setup +45.1 ps and hold +6.2 ps, with every electrical item met. SLVT stood at 3.6% of the instances after the
flow's repairs, which swap many of synthesis's SLVT cells back to LVT where slack allows. The limit of 58% was
missed by 52 um2. The final layout held 1,093 hold buffers, 516 from the clock tree stage and 577 from global route,
where only five endpoints missed hold before repair.

Attempts at the area
--------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - change, from the trial's placement or scan database
     - hold buffers
     - final setup / hold (flow, ps)
     - cell area
     - outcome
   * - a
     - a power recovery pass (``repair_timing -recover_power 100``) after setup repair, before hold repair, at the
       tree and global route stages
     - 516 at the tree stage
     - \-
     - 8,190 um2 at the tree stage, as the trial
     - the router took the pass back at once (it saved no area, or cost slack); dropped
   * - b
     - hold repair mends only the endpoints that miss its margin (the router's option, as the top already has it)
     - 436
     - +24.3 / +4.2
     - 8,198 um2 (57.99%)
     - kept
   * - c
     - b, with setup repair and timed placement told to give slack beyond the margin back as area
     - 504
     - +25.5 / +6.1
     - 8,224 um2 (58.17%)
     - placement saved 26 um2, but with +4.8 ps left the tree stage upsized more; dropped

The router's hold repair pads endpoints that already meet its margin, one delay cell at a time, as it did at the
top in run top_011. Attempt b ends that, and the tile keeps 657 fewer delay cells: 436 against 1,093, some 57 um2.
The flow's settings keep the hold margin of 6 ps, because hold inside the tile reads 4 to 6 ps worse in flat timing
than alone. Setup fell from +38.2 to +24.3 ps in the flow, because the fewer delay cells leave the placement
different, not because any path was given up. SLVT fell to 2.64% (1,361 of 51,556 instances).

Attempt b stands at 57.99%, about 1.5 um2 under the limit. That margin is small: any later change to the tile's
netlist, constraints or flow must be judged against it first. The outline does not change (the plan, Floorplan).

What went unchecked
-------------------

The trial and the attempts were judged by the flow's own timing and, for the trial, by sign-off's timing and
electrical checks alone. Power, drop, mutants and the other sign-off checks of the kept layout are in the release
run.
