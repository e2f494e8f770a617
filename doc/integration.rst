Integration notes
=================

``mlse_top`` is the soft-output MLSE detector of one 224G PAM4 receiver lane, hardened in ASAP7 for a core clock of
830 MHz or, from release 2.0, 1.0 GHz (`Speed grades`_). You place it once for each lane, with the lane's equalizer
and timing-recovery block in the notch of its L-shaped outline. It takes one word of 128 samples a cycle from the
equalizer and hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A register ring from the host configures
it. It has one supply, three clocks, two asynchronous resets and full scan, and holds no macros. The eight detector
tiles (``mlse_tile``) are placed inside it, so you see only ``mlse_top``.

Releases 1.1 and 1.2 of the block are signed off at 830 MHz. Both levels passed their whole sign-off runs (runs
tile_007, top_015 and top_016), and the project's own checks of both levels together pass, the static drop at 1.25
times full load and flat timing in both modes included. Figures below that name a run are theirs.
Release 2.0 builds both levels again from RTL, and the Target checks page, section Results, gives its figures at each
grade. What was left unchecked is listed under `Open items`_.

Outline
-------

The die is an L inside a box twice as wide as high. The equalizer's quarter at the upper right is not part of the
die, so the notch edges face the equalizer and the bottom edge faces the FEC decoder. Coordinates on this page are
in um from the lower left corner of the box.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 678.24 by 339.12 um
   * - die area
     - 172,504 um2 in the L, 230,005 um2 in the box
   * - notch (equalizer's quarter)
     - x from 339.12 to 678.24, y from 169.56 to 339.12
   * - inner corner of the notch
     - (339.12, 169.56)
   * - tile outline, eight times inside the die
     - 99.846 by 146.88 um (runs tile_005 and tile_007)
   * - signal layers
     - M1 to M7, with only M7 over the tiles
   * - supply layers
     - M1 and M2 rails, M5 to M9 straps, the M8 and M9 mesh under the bumps

The block uses every layer from M1 to M9 over its whole die, so your routes must stay off it. Nothing of the block
lies in the notch. The left half holds tiles 0 to 4 in two rows with the input staging in the bands between them,
and the right leg holds tiles 5 to 7. The gearbox and the output stage sit in the lower row of the left half, right
below the inner corner, which is where the FEC pins are. The Top floorplan page derives the bands and the box from
the tile's size.

Pins
----

Every pin is 0.024 um wide and 0.5 um deep, centred on a track of its layer. Pins on the left and bottom edges
touch the die's edge. Pins on the two notch edges stop 0.096 um inside it, because the router treats the space
beyond a notch edge as a wide obstruction that a pin must clear.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position and order
   * - ``eq_sample[639:0]``
     - vertical notch edge (x = 339.12)
     - M4
     - sample bits from the top (y = 336.12) down to 12 um above the inner corner, bit 0 first
   * - ``eq_valid``, ``eq_align_lock``, ``eq_align_phase[3:0]``
     - vertical notch edge
     - M4
     - 2 to 10 um above the inner corner
   * - ``eq_sample[1023:640]``
     - horizontal notch edge (y = 169.56)
     - M5
     - from 12 um right of the inner corner to 3 um short of the right edge, bit 640 first
   * - ``core_clk``, ``core_rst_n``
     - horizontal notch edge
     - M5
     - 2 to 6 um right of the inner corner
   * - ``fec_*``
     - bottom edge, under the gearbox
     - M5
     - lane by lane from the left, each lane's valid, data, minimum and index bits together
   * - ``ring_*``, ``test_mode``, ``scan_*``
     - left edge
     - M4
     - from the top: ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``test_mode``, ``scan_en``, ``scan_clk``,
       ``scan_in``, ``scan_out``, then ``ring_out_*`` at the bottom

Samples 0 to 79 (tiles 0 to 4) enter on the vertical notch edge and samples 80 to 127 (tiles 5 to 7) on the
horizontal one, so the equalizer should drive each sample from the side of the notch where it enters. Every input
is buffered at its pin by a delay cell, and every output by a buffer, so the pin loads are those of the Liberty
views. The ports themselves are described in the Anapaest-MLSE interface, section Top ports.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, and takes it only from the package bumps above it. It has no
supply pins on its edges. The bumps stand at a 50 um pitch from (25, 25) over the whole outline, VDD where the
column and row numbers add up to an even number, so the bump at (25, 25) is VDD. You must place the block with its
origin on your bump grid at that offset, because the block's straps are drawn under these positions.

M9 (vertical) and M8 (horizontal) are meshes of 2 um straps that alternate VDD and VSS at 3.125 um, eight pairs
to a bump pitch, over the whole die. Under a bump at x, the M9 straps are centred at x - 4.6875 and x + 1.5625 um
(VDD) and at x - 1.5625 and x + 4.6875 um (VSS), so a 16 um pad covers two straps of each rail wholly. The pad's
via array must land on the two straps of its own rail. The drop analysis feeds each bump at ten points, five 3 um
apart along each of those two straps. With a 16 um pad, 67 bumps lie wholly inside the outline, 34 on VDD and 33
on VSS. Bumps whose pad reaches into the notch belong to your plan for the equalizer.

Below the mesh, M7 straps join the tiles' M6 supply straps, one of each rail every 5.4 um over tiles 3 and 4, which
carry top wires on M7, and every 2.7 um over the other tiles. The lowest row under the FEC pins holds no cells,
because its VSS rail meets no M5 strap there.

The specification's limit on static drop is 3% per rail at 1.25 times full load, measured from the bumps. That is
2.4% at full load, shared between each tile and the top because the two drops add, as 0.8% and 1.6% at 830 MHz and
as 0.7% and 1.7% at 1.0 GHz. The drop of your package and bumps comes on top of the block's and is not part of
that limit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power at full load, typical corner
     - 255.1 mW (tiles 221.0, top 34.1)
     - ``check-power-states`` on tile_007 and top_015
   * - power at half rate
     - 132.4 mW (51.9% of full load)
     - same
   * - power when idle with the ring alive
     - 11.86 mW (4.65% of full load)
     - same
   * - supply current at 1.25 times full load, 0.7 V
     - about 0.46 A, some 13 mA a bump on each rail
     - derived from full load
   * - supply current at 1.25 times the 1.0 GHz grade's limit of 318.9 mW, 0.7 V
     - about 0.57 A, some 17 mA a bump on each rail
     - derived from the limit
   * - power in sign-off's window, the workload's steady full load
     - top 254.75 mW (tiles 221.13), tile 27.64 mW
     - top_015, tile_007
   * - drop in sign-off at full load, top (limit 1.6%)
     - 1.09% VDD (7.64 mV), 1.32% VSS (9.21 mV)
     - top_015
   * - drop in sign-off at full load, tile (limit 0.8%)
     - 0.43% VDD (2.99 mV), 0.31% VSS (2.16 mV)
     - tile_007
   * - drop at 1.25 times full load, both levels added (limit 3%)
     - VDD 1.25 x (0.427 + 1.091) = 1.90% and VSS 1.25 x (0.309 + 1.315) = 2.03%, within 3%
     - ``check-ir-drop`` on tile_007 and top_015

Sign-off judges the drop of each level over the workload's steady full load, the 1,064 core cycles from 1,603.25 to
2,885.37 ns in which every tile takes a window and symbols leave in every cycle. The top's analysis draws each
tile's current at the tile's own sign-off power.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - ``core_clk``
     - horizontal notch edge
     - 1.205 ns (830 MHz) or 1.000 ns (1.0 GHz)
     - the datapath, shared with the equalizer and the FEC decoder
   * - ``ring_clk``
     - left edge
     - 10 ns
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - left edge
     - 10 ns
     - asynchronous, used only while ``test_mode`` is 1

Two modes are specified and timed. In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, two clock muxes inside the block put ``scan_clk`` on the core and ring trees, and every clock gate is
held open. The clock muxes are plain logic gates, not glitch-free muxes, so change ``test_mode`` only while the
clocks are stopped, or reset the block after the change. ``scan_en`` is changed between ``scan_clk`` edges, inside
the window given under `Capture`_.

The block builds its own clock trees from its pins. Their insertion delay counts as part of your clock network,
because the port budgets below count from the mean arrival of the clock at the block's registers, not from the
pin. The Liberty views give the delay from each clock pin to the registers as clock tree paths.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS, both levels
     - at FF
     - run
   * - ``core_clk``, functional mode
     - 587 to 734 ps (skew 148)
     - 359 to 448 ps (89)
     - flat_004
   * - ``ring_clk``, functional mode
     - 613 to 727 ps (113)
     - 402 to 485 ps (83)
     - flat_004
   * - ``scan_clk``, shift mode
     - 793 to 1,028 ps (235)
     - 522 to 647 ps (125)
     - flat_004

The ranges cover every register clock pin of both levels, with the early derate on the first figure and the late
one on the second. Inside a tile, the tile's own tree reaches its registers 226 ps after its clock pin on average
at SS, with 104 ps of clock skew (run tile_007). Tiles 4 to 7 sit behind their own clock gates, which stop them at
half rate.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer and a
register pipeline in the block and resets the flops synchronously, so each reset acts only while its clock runs.
Keep ``core_clk`` running while ``core_rst_n`` is low and ``ring_clk`` while ``ring_rst_n`` is low, and hold each low
for at least two periods of its clock so that its synchronizer samples it. From release 1.2 hold ``core_rst_n`` low
for at least 30 ns, three ring periods, so that the ring side sees ``core_in_reset`` while the slip count is cleared. A
shorter core reset can clear several Gray bits between two ring edges that ``core_in_reset`` misses, and a read of
``SLIP_COUNT`` can then mix the old count with 0. The testbench holds both low for 100 core
cycles at start-up and also applies a ring reset that lasts one rising ring edge. Each reset may be asserted and
released alone, in any order and during traffic. What each one clears is given in the Anapaest-MLSE interface,
section Where requests meet.

You bring the block up in this order:

#. Start ``core_clk`` and ``ring_clk`` with both resets low, ``test_mode`` and ``scan_en`` low and ``eq_valid`` low.
#. Release both resets. The ring takes a frame header from the fifth ring edge at which ``ring_rst_n`` is sampled
   high, and ``STATUS.core_in_reset`` reads 1 until the core reset has passed its synchronizers.
#. Write every tile's registers over the ring (a broadcast write reaches all eight), and ``RATE`` in the top node.
#. Commit every node. There is no automatic commit after a reset, so words are dropped until every running node
   is loaded.
#. Read the top's ``STATUS`` until ``ready`` is 1, then start sending words.

A core reset on its own clears the loaded configuration, so you must commit again after it. A ring reset on its own
leaves traffic running on the active registers.

Scan
----

Every flop is a scan flop, stitched into eleven chains that never mix the core and ring trees. ASAP7's scan flops
drive only an inverted output, so a chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - chain
     - tree
     - contents
     - flops
   * - 0 to 7
     - core
     - the core chain of tiles 0 to 7
     - 8,343 each (release 1.0: 8,264)
   * - 8
     - core
     - the top's own core-tree flops
     - 7,573 (release 1.2: 7,605)
   * - 9
     - ring
     - the top's own ring-tree flops
     - 71 (release 1.2: 103)
   * - 10
     - ring
     - the ring chains of tiles 0 to 7, in that order
     - 1,624 (8 times 203)

The flop counts come from the scan shift run on the final netlists of release 1.1 (commit ``cf2f571``), 76,012
flops in all, against 75,380 in release 1.0 (commit ``142a521``). Release 1.2 adds the slip counter's 32 count and
Gray flops to chain 8 and its 32 synchronizer flops to chain 9, 76,076 flops in all. Every chain holds an odd number
of flops and inverts, and no chain ends on a synchronizer's first stage.

To shift, you set ``test_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to 100 MHz. ``core_clk`` and
``ring_clk`` may keep running, because the clock muxes block them, and the shift run holds both resets low. A bit
on ``scan_in[n]`` leaves ``scan_out[n]`` after exactly as many rising edges of ``scan_clk`` as the chain has
flops, inverted when that number is odd (every chain). Loading the longest chains takes 8,343 edges, 83.4 us at
100 MHz. The scan pins have 4.5 ns of input and output delay from the mean arrival of ``scan_clk``.

In shift mode both trees carry ``scan_clk`` and reach each tile from separate muxes, up to about 120 ps apart in
either direction from one tile to the next. The tile's shift constraints therefore lift hold on the functional
inputs of the 169 registers in each tile that end a path between its trees (the synchronizers' first stages and the
active configuration registers). ``make check-crossing-ends-tile`` proves on the netlist that each of them is a scan
flop enabled by ``scan_en``, so it takes its scan input while shifting. Flat timing of both levels with that
exception meets hold in shift mode with +7.0 ps at FF (run flat_002). In a capture cycle the same registers take
their functional inputs and miss hold, as the next section describes.

Capture
-------

A capture cycle is one rising edge of ``scan_clk`` with ``test_mode`` at 1 and ``scan_en`` at 0, between a load and
an unload of the chains. Every scan flop then takes its functional input, and every clock gate follows its own
enable as in the functional mode. Both clock muxes select ``scan_clk`` whenever ``test_mode`` is 1, so the core and
ring trees take every capture edge together and you cannot pulse one tree alone. ``core_clk`` and ``ring_clk`` are
blocked, so there is no capture at speed. Flat timing of both levels times the cycle at 100 MHz as a third mode
(``make check-flat-timing``). A capture cycle is not a mode of the specification, so its hold misses are listed for
your test program to mask, and they are not fixed in the layout.

You capture in this order:

#. After the last load edge, wait the hold time of ``scan_en`` in the table below, then bring ``scan_en`` low at
   least its lead time before the capture edge.
#. Drive the functional inputs and strobe the functional outputs within the scan pins' budget of 4.5 ns from the
   mean arrival of ``scan_clk``. Keep ``core_rst_n`` and ``ring_rst_n`` steady, because their paths into the
   synchronizers have no hold check.
#. Give exactly one rising edge of ``scan_clk``. A second capture edge would pass the unknown values of the masked
   registers on to the registers they feed.
#. Bring ``scan_en`` high under the same two limits before the first unload edge, and mask the registers below as
   unknown in the unloaded data.

.. list-table::
   :header-rows: 1

   * - ``scan_en`` at its pin
     - SS
     - FF
   * - lead time, changed at least this long before a ``scan_clk`` edge
     - 1,968 ps
     - 1,063 ps
   * - hold time, steady at least this long after a ``scan_clk`` edge
     - 956 ps
     - 604 ps

Both are measured from the ``scan_clk`` pin (run flat_004) and apply to every change of ``scan_en``, on entering
and leaving shift alike. At 100 MHz they leave a window of 7.08 ns in each period at SS.

These figures are release 1.1's, against 1,486 and 768 ps in release 1.0 (runs flat_004 and flat_005). The enable
reaches its flops and clock gates through buffer trees that the flow builds for slew and load only, so the lead time
follows the depth of those trees and is not a budget that the layout holds. Of the 482 ps that release 1.1 added at
SS, 273 ps are inside every tile, whose tree now also reaches the 306 clock gates of the delay banks and is one stage
deeper and built from smaller cells, and 200 ps are in the top's branch to tile 5, the tile that the enable reaches
last. Release 1.2 does not change the tile, so the tile's part holds for it too, and its top adds 33 loads to the
top's own tree near the gearbox and the ring node, away from the branch to tile 5.

The registers that end a path between a tile's two trees miss hold in capture. The trees part at the ``scan_clk``
input, before the clock muxes, so these paths share almost none of their clock path, and their data paths are
short. You must mask these registers as unknown:

- the first stages of each tile's synchronizers (``u_config.u_core_sync``, ``u_config.u_ack_sync`` and
  ``u_config.u_status_sync``, five a tile), in every pattern, because they are not gated;
- each tile's active configuration registers (``h0``, ``h1``, ``h2``, ``noise_scale``, ``offset`` and ``nl``, 164
  a tile) in every pattern that opens their clock gate, that is, one whose loaded state requests a copy from the
  shadow registers or holds the core reset. With the gate closed they are not clocked and keep their loaded values.

These are the 169 registers in each tile whose hold the shift constraints lift. Mask them in every tile and at every
corner, also where one of them meets hold at a corner of the table below, because the sign of their slack changes
with the tile and the corner. Faults seen only at their inputs, such as those of the copy from the shadow
registers, are not detected in capture.

.. list-table::
   :header-rows: 1

   * - registers
     - launched on
     - masked in the block
     - misses at SS, worst
     - misses at FF, worst
   * - active configuration registers
     - ring tree
     - 1,312
     - 1,312, -118.0 ps
     - 1,312, -55.8 ps
   * - first stages of the core-side synchronizers
     - ring tree
     - 16
     - 8, -123.2 ps
     - 8, -58.0 ps
   * - first stages of the ring-side synchronizers
     - core tree
     - 24
     - none
     - 24, -37.3 ps
   * - release 1.2: first stages of the slip count's synchronizers
     - core tree
     - 16 (in the top)
     - none
     - none
   * - every other register and port
     - \-
     - \-
     - none
     - none

The figures come from run flat_004, on release 1.1 from a clean checkout of commit ``5ee9d97``, where 1,344 of the
1,352 masked registers miss at one corner at least. The eight that meet hold at every corner are the second bit of
each tile's core-side synchronizer, which missed at SS and FF in release 1.0 (run flat_003); they stay in the mask.
The run keeps the whole list, one register a row. The list belongs to the layout, so it must be made again for every
new layout: ``make check-flat-timing`` writes it to ``capture_hold.csv`` in its output folder, grouped by tile and
by kind of path, and you mask every register that it names and every register of the two groups above.

In release 1.2 the 16 first stages of the slip count's synchronizer (``u_config.u_slip_sync``) in the top end a
path from the core tree to the ring tree, like the tiles' ring-side synchronizers, and you mask them in every pattern.
Their Gray wires cross the die through repeaters, so they meet hold in capture at every corner (flat timing of run
top_016's top, ``make check-targets-eco1``), but the mask keeps them, as it keeps every synchronizer's first stage.
The tiles' figures do not change, because the tile does not.

Rate change and alignment
-------------------------

The host selects the rate by writing ``RATE`` in the top node and committing it. At half rate only
``eq_sample[511:0]`` (samples 0 to 63) is read, tiles 4 to 7 are stopped, and 12 or 13 symbols leave a word in
steady state, 11 or 12 on a realignment. ``ready`` falls when the commit reaches the core side and rises once the new
rate is in effect. The host must hold ``eq_valid`` low from before the commit until the top's ``STATUS`` shows the
new ``half_rate`` and ``ready``, because the equalizer has no other way to learn which word is the first at the new
rate. The full sequence is in the Anapaest-MLSE specification, section Rate, and the outcome of a rate change with
traffic in the Anapaest-MLSE interface, section Where requests meet.

The equalizer's alignment lock gives the block the position of the first RS symbol boundary of each word on
``eq_align_lock`` and ``eq_align_phase``. The gearbox aligns on the first locked word, follows the phase from word to
word, and realigns on a word whose phase differs from its prediction. The Anapaest-MLSE specification, section
Gearbox, gives the rules, and the interface page gives the outcome of a phase slip and of lock falling.

Speed grades
------------

From release 2.0 the block has two speed grades, the specification's 830 MHz and 1.0 GHz, and you can run it at
either. The layout is the same for both. It is built once, constrained at 1.0 GHz, and each level is signed off at
both grades, each against its own limits. You choose a grade by the clock you run and the constraints you time the
block with. The Anapaest-MLSE specification, section Budgets, gives every figure of each grade and how it is derived.

.. list-table::
   :header-rows: 1

   * - item
     - 830 MHz
     - 1.0 GHz
   * - functional constraints, in the hand-off folder
     - ``mlse_top.func_830mhz.sdc``
     - ``mlse_top.func_1ghz.sdc``
   * - shift constraints, in the hand-off folder
     - ``mlse_top.shift_830mhz.sdc``
     - ``mlse_top.shift_1ghz.sdc``
   * - tile sign-off configuration
     - ``signoff/mlse_tile.toml``
     - ``signoff/mlse_tile_1ghz.toml``
   * - top sign-off configuration
     - ``signoff/mlse_top.toml``
     - ``signoff/mlse_top_1ghz.toml``
   * - limits
     - the specification's
     - the 1.0 GHz grade's

The tile's folder holds its own constraints, named the same way. The GDS, netlist, SPEF, LEF and Liberty views of each
level are the same files for both grades, because there is one layout. The same tile views serve the top at either
grade, because a Liberty view's arcs do not depend on the clock period. Only the SDC is written per grade, because it
carries the period and every figure derived from it (the ``eq_*`` and ``fec_*`` budgets, the tiles' port share and the
bounds on crossings and on ``core_rst_n``). The shift mode's constraints are the same at both grades. Each top
sign-off run reads the tile from the tile's sign-off run of the same grade.

Timing slacks, power and static drop are given per grade. They come from that grade's sign-off runs, with the
testbench run at the grade's period, so the power at full load, and the idle and half-rate figures with it, rise with
the clock. Figures that the layout alone sets, such as the outline, cell counts, utilization, Vt mix, clock gating,
scan chains and latency in cycles, are the same at both grades. The Target checks page, section Results, gives each
grade's figures and the runs they come from.

Port timing
-----------

Each budget is the external delay on the port, counted from the mean arrival of its clock at the block's registers,
at SS with 5% derates on cells and nets, 36 ps of setup and 8 ps of hold uncertainty at both grades. Hold is met at
FF with a minimum external delay of 0. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with
4 fF. Each cell of the table gives the budget and then what it leaves to the block at SS, before derates.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - 830 MHz
     - 1.0 GHz
   * - ``eq_*``
     - ``core_clk``
     - 480 ps input, 689 ps from pin to register
     - 400 ps input, 564 ps from pin to register
   * - ``fec_*``
     - ``core_clk``
     - 600 ps output, 569 ps from register to pin
     - 500 ps output, 464 ps from register to pin
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns, 5.46 ns
     - the same
   * - ``scan_in``, ``scan_out``, shift mode
     - ``scan_clk``
     - 4.5 ns, 5.46 ns
     - the same
   * - ``scan_in[8:0]``, ``scan_out[8:0]``, functional mode
     - ``core_clk``
     - the budgets of ``eq_*`` and ``fec_*``, unused, cut by a false path
     - the same
   * - ``scan_in[10:9]``, ``scan_out[10:9]``, functional mode
     - ``ring_clk``
     - 4.5 ns, unused, cut by a false path
     - the same
   * - ``core_rst_n``
     - none
     - 1.205 ns to the synchronizer's first stage, no hold check
     - 1.000 ns to the synchronizer's first stage, no hold check
   * - ``ring_rst_n``
     - none
     - 10 ns to the synchronizer's first stage, no hold check
     - the same

For the equalizer this means that its launching registers should be clocked at the block's mean arrival, and that
clock-to-output, wire and any logic up to the ``eq_*`` pins must fit in the grade's input delay. On the FEC side, the
wire from the ``fec_*`` pins and the capturing register's setup must fit in the grade's output delay. If your tree
reaches those registers earlier or later than the block's mean arrival, the difference comes off the budget on one
side. At 830 MHz sign-off closed release 1.1's top with +197.9 ps of setup at SS and +10.0 ps of hold at FF (run
top_015).

Because the minimum input delay of 0 counts from the mean arrival, the timer gives an input path no credit for the
tree that the reference register shares with the capturing one. Most of the top's 6,554 delay cells in run
top_013 (5,619 hold cells and 935 HB port buffers, 544 um2) therefore serve the input ports, as run top_011 traced
on an earlier layout. Trial g2 of run top_012, built while hold repair still padded endpoints that met its margin,
held 10,070 (816 um2). Release 1.1's top (run top_015) holds 6,286 hold cells, 667 more than run top_013, and its
hold ECO's worst endpoint before repair was a tile's scan input. Run power_002 traced them: 931 more sit on the
``eq_*`` inputs and fewer elsewhere. About 300 answer a shift of the input delays' reference register, and the rest
come from the global-route repair, which worked on estimated parasitics and left them with a median 58 ps of hold
slack on the routed paths. The top's own power rose by 1.07 mW, 0.55 mW of it in logic and repeaters that the
router kept from the clock-tree stage's setup repair, 0.33 mW in hold cells and 0.27 mW in the clock tree.
Release 1.2 adds 39 hold cells with the slip counter (run top_016). Sign-off closed release 1.2's top with
+197.3 ps of setup and +8.5 ps of hold, the worst functional hold now on ``ring_in_data`` into the ring node's data
register, whose input cone the ECO rebuilt.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/``, one folder
a level, with ``MANIFEST.json`` beside them. It runs in about a minute and a half on four threads when the final
databases, the tile's views and both GDS files exist, and make rebuilds only what a changed database or script
touches. Nothing it writes is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mlse_top/mlse_top.gds``
     - the top's layout with every cell's and every tile's own layout merged in
   * - ``mlse_top/mlse_top.lef``
     - the top's abstract, written from its final database
   * - ``mlse_top/mlse_top_{SS,TT,FF}.lib``
     - the top's timing model of the functional mode, one corner a session
   * - ``mlse_top/mlse_top.v``
     - the scan-inserted final netlist, with the tiles as instances of ``mlse_tile``
   * - ``mlse_top/mlse_top_{SS,TT,FF}.spef``
     - parasitics of the top's own nets, with the tiles as macros
   * - ``mlse_top/mlse_top.{func,shift}_{830mhz,1ghz}.sdc``
     - the constraints of each mode at each grade, as the layout was signed off with
   * - ``mlse_tile/...``
     - the same set for the tile, for flat analyses of the block

The top's abstract has the bounding box as its size and blocks every layer from the wells to M9 over the L only,
so the notch is free. The ASAP7 technology file has no overlap layer, so a tool that reads only the size sees the
whole box, and you must let the equalizer overlap it. The abstract's supply pins are the M9 straps of the mesh
described under `Supply and bumps`_. The pad layer above them is left open for your bumps.

The top's timing models are written, like the tile's, from the functional constraints without the
``set_driving_cell`` lines, with the tile's view of the same corner and that corner's parasitics. The tile's
models are handed over unchanged, as the top was built and signed off with them, and the manifest checks their
checksums against those that the top's stages recorded. A model leaves out exceptions given with ``-to``, so the
top's models carry arcs to ``scan_out``, which the functional constraints cut. The arcs do not depend on the
clock period, so the models serve both grades.

The parasitics are extracted with the platform's rules, which hold a single model, so the three corners of a level
carry the same values. The constraints of each grade are written back from the final database after that grade's file
and the committed constraints are read on the slow and fast parasitics. Each port delay then names the register
closest to the mean clock arrival, so the files need no script of the project to be read. The top's netlist also holds
the decap cells of the fill stage, which have no timing view.

The manifest lists every file with its level, kind, corner or mode, what it is, where it comes from, its size and its
sha256, together with the checksums of both final databases, the commit (``git rev-parse HEAD``) and whether the tree
was clean. For each grade it names the constraints files and the sign-off runs and figures that belong to it. It
fails, and is not written, when a view is missing or the tile's views differ from those the top was built with.

Earlier releases
----------------

Release 1.2 added the phase-slip counter (Anapaest-MLSE specification, section Phase-slip counter) as an ECO on
release 1.1's routed top, because both layouts were closed, and kept release 1.1's tile. At its commit, which the
README names, every change to the RTL, the reference model, the constraints and the script inputs is a patch that
make applies to a copy. A scripted stage carries the new logic into release 1.1's final top database with every start
cell locked, and a sign-off configuration of its own holds the result to release 1.1's ports, pins, outline and
placement (run top_016).

From release 2.0 the counter is ordinary RTL (``rtl/top/mlse_top_slip_counter.sv``), its tests are ordinary bench
runs, and both levels are built from RTL. To rebuild release 1.0, 1.1 or 1.2, you check out its commit in a clean
clone, where ``make signoff`` builds and signs it off as it was released.

Open items
----------

- DRC ran on samples of windows at each level: three draws each in release 1.1, 80 distinct windows of the tile's
  150 and at least 708 of the top's 2,312 (run drc_001), and in release 2.0 six draws of the tile, 115 distinct
  windows, and four of the top, at least 790 (run drc_002), all clean. The router's own check of the top's whole
  final database, faults among fixed shapes included, found none on release 1.1's top (``make check-drc-top``, run top_015) nor on release
  1.2's (``make check-drc-eco1``), nor on release 2.0's (``make check-drc-top``, run top_018).
- Power rests on two simulated tiles and leaves out glitches (``check-power-states`` on tile_007 and top_015).
- Idle power rose from 5.07 mW in release 1.0 to 11.86 mW in release 1.1, of it 10.76 mW in the clock network
  (4.01 mW in release 1.0). A tile's clock network draws 1.05 mW at idle against 0.22 mW, because its 306 clock
  gates (53 in release 1.0), one a bank row, sit on the core clock's tree, which keeps running at idle. It is 4.65%
  of full load against the limit of 15% (``check-power-states`` on both releases).
- The top's worst drop at 1.0 GHz is 1.46% on VDD and 1.52% on VSS against 1.7% (run top_018), at the notch's
  lower edge near the right leg's end. Two edges of the core grid got extra metal (the top's floorplan, Edges of
  the core grid); the left edge keeps the pattern, where cells stand up to 8.1 um from a VSS strap, and no drop
  was measured there above the rest.
- Release 2.0 keeps small margins in three places: the tile's cells stand 1.5 um2 under 58% of its core, the
  tile's hold meets by 3.4 ps (flat 3.6 ps), and the top's setup at 1.0 GHz by 28.5 ps, on the equalizer's upper
  inputs at the notch, whose paths carry the hold cells that the input delay's minimum of 0 ps calls for (runs
  tile_009, tile_010, top_017 and top_018). A change of the tile's netlist or of the top's input staging must be
  judged against them first.
- Capture cycles are timed only by flat timing, not by either level's sign-off, and their hold misses are masked
  rather than fixed (`Capture`_). No capture cycle was simulated on the netlists, and the coverage that the mask
  costs is not known.
- The top's delay cells serve mostly input ports, whose budgets count from the mean clock arrival (run top_011).
  Some 600 of release 1.1's were added against estimated parasitics and are not needed on the routed paths (run
  power_002); which input to the flow tipped that repair was not traced.
- The ``scan_en`` lead time follows the depth of the enable's buffer trees, which the flow builds for slew and load
  only (run flat_005). No tree was timed or rebuilt to shorten it.
- Release 1.2's counter is seen by the bench runs up to a count of 19, and across the wrap only by the counter's
  unit bench, which models the crossing with fixed delays (``verification.rst``, Release 1.2).
