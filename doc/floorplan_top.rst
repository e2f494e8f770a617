Top floorplan
=============

``mlse_top`` is an L-shaped die inside a bounding box of width W and height H, with W = 2H. The lane's equalizer
takes the upper right quarter, so the die is a square left half of side S = H and a right leg of S by S/2 below the
notch. The eight tiles are placed as fixed blocks in nine slots of one tile's size: the left half has an upper row
U1 to U3 and a lower row L1 to L3, and the right leg one row R1 to R3. Every horizontal move of a top wire happens
in a band, because the top has only M7 over a tile.

.. list-table::
   :header-rows: 1

   * - slot
     - holds
     - fed from
     - results leave through
   * - U1, U2
     - tiles 0 and 1
     - top strip
     - M7 over the lower row, then the bottom strip
   * - U3
     - tile 2
     - top strip
     - straight down into L3
   * - L1, L2
     - tiles 3 and 4
     - spine
     - bottom strip
   * - L3
     - gearbox and output stage
     - \-
     - FEC pins under L3
   * - R1 to R3
     - tiles 5 to 7
     - horizontal notch strip
     - bottom strip under the right leg

Every tile is placed in R0, so that its ``win_`` pins on the top edge face the band that feeds it and its ``dec_``
pins on the bottom edge face the band that collects its results. The flow finds the tiles as instances of
``mlse_tile`` and puts tile ``k`` into its slot by the index in its name. A tile's pins lie on its own M4 and M5
tracks, so its lower left corner goes on a point where the top's tracks meet them: x on a multiple of 0.432 um
(the site and the M5 pitch together) and y on a multiple of 0.048 um (the M4 pitch). Placed between tracks, all
3,065 tile pins had no access point for the detailed router.

Bands and channels
------------------

Each band is sized from its worst cut. Plan on 40 horizontal wires per um on M2, M4 and M6 together (and 40
vertical wires per um on M3, M5 and M7 in the vertical bands), and add the width that the band's own cells take at
60% density: registers, their output inverters and about two repeaters per long net. Samples shared by neighbouring
windows count once.

.. list-table::
   :header-rows: 1

   * - band
     - worst cut
     - nets
     - wires (um)
     - cells (um)
     - width (um)
   * - top strip
     - notch end, samples of tiles 0 to 2 and tile 0's lead-in
     - 448
     - 11.2
     - 2.1
     - 15
   * - spine
     - right end, samples of tiles 3 and 4
     - 320
     - 8.0
     - 1.8
     - 12
   * - bottom strip, left half
     - left of L3, results of tiles 0, 1, 3 and 4
     - 648
     - 16.2
     - 1.4
     - 18
   * - bottom strip, right leg
     - right of L3, results of tiles 5 to 7
     - 486
     - 12.2
     - 0.7
     - 13
   * - vertical notch strip
     - top end, samples 0 to 51 rising to the top strip
     - 416
     - 10.4
     - 2.0
     - 14
   * - horizontal notch strip
     - between two tiles, shared samples, the wrap samples and controls
     - 140
     - 3.5
     - 1.5
     - 8
   * - left edge strip
     - ring, scan and test pins, the top's ring node
     - 80
     - 2.0
     - 2.0
     - 8
   * - channels between tiles
     - ring, scan, resets and clocks, with a 1 um halo on each side
     - 60
     - 1.5
     - 2.0
     - 8

The spine and the channels stay within the specification's 12 um. The spine is exactly 12 um, because the tile's
height is a whole number of M4 pitches, and the channels come out between 7.7 and 8.2 um after the grid above. The
bands are set at the top of ``flow/top/floorplan.tcl``, and the script derives the box from them and from the
tile's abstract.

Outline
-------

The box follows from three sums, each of which must fit in S:

- the width of the left half, ``left strip + 3 * tile width + 2 * channel + vertical notch strip``,
- the height of the left half, ``bottom strip + 2 * tile height + spine + top strip``,
- twice the height of the right leg, ``2 * (bottom strip + tile height + horizontal notch strip)``.

S is the largest of the three, rounded up to two rows (0.54 um) so that the notch edge at S/2 falls on a row
boundary. Whatever a sum leaves free goes into its strips: the left half's spare height is split between the top
and bottom strips, the right leg's goes into its bottom strip, and spare width into the vertical notch strip.

With the tile's placed abstract of 99.846 by 146.88 um:

.. list-table::
   :header-rows: 1

   * - sum
     - um
   * - width of the left half
     - 337.54
   * - height of the left half
     - 338.76
   * - twice the right leg
     - 335.76
   * - S, rounded
     - 339.12
   * - box
     - 678.24 by 339.12

The three sums agree within 3 um, so the tile's aspect wastes almost nothing. After rounding, the top strip is
15.18 um, the bottom strip 18.18 um in the left half and 14.68 um under the right leg, and the vertical notch strip
15.58 um. The rows stop 0.54 um inside every edge of the die. The outline follows the tile's abstract until it is
fixed at RTL freeze, and every change of the tile's size moves it: after ``make views-tile`` you rerun
``make place-top``, and the box, the slots, the pins and the bumps follow.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - order
   * - ``eq_sample[639:0]``
     - vertical notch edge
     - M4
     - sample 0 at the top, down to 12 um above the inner corner
   * - ``eq_sample[1023:640]``
     - horizontal notch edge
     - M5
     - from 12 um right of the inner corner to the right end
   * - ``eq_valid``, ``eq_align_lock``, ``eq_align_phase``
     - vertical notch edge
     - M4
     - 2 to 10 um above the inner corner
   * - ``core_clk``, ``core_rst_n``
     - horizontal notch edge
     - M5
     - 2 to 6 um right of the inner corner
   * - ``fec_*``
     - bottom edge under L3
     - M5
     - lane by lane from the left, each lane's valid, data, minimum and index together
   * - ring, scan and test ports, ``ring_clk``, ``scan_clk``, ``ring_rst_n``
     - left edge
     - M4
     - ring inputs at the top, then test controls and scan, ring outputs at the bottom

Samples 0 to 79 are decided by tiles 0 to 4 and enter on the vertical notch edge. Samples 80 to 127 belong to
tiles 5 to 7 and enter on the horizontal notch edge.

The router takes the space beyond a notch edge for a wide obstruction, which a pin must clear by 72 nm. Pins on the
two notch edges therefore end 0.096 um (two M4 pitches) inside the die, while pins on the left and bottom edges
touch the die's edge. With the notch pins on the edge, 2,064 spacing markers were left that no wire can mend.

Power grid
----------

The grid is sized for full load, 287.6 mW over the L-shaped die of 172,500 um2 (run top_009), which is 0.41 A a
rail and 2.4 uA per um2 at the 0.7 V of the typical corner, where power and drop are analysed. Drops are given as a
share of that supply. The specification allows 3% on each rail at 1.25 times full load, shared between the levels:
1.6% (11.2 mV) in the top's grid and 0.8% (5.6 mV) inside a tile, both at full load. At 1.25 times full load the
shares add up to exactly 3%, so neither level may spend all of its share. The sign-off analysis gives M7, M8 and
M9 0.40 ohm a square, a V6 or V7 cut 8.2 ohm and a V8 cut 6.3 ohm, so the upper layers are thin and a few narrow
straps cannot carry a bump's current.

Current path
~~~~~~~~~~~~

A bump's current enters its rail's M9 straps under the pad, spreads over the M9 and M8 meshes, drops through V7
arrays into the M7 straps, and reaches the cells through M6 and M5 straps and the M1 and M2 rails, or a tile through
V6 arrays onto the tile's M6 supply straps. The grid keeps each of these steps small against the top's 11.2 mV.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share of the layer
   * - M1, M2
     - rails on every row, 0.018 um
     - \-
   * - M5
     - 0.12 um, one of each rail every 10.8 um
     - 2%
   * - M6
     - 0.288 um, one of each rail every 10.8 um
     - 5%
   * - M7, bands
     - 0.544 um, one of each rail every 10.8 um
     - 10%
   * - M7, tiles 3 and 4
     - 0.544 um, one of each rail every 5.4 um
     - 20%
   * - M7, other tiles
     - 0.544 um, one of each rail every 2.7 um
     - 40%
   * - M8
     - 2.0 um, alternating VDD and VSS at 3.125 um
     - 64%
   * - M9
     - 2.0 um, alternating VDD and VSS at 3.125 um
     - 64%

M8 and M9 carry nothing but power. Their straps are 2 um wide, the widest that the design rules allow, with the
1.125 um gap that the 1 um spacing of wide lines needs, and eight pairs fit one bump pitch exactly. Each rail then
has 32% of each layer, 1.25 ohm a square along its straps. M8 runs only across and M9 only up, so the mesh acts as
1.25 ohm a square in each direction, not half of it. Every crossing of two straps of one rail gets a full V8
array (2 by 2 um at a 0.114 um cut pitch), and every crossing of an M7 strap and an M8 strap of one rail a full V7
array. The exceptions are the 27 VDD M8 straps of the upper half that end on an M7 strap 1 um short of the notch:
their V7 arrays are cut to the 0.352 um overlap (4 columns of cuts in place of 7), because a full array stretched
the strap to 0.808 um from the notch, inside the 1 um that a 2 um strap must keep (run ``top_014``).

The M7 straps over a tile come from a grid of the tile's own, which replaces the core grid's straps there. Their
density follows the top's own M7 wires: tiles 3 and 4 carry the upper row's results down to the bottom strip on
about 12% of their M7 tracks, and no other tile carries any top wire (run top_012). A tile's current leaves its
M6 supply straps at their crossings with these straps, so the denser they are, the shorter the M6 path.

Edges of the core grid
~~~~~~~~~~~~~~~~~~~~~~

Two edges of the core get more than the regular pattern, because at 1.0 GHz the cells there drew their current
along the M1 rails over distances that the pattern does not foresee (run top_018).

- Under the FEC pins the M5 straps must keep their spacing to the M5 pins on the bottom edge, so they stop 32 nm
  above the lowest row's VSS rail, which then meets no via stack there. The FEC outputs' hold cells sit on that
  rail, and they dropped 33 mV. Each VSS strap in that span gets an M3 stub down to the rail, from its via stack on
  the next VSS rail up, with an M2 to M3 via at the lower end.
- The regular pattern's last VSS strap on M5 and M7 lies 10.3 um inside the core's right edge, beside the input
  registers of the notch's right end, which dropped 16.7 mV. One more VSS strap on each layer, a quarter pitch past
  the last VDD strap, leaves every cell there within 2.2 um of one.

Bumps and feed
~~~~~~~~~~~~~~

The bumps sit at a 50 um pitch from (25, 25) um over the whole outline, VDD where the column and row numbers add
up to an even number. Of them, 67 lie wholly inside the outline, 34 on VDD and 33 on VSS, so a bump carries about
12 mA at full load. The M9 straps lie a quarter pair pitch either side of the bump centres, so every 16 um pad has
two straps of each rail wholly under it, 4 um of its own rail's metal, in the same place at every bump. The grid
stage checks that, and writes ten feed points a bump for the sign-off analysis, five 3 um apart along each of its
rail's two straps, as the bump's via array would feed them. ``make signoff/mlse_top.bumps.toml`` copies them to the
file that ``signoff/mlse_top.toml`` includes.

Estimates
~~~~~~~~~

A tile draws 45 mA at full load over 14,666 um2, 3.1 uA per um2 against the top bands' 0.9, so an interior bump
among tiles carries about 16 mA. Its two straps under the pad feed like a disc of about 4.6 um radius, and a bump
serves a disc of about 40 um radius, so spreading in the 1.25 ohm a square mesh drops
1.25 x 16 mA / 2 pi x (ln(40 / 4.6) - 0.5) = 5.2 mV, or 0.74%, at full load. The M8 straps of a rail lie 6.25 um
apart, so M7 carries current at most 3.1 um to a V7 array, about 0.1 mV. The right end of the right leg lies 53 um
beyond the last bump column, whose next column, at x = 675 um, would overhang the die edge, so a VSS bump there
serves about twice the area of an interior one: the mesh alone drops some 12 mV at that corner.

The sign-off analysis puts a tile's current onto the middle of each of its M6 supply straps, from where it runs
along the 0.288 um strap to the nearest M7 crossing of its rail. With the core grid's straps every 10.8 um that
path was up to 5.4 um long and dropped about 6.7 mV (run top_010). Straps every 2.7 um shorten it to 1.35 um.

Vias above M6 get their own cut pitch (0.078 um on V6, 0.08 um on V7 and 0.114 um on V8), because the default via
arrays break the spacing rules there. Every M8 and M9 strap runs the whole core: trimmed at its last via, a strap
ended inside the pads of the outermost bump rows. The stages that time wires give M8 and M9 the resistance per length of the
extraction rules, which the platform leaves out.

Stages
------

Each stage is one script in ``flow/top/`` and one checkpoint in ``build/mlse_top/``. You run a stage and all
before it with its make target. The stages read the tile's abstract and timing views from
``build/mlse_tile/views/``, and a checksum of the views decides whether they rerun, so a view that is rewritten
with the same content reruns nothing.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - checkpoint
     - what it does
   * - ``floorplan-top``
     - ``floorplan.tcl``, ``pins.tcl``
     - ``2_floorplan``
     - outline, tiles, bands, taps and pins
   * - ``pdn-top``
     - ``pdn.tcl``
     - ``3_pdn``
     - supply grid and the bump feed points
   * - ``scan-top``
     - ``scan.tcl``
     - ``4_scan``
     - every flop of the top swapped for its scan twin
   * - ``place-top``
     - ``place.tcl``
     - ``5_place``
     - result drops, clock muxes, placement, split clock gates, chains 8 and 9, port buffers, repair
   * - ``cts-top``
     - ``cts.tcl``
     - ``6_1_cts``
     - clock trees, constraints read again on the tree, setup and hold repair in both modes
   * - ``groute-top``
     - ``groute.tcl``
     - ``6_2_groute``
     - global route, which stops on overflow, and repair on the routes
   * - ``fill-top``
     - ``fill.tcl``
     - ``6_3_fill``
     - decaps and fillers in every gap of the rows
   * - ``route-top``
     - ``route.tcl``
     - ``6_4_route``
     - detailed route and the antenna check
   * - ``eco-top``
     - ``eco.tcl``
     - ``6_5_eco``
     - hold repair on the extracted wires, with every other cell locked, and the changed nets routed again
   * - ``final-top``
     - ``final.tcl``
     - ``6_final``
     - database, DEF, netlist, SPEF and the timing on extracted wires
   * - ``gds-top``
     - ``gds.py``
     - ``6_final.gds``
     - the layout with every cell's and every tile's own GDS in place

Placement
---------

The top's own cells take about a tenth of the free rows. Partial blockages cap the bands and channels at 30% cell
density and the two notch strips at 60%, and global placement runs at a target density of 0.3 without timing drive.
The notch strips hold the pin, word and window registers of the samples that enter there. At a density of 0.2 they
could not, the placer gathered the right leg's registers at the inner corner, and the horizontal notch strip
overflowed where its samples crossed the corner twice. The blockages are removed before legalization.

Before placement the flow fixes three kinds of cells by design:

- A repeater at the foot of each of the 322 result drops of tiles 0 and 1, in the bottom strip right below its
  ``dec_`` pin. The router otherwise ran these results along the spine, which is sized for the samples of tiles 3
  and 4 alone, because the way down over the lower row lies outside each net's box. The repeaters and the nets up
  to them are kept from repair, which would buffer them halfway, wherever there is room.
- Each clock mux right inside the pin of its own clock, with its select inverter beside it. The placer had pulled
  the core clock mux to the test pins on the left edge, 340 um from ``core_clk``.
- A delay cell (``HB4xp67``) as the buffer of every input port, for the hold that the ports need (see below).

After the first global placement, every clock gate whose flops spread beyond one 40 um square gets a copy for each
further square, placed at the middle of its flops and sharing the enable and test enable. The input stage's gates
each drove up to 512 flops along a whole notch strip. The copies come to about 225.

Scan chains
-----------

The scan stage swaps all 7,644 flops of the top for scan flops. After the first global placement the flow stitches
chain 8 from the core tree's 7,573 flops and chain 9 from the ring tree's 71, through one clock gate's flops at a
time, the gates from left to right, and within a gate in 10 um stripes by place. A chain that changes gates only
some 290 times keeps nearly every hop inside one gate's subtree, where hold has little skew to cover. Each
synchronizer's second stage follows its first, so no chain ends on a first stage. ``scan_en`` and ``test_mode`` get
their own input buffers and buffer trees, because case analysis holds them in the functional mode.

The scan pins shift at 100 MHz from the tester and get the ring pins' budget of 4.5 ns in shift mode.

Clock trees
-----------

The trees are built on M4 to M7 with LVT buffers (x4 to x16, x24 at the root), a skew target of 30 ps and both
modes loaded, so the shift mode's single clock on both trees is balanced too. The tiles are sinks with the insertion
delay of their timing views, so each tile's clock pin is reached that much before the top's registers, and tiles 4
to 7 hang behind their clock gates, which the tree drives like any other sink. The constraints are read again on
the built tree, so port delays count from the mean clock arrival.

Hold is repaired at the fast corner in both modes, with 3 ps in hand at the tree and 5 ps on the global
routes. Each stage reads the constraints again once its wires are estimated, because the register that a port delay
counts from is picked, as the one closest to the mean clock arrival, while the constraints are read. The input ports need the most, because their
delays count from the mean clock arrival with no credit for the tree that they share with the registers, so the 5%
derates on some 450 ps of fast-corner latency fall on them whole. Hold repair may use the LVT delay cells, which the
bar on xp cells keeps from every other step.

Results
-------

The figures below are from the top's layout that ``make signoff`` built and signed off (run top_013), at the slow
corner with 5% derates and 36 ps of setup uncertainty, and hold at the fast corner. The extracted figures are the
flow's own reading. Run records are in ``runs/``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, tiles aside
     - 23,631, of them 7,644 flops
   * - cells after routing, taps and fill aside
     - 35,783, of them 5,619 hold cells and 935 delay cells as port buffers, 5,636 um2
   * - worst setup slack, after global routing / extracted / sign-off
     - +126.8 / +153.8 / +167.3 ps
   * - worst hold slack, after global routing / after the hold ECO / sign-off
     - +10.0 / +14.4 / +10.2 ps
   * - static drop at full load, sign-off
     - 1.17% VDD, 1.33% VSS, at 287.3 mW
   * - global route overflow
     - 4 tracks on 2 gcell edges, 866 mm of wire after detailed routing
   * - detailed route markers
     - 0
   * - fill
     - 154,937 decap and filler cells

Open points
-----------

- The input ports need most of the top's delay cells: their budgets count from the mean clock arrival, with no
  credit for the tree that the reference register shares with the capturing one (run top_011). Hold repair now
  mends only the endpoints that miss, where it had also padded those that met its margin.
- The M7 straps next to a tile's left edge overlap the ends of the tile's M6 straps by 2 nm, where the grid gets
  no via and warns. It does no harm to the grid, and sign-off's decks judge it.
- In shift mode both trees carry ``scan_clk`` from the left edge and meet inside each tile. The offset between them
  at a tile's pins changes sign from tile to tile (the core tree reaches tile 7 behind its clock gate about 60 ps
  after the ring tree, while tiles 0 to 3 see the ring tree later), so no single budget in the tile covers it. The
  tile's shift constraints lift hold on the functional inputs of the registers that end those paths, which are scan
  flops on ``scan_en`` (``doc/plan.rst``, Clocks, resets and modes).
- The grid is sized for full load (run top_012). The right end of the right leg lies 53 um beyond the last bump
  column, so the top's cells at the top of that leg see the top's worst VSS drop.
