Release notes
=============

Each release of the detector is a commit that builds and signs off in a clean clone, so you rebuild an earlier
release with ``git checkout`` of its commit and ``make signoff``. Figures are at the slow corner (SS, 0.63 V,
100 C) with extracted parasitics and 5% OCV, with hold at FF and power at TT, unless stated. Throughput (128.00
symbols a cycle), latency (37 cycles), the widest channel (12.00 um) and the routing layers are the same in every
release so far.

Release 2.0
-----------

Release 2.0 is a 1.0 GHz speed grade of the detector and a drop-in replacement for release 1.2, with its function,
slip counter included, ports, pins, outlines, bumps and layers. Both levels are built again from RTL, once, with the
core clock at 1.000 ns, and the one layout of each level is signed off at both grades, 1.0 GHz and 830 MHz. A grade
file in ``constraints/`` sets the period and every figure derived from it, and each level has a sign-off
configuration and a design file per grade. The slip counter of release 1.2 is ordinary RTL, and its bench runs are
ordinary runs. Release 2.0 is commit ``6598be3``.

The RTL did not change for the grade. The trial at 1.000 ns met timing in every class of path (run tile_009, run
top_017), and two changes of the flow closed the rest: the tile's hold repair mends only the endpoints that miss its
margin, which brought the tile's cells from 58.36% to 57.99% of its core (run tile_009), and the top's grid gets
M3 stubs under the FEC pins and a VSS strap at the core's right edge, which brought the top's VSS drop at 1.0 GHz
from 4.73% to 1.52% (run top_018). ``make signoff`` on a clean clone of commit ``51e6c6f`` with an empty build folder
gave SIGNOFF PASS for all four configurations, and every own check passed at both grades (runs tile_010 and
top_018). Under the release bars, ``make release`` in a clean clone of commit ``a1926c5``, which has the same build
inputs, gave SIGNOFF PASS for all four configurations, 28 checks at each tile and 30 at each top, every figure
equal to the recorded ones (run top_018).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 830 MHz
   * - tile setup / hold
     - +33.1 / +3.4 ps
     - +169.0 / +3.4 ps
   * - top setup / hold
     - +28.5 / +8.3 ps
     - +153.5 / +8.3 ps
   * - flat setup / hold
     - +32.3 / +3.6 ps
     - +237.3 / +3.6 ps
   * - full load at TT
     - 303.2 mW (318.9 mW at most)
     - 251.8 mW
   * - idle, half rate
     - 4.75%, 51.78%
     - 4.81%, 51.81%
   * - top drop at full load, VDD / VSS
     - 1.46% / 1.52% (1.7% at most)
     - 1.21% / 1.26% (1.6% at most)
   * - drop at 1.25 times full load, worst rail
     - 2.37%
     - 1.96%
   * - tile utilization, SLVT, gated flops
     - 57.99%, 2.79%, 99.16%
     - the same layout

Release 1.2
-----------

Commit ``def5b4b``. Release 1.2 adds a read-only phase-slip counter, ``SLIP_COUNT`` at the top's address 0x05
(Anapaest-MLSE interface, Phase slips), as an ECO on release 1.1's routed top. The tile is release 1.1's, and no
target changed. At this commit the RTL, model and test changes are patches in ``eco/eco1/``, which make applies to a
copy, and ``make gds-eco1`` runs the scripted stage on the top's final database, which make builds from release
1.1's unchanged sources (Integration notes, Release 1.2).

Before the patch was written the specification went to a fresh review. Its six findings, with the plan review's
E2, E5 and S1 to S5, stand in the design review with the run that covers each. The ECO's bench list replaces five
release 1.1 runs by extended ones from the patched model (``tests/cases/eco1/``), and a unit bench drives 69,000
slips through the crossing. Coverage (100% of lines and branches) and mutants (30 of 30, 18 of 20) pass at the
ECO's configuration. The same work traced two findings on release 1.1, the longer ``scan_en`` lead time (run
flat_005) and the top's added hold cells and power (run power_002).

``make signoff-eco1`` gave SIGNOFF PASS with 30 checks at commit ``0764413`` (run top_016), its frozen table and
goals included. No start cell moved, 335 cells were added and 41 removed, 505 nets were routed again, and the top
is equivalent to the patched RTL's synthesis. Every own check passed on the ECO's top: the targets that the
sign-off command does not measure (7 of 7), the router's check of the whole final database (0 faults), the
four-state check on the patched RTL and the scan shift of all 11 chains. Under the release bars the tile gave
SIGNOFF PASS with 28 checks and the top with 31, record included (22 of 22).

``make signoff`` on a clean checkout of ``5f738e1``, whose build folder held a copy of these stages with their dates
moved forward, rebuilt nothing because the inputs were equal. It gave SIGNOFF PASS for the tile (27 checks) and the
top (30 checks, with the same final DEF and figures), and every own check passed again. Its first top sign-off was
stopped by the out-of-memory killer while a continuous-integration run shared the machine, so the top's sign-off
and the later steps ran again on that build, alone (run top_016). The top's sign-off reached 31.7 GiB at its peak.
``.ci/run`` passed in 11.6 minutes on a clean clone of ``5f738e1`` with an empty HOME, beside a sign-off run of
the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1
   * - top timing
     - setup +197.3 ps, hold +8.5 ps (top_016)
     - setup +197.9 ps, hold +10.0 ps
   * - flat timing
     - setup +128.6 ps, hold +7.1 ps (functional, FF)
     - the same
   * - full load
     - 255.105 mW
     - 255.077 mW
   * - idle and half rate
     - 4.65% and 51.89% of full load
     - 4.65% and 51.9%
   * - clock gating
     - 99.16% of 76,076 flops
     - 99.21% of 76,012 flops
   * - static IR drop of the top, full load
     - 1.09% VDD, 1.32% VSS
     - 1.09% VDD, 1.32% VSS
   * - static IR drop, 1.25 times full load
     - 1.90% VDD, 2.03% VSS
     - 1.90% VDD, 2.03% VSS
   * - top cells
     - 23,811 synthesized, 38,084 placed
     - 23,631 synthesized

Release 1.1
-----------

Commit ``0244900``. ``make signoff`` on a clean checkout of ``cf2f571`` gave SIGNOFF PASS at both levels (runs
tile_008 and top_015, flat timing flat_004). Release 1.1 recovers full-load power at the same function, outline
and targets. The block draws 255.1 mW at full load, 11.3% below release 1.0's 287.5 mW, against a target of 258.7 mW
(10% below).

The cause was found first. In run power_001 the tile's delay lines held 3,088 of its 8,467 flops, clocked on every
edge, and most of its hold buffers. Each tile now keeps every value that waits two edges or more in a circular
delay bank that loads one row an edge (specification, Delay banks, with trials in run tile_006). The change went to
a fresh review before its RTL was written (design review, rows B1 to B8), and the locked bench, the model and its
cases pass unchanged. The tile's bench list gained ``window_edges``, the top's case that chooses windows for faults
of the last trellis step, which catches the one mutant that survived the change (run tile_008).

Idle power rose from 5.07 to 11.86 mW, 4.65% of full load against a limit of 15%. At idle a tile's clock network
draws 1.05 mW against 0.22 mW in release 1.0, because its 306 clock gates (53 in release 1.0), one a bank row, hang
on the core clock's tree, which runs at idle (run top_015).

The release also closes the findings on release 1.0: the 26 M8 spacing faults at the notch that the route left
uncounted (run top_014, now checked on every final database by ``make check-drc-top``), two further DRC draws at
each level (run drc_001), the timing of capture cycles and the registers that a test program masks (runs flat_003
and flat_004, Integration notes, Capture), a half-rate power window of 1,064 cycles, and the tile's picture (run
tile_007).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - tile timing
     - setup +128.9 ps, hold +7.5 ps
   * - top timing
     - setup +197.9 ps, hold +10.0 ps
   * - flat timing
     - setup +128.6 ps, hold +7.1 ps (functional, FF), +7.5 ps (shift, FF)
   * - full load
     - 255.1 mW (tiles 8 x 27.6 mW, top 34.1 mW)
   * - idle
     - 4.65% (11.86 mW)
   * - half rate
     - 51.9% (132.4 mW, 1,064 cycles)
   * - clock gating
     - 99.21% of 76,012 flops
   * - Vt mix
     - 0.96% SLVT
   * - tile utilization
     - 57.9%
   * - static IR drop, full load
     - tile 0.43% VDD and 0.31% VSS, top 1.09% VDD and 1.32% VSS
   * - static IR drop, 1.25 times full load
     - 1.90% VDD, 2.03% VSS
   * - scan
     - 11 chains, 76,012 flops, every chain shifts
   * - coverage and mutants
     - tile 100% and 99.1%, 30 of 30 and 20 of 20, top 100% and 100%, 30 of 30 and 18 of 20
   * - cells
     - tile 47,481 synthesized and 51,768 placed, top 23,631 synthesized

Release 1.0
-----------

Commit ``4189f7a``. ``git checkout 4189f7a && make signoff`` on a clean checkout builds and signs off both levels as
they were released (runs tile_005 and top_013). Its figures are those of ``make signoff`` on a clean checkout as
released: the tile at commit ``b3e716d`` (run tile_005), the top at ``75fb092`` (run top_013), and the RTL of
``cc130ea``.

A clean checkout of ``4189f7a`` was built again (``make views-tile gds-tile``, ``make gds-top``) and
``make signoff`` ran on it. The tile gave SIGNOFF PASS with 27 checks (31.84 mW, setup +132.5 ps, hold +7.0 ps) and the
top SIGNOFF PASS with 29 checks (287.27 mW, setup +167.3 ps, hold +10.2 ps), the figures of runs tile_005 and
top_013. Every own check of that commit passed too (``check-targets`` 7 of 7, ``check-crossing-ends-tile``, the
four-state check and the scan shift at both levels).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
   * - tile timing
     - setup +132.5 ps, hold +7.0 ps
   * - top timing
     - setup +167.3 ps, hold +10.2 ps
   * - flat timing
     - setup +132.0 ps, hold +5.1 ps (functional, FF), +7.0 ps (shift, FF)
   * - full load
     - 287.5 mW (tiles 8 x 31.8 mW)
   * - idle
     - 1.76% (5.07 mW)
   * - half rate
     - 51.3% (147.5 mW, 84 cycles)
   * - clock gating
     - 99.20% of 75,380 flops
   * - Vt mix
     - 0.22% SLVT
   * - tile utilization
     - 56.8%
   * - static IR drop, full load
     - tile 0.48% VDD and 0.31% VSS, top 1.17% VDD and 1.33% VSS
   * - static IR drop, 1.25 times full load
     - 2.07% VDD, 2.05% VSS
   * - scan
     - 11 chains, 75,380 flops, every chain shifts
   * - coverage and mutants
     - tile 100% and 99.1%, 30 of 30 and 20 of 20, top 100% and 100%, 30 of 30 and 18 of 20
   * - cells
     - tile 48,323 synthesized and 53,555 placed, top 23,631 synthesized
