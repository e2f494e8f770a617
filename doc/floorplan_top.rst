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
``mlse_tile`` and puts tile ``k`` into its slot by the index in its name.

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

The spine and the channels stay within the specification's 12 um. The spine takes all 12 um, because its right
end is where the global route overflows (see below). The bands are set at the top of ``flow/top/floorplan.tcl``, and
the script derives the box from them and from the tile's abstract.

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

Power grid
----------

Standard-cell rows carry M1 and M2 rails, joined to M5 and M6 straps at a 10.8 um pitch. M7 straps at the same
pitch run over the whole die, tiles included, and join the tiles' M6 supply straps. Above them lies the mesh under
the package bumps.

The bumps sit at a 50 um pitch from (25, 25) um over the whole outline, VDD where the column and row numbers add up
to an even number, so each rail's bumps are 100 um apart along a row or column. Each bump column gets two 1.6 um
M9 straps, VDD 4 um left of the bump centres and VSS 4 um right, and each bump row the same on M8, VDD below and
VSS above. A strap therefore passes under its own rail's bumps only. The grid script checks the straps' positions
against the bumps.

Vias above M6 get their own cut pitch (0.078 um on V6, 0.08 um on V7 and 0.114 um on V8), because the default via
arrays break the spacing rules there. The sign-off drop analysis is fed at the bumps, never over the top layer: the
grid stage writes three points a bump on its own rail's M9 strap, 6 um apart within the bump's pad (taken as
16 um), and ``make signoff/mlse_top.bumps.toml`` copies them to the file that ``signoff/mlse_top.toml`` includes.
Of the bumps, 67 lie wholly inside the outline, 34 on VDD and 33 on VSS.

Placement
---------

The top's own cells take about 5% of the free rows. Partial blockages cap every band and channel at 30% cell
density, and global placement runs at a target density of 0.2 and without timing drive, so that the gearbox stays
in L3 and the bands keep room for wires. The blockages are removed before legalization. Ports get input and output
buffers, and ``test_mode`` and ``scan_en`` get theirs by hand, because they are under case analysis. Electrical and
setup repair follow, then legalization.

Scan budgets
------------

The scan pins shift at 100 MHz from the tester and get the ring pins' budget of 4.5 ns in shift mode.

First placement
---------------

The run below used the tile's placed abstract and slow-corner view, with ideal clocks, at the slow corner with 5%
derates and 36 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, tiles aside
     - 23,613, of them 7,644 flops
   * - placed cells, taps aside
     - 32,127, of them 8,515 buffers (1,511 at ports)
   * - worst core setup slack, placed
     - +245 ps
   * - top to tile, placed and after global routing
     - +476 ps
   * - tile to top, placed and after global routing
     - +358 ps and +377 ps
   * - worst core setup slack after global routing
     - +181 ps
   * - global route overflow
     - 665 gcell edges (M6 441, M2 131, M4 93), 1.1% of the die above capacity

The overflow lies where the spine meets the channel between L2 and L3, where the samples of tiles 3 and 4 turn
into the spine, the results of tiles 0 and 1 run along it toward the gearbox, and the results of tile 2 drop into
L3. The cell count is 1.8 times the plan's 13,000 before placement, and placement adds about 7,000 repeaters
against the 2,000 to 4,000 planned.

Open points
-----------

- The spine overflows at its right end, as above. The results of tiles 0 and 1 should drop over the lower row
  on M7, which the global router does not choose while the gearbox sits at the top of L3. Holding the gearbox's
  registers in the lower part of L3 by a region spread the gearbox and cost 640 ps, and cutting the spine's
  capacity for the router raised the overflow there to 31,625 edges instead of moving the results onto M7.
- The M7 straps next to a tile's left edge overlap the ends of the tile's M6 straps by 2 nm, where the grid gets
  no via and warns. It does no harm to the grid, but the slivers want checking at routing.
- Hold is not repaired before the clock tree. With ideal clocks the pin registers of ``eq_sample`` miss hold by
  up to 12 ps.
- The static drop at the bumps has not been computed yet.
