Run tile_006: delay banks in place of the tile's delay lines
=============================================================

The power breakdown of release 1.0 (run ``power_001``) put the tile's largest single item in its delay lines: the
sample skew (2,024 flops) and the reliability delay lines (1,064 flops) held 3,088 of the tile's 8,467 flops, every
one clocked on every edge at full load, and their stage-to-stage paths between neighbouring stage gates took 1,758
of the tile's 2,812 hold buffers. Release 1.1 keeps every value that waits two edges or more in a
circular delay bank (the plan, Delay banks). This record holds the trials of that change, judged before detailed
routing, and the layout that was kept.

Each trial ran the tile's flow from synthesis at eight threads into a build folder of its own. Power was measured
with ``scripts/power_states.py`` as ``check-power-states`` measures it (the workload run's full-load window of
1,064 core cycles, tiles 0 and 7 as netlists, TT), with the tile's netlist and parasitics estimated from the
stage's database by ``scripts/placement_parasitics.tcl`` and release 1.0's routed top. Release 1.0 was measured
the same way on its own databases.

Placement and global route
--------------------------

At placement the clock nets have no tree yet, so the power session drives each gate's whole fan-out with one
cell, and the flops' internal power swells with the slew. The block came out at 627.6 mW for release 1.0 and
446.9 mW with the banks, against 287.5 mW for the routed release 1.0. The difference showed the direction but not
the size, so every trial was judged again at global route, where the tree is built and the estimate of release 1.0
came within 0.8 mW of its sign-off figure.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tile at full load, global route
     - setup / hold after route (flow, SS / FF)
     - cell area after route
     - outcome
   * - 1.0
     - release 1.0
     - 32.59 mW
     - +132.5 / +7.0 ps (sign-off)
     - 8,027.9 um2 (56.79%)
     - reference
   * - a
     - banks, rows and pointers behind one bank gate
     - 28.25 mW
     - +125.6 / +8.2 ps
     - 8,212.0 um2 (58.09%)
     - over the 58% limit
   * - b
     - a, with the row gates kept at their smallest size in the tree stage
     - not measured
     - \-
     - 8,255 um2 at global route
     - dropped
   * - c
     - a, synthesized with the area goal
     - not measured
     - +150.9 / +8.5 ps
     - 8,229 um2 (58.2%)
     - dropped
   * - d
     - row gates on the core clock, one gate for the pointers
     - 28.31 mW
     - +121.6 / +7.5 ps
     - 8,189.8 um2 (57.93%)
     - kept

Trial a met the power aim, 4.34 mW less a tile (13.3%), which over eight tiles is 12% of the block. Sequential
power fell from 13.93 to 10.05 mW and the clock network from 5.17 to 4.38 mW, while the combinational power rose
from 13.50 to 13.83 mW with the multiplexers. Hold buffers fell from 2,812 to 1,224, and those left serve mostly
the sample register at the pins (479, for the input budget) and the scan path in shift mode.

Its area did not fit. The banks added 257 um2 of multiplexer, decode and pointer logic and 253 gates, and took
away 121 um2 of hold buffers and 102 um2 of inverters. The tree builder balanced the rows, which sat one gate
deeper than every other register, by sizing their gates up: 46 row gates became the largest gates, whose clock pin
is 6.2 fF against 2.3 fF, and the gates took 112 um2 against 80 at the smallest size.

Trial b held the row gates at their smallest size, and the tree builder made up the latency with 787 clock
buffers instead of 401 and 896 hold buffers. Trial c gave 12 um2 less at synthesis and 17 um2 more after route.
Trial d moved the row gates onto the core clock beside the stage gates, each enabled by ``busy`` and its pointer,
and kept one gate for the pointers. The tree came out 16 ps shorter (234.9 to 249.4 ps against 250.7 to 266.9 ps),
with 386 clock buffers and 553 hold buffers at the tree stage, and the tile at 57.93% utilization. At global route
it drew 28.31 mW at full load, 4.28 mW (13.1%) under release 1.0, with 10.03 mW sequential, 13.83 mW
combinational and 4.45 mW in the clock network. This layout is the one that ``make signoff`` builds for release
1.1: the clean checkout's tile DEF is byte-equal to this trial's.

Unchecked
---------

The trials were judged by the flow's own timing. Sign-off, the three power states and flat timing were run only on
the kept layout, in the sign-off runs of release 1.1. The margin under 58% is 9.6 um2, and the flow repeats it
exactly only at eight threads.
