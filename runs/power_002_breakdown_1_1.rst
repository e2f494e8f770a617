Run power_002: where release 1.1's full-load power goes
========================================================

Release 1.1 draws 255.1 mW at TT over the workload's full-load window, 27.6 mW in each tile and 34.1 mW in the
top (run top_015). The top's figure rose by 1.1 mW against release 1.0 while its RTL and constraints stayed the
same, and its final layout holds 6,286 cells from hold repair against 5,619. This run splits release 1.1's
power by class and by unit as run power_001 did for release 1.0, and traces the 667 added hold cells.

How it is measured
------------------

``make power-breakdown TARGETS_THREADS=3`` ran on the sign-off runs of commit ``cf2f571`` (runs tile_008 and
top_015) in ``build/signoff``. It simulates the workload on the sign-off netlists again, then runs the three power
sessions of ``scripts/power_breakdown.py`` (tile 0 alone, tile 7 alone and the block) with the classes and units of
run power_001. It took 11.4 minutes on three threads. The sessions matched the power-state run and the parts
matched the whole:

.. code-block:: text

   power_breakdown: u_tile0: 27.623 mW here, 27.623 mW in the power-state run (+0.0000 mW)
   power_breakdown: u_tile7: 27.618 mW here, 27.618 mW in the power-state run (+0.0000 mW)
   power_breakdown: block: 255.077 mW here, 255.077 mW in the power-state run (+0.0000 mW)
   power_breakdown: block: units against the cells: 33.6065 mW against 33.6065 mW, difference -0.0000 mW (0.0000%)
   power_breakdown: block: cells against the report: 255.0772 mW against 255.0772 mW, difference +0.0000 mW (0.0000%)
   power_breakdown: block: 255.077 mW less the tiles alone leaves 34.110 mW, the top's figure in the power-state check

As a check of the comparison, the same script ran on release 1.0's power-state run (the build of a clean checkout
of commit ``4189f7a``), and its ``units.csv`` and ``delay_cells.csv`` came out byte for byte equal to the tables of
run power_001.

The breakdown's ``delay_cells.csv`` counts the delay cells by unit and by path. ``scripts/hold_cells.tcl`` and
``scripts/hold_cells.py`` then timed each one's worst hold path on the top's final database of each release, as in
run top_011. The stage that added a ``hold*`` cell is the first stage file that holds it (the clock tree stage's
DEF, the parasitics extracted before the ECO, and the final netlist). That comparison of names, and the count of
the ``hold*`` cells alone by unit, used the breakdown's attribution in a one-off script that is not committed.
``ROUTER`` is the router command that ``tools/flow.mk`` names, ``BUILD`` each release's build folder, and the
second command is the one run on release 1.0:

.. code-block:: text

   make power-breakdown TARGETS_THREADS=3
   python3 scripts/power_breakdown.py --activity BUILD/targets/power --out OUT --timer ROUTER --jobs 3
   HOLD_LEVEL=top HOLD_OUT=OUT/top_final.tsv TOP_BUILD=BUILD/mlse_top THREADS=2 \
       PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TILE_VIEWS=BUILD/mlse_tile/views TOP_CORNERS="SS FF" \
       ROUTER -exit scripts/hold_cells.tcl
   python3 scripts/hold_cells.py OUT/top_final.tsv --tile-views BUILD/mlse_tile/views

The tables of this run are ``power_002_units.csv`` and ``power_002_delay_cells.csv`` beside this record.

The top by class
----------------

.. list-table:: The top's own cells by class, mW
   :header-rows: 1

   * - class
     - release 1.0 (power_001)
     - release 1.1
     - change
   * - clock tree
     - 7.856
     - 8.128
     - +0.272
   * - clock gates
     - 0.530
     - 0.530
     - 0
   * - flop clock pins
     - 7.373
     - 7.374
     - +0.001
   * - flop data
     - 5.457
     - 5.370
     - -0.087
   * - logic
     - 10.057
     - 10.604
     - +0.547
   * - hold and delay cells
     - 1.213
     - 1.542
     - +0.329
   * - leakage
     - 0.050
     - 0.058
     - +0.008
   * - top's own cells
     - 32.536
     - 33.606
     - +1.070
   * - tiles' outputs on the top's wires
     - 0.497
     - 0.504
     - +0.007
   * - top in ``check-power-states``
     - 33.033
     - 34.110
     - +1.077

Of the 1.07 mW rise, the hold cells take 0.33 mW, logic 0.55 mW and the clock tree 0.27 mW (1,250 cells against
1,186), while the flops draw 0.09 mW less.

The top by unit
---------------

.. list-table:: The top by unit, mW
   :header-rows: 1

   * - unit
     - cells, 1.0 / 1.1
     - release 1.0
     - release 1.1
     - change
     - of which
   * - input stage
     - 12,541 / 13,256
     - 10.711
     - 11.336
     - +0.625
     - hold cells +0.319, logic +0.332, flop data -0.028
   * - clock tree
     - 1,186 / 1,250
     - 7.867
     - 8.140
     - +0.273
     - tree buffers
   * - repeaters
     - 4,187 / 5,468
     - 5.910
     - 6.145
     - +0.235
     - 2,020 buffers that setup repair inserted (1.419 mW), 739 fewer slew buffers (-1.126 mW)
   * - gearbox
     - 16,640 / 16,737
     - 7.641
     - 7.581
     - -0.060
     - flop data -0.058
   * - side delay line, ring, rate and resets, feedthroughs
     - 1,229 / 1,080
     - 0.407
     - 0.404
     - -0.003
     - \-
   * - top
     - 35,783 / 37,790
     - 32.536
     - 33.606
     - +1.070
     -

Almost all the rise is in the input stage, which takes the sample word, and in the cells that the router added.
The synthesized netlists of both releases are the same, but the clock tree stage's setup repair differs between
the two runs. In release 1.0 the router undid it, and in release 1.1 it kept it: 2,048 buffers inserted, 628
removed and 830 cells resized. The 2,020 of those buffers that remain count as repeaters. Of the synthesis cells,
751 carry another size or Vt than in release 1.0 and 36 are gone, and those of the input stage draw 0.31 mW more
(2.54 against 2.24 mW).

Hold cells
----------

The top holds 7,215 delay cells against 6,554 (603.4 against 543.7 um2, 10.5% of its cell area, 1.545 against
1.216 mW). The port buffers hardly changed (929 against 935), so the difference is the 667 ``hold*`` cells. Every
stage of hold repair added more:

.. list-table:: ``hold*`` cells by the stage that added them
   :header-rows: 1

   * - stage
     - release 1.0
     - release 1.1
     - change
   * - clock tree
     - 3,486
     - 3,724
     - +238
   * - global route
     - 1,233
     - 1,568
     - +335
   * - ECO on the extracted routed database
     - 900
     - 994
     - +94
   * - final layout
     - 5,619
     - 6,286
     - +667

By unit and path (``power_002_delay_cells.csv``, port buffers included), the rise is on the equalizer inputs:

.. list-table:: Top, delay cells by unit and path
   :header-rows: 1

   * - unit
     - path
     - release 1.0
     - release 1.1
     - change
   * - input stage
     - input port to pin register (``eq_*``)
     - 3,866
     - 4,804
     - +938
   * - gearbox
     - register to register
     - 252
     - 490
     - +238
   * - input stage
     - register to register
     - 879
     - 649
     - -230
   * - gearbox
     - tile pin to register
     - 759
     - 589
     - -170
   * - ring
     - input port, register to register and other
     - 188
     - 68
     - -120
   * - all others
     - scan chain hops, the side delay line and the rest
     - 610
     - 615
     - +5
   * - top
     -
     - 6,554
     - 7,215
     - +661

Without the port buffers, the input stage holds 4,754 ``hold*`` cells against 4,048 (+706), the gearbox 1,347
against 1,236 (+111), the side delay line 113 against 131, the ring 61 against 187, and the rest 12 against 18. On
the ``eq_*`` inputs alone the ``hold*`` cells rose from 2,965 to 3,896 (+931). Of these, 1,211 were added at
global route against 454, and 2,678 at the clock tree against 2,501.

``scripts/hold_cells.py`` times every delay cell's worst hold path on the final layout. For the input ports, all
but a few of them ``eq_*``, the worst scene is the shift mode at FF:

.. list-table:: Input port to register, shift mode at FF, medians in ps
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``hold*`` cells
     - 2,968
     - 3,899
   * - register that the input delays count from, and its clock arrival
     - ``u_input.word_lower[486]``, 536.5
     - ``u_gearbox.gen_gather[4].tile_rel[37]``, 541.0
   * - clock arrival at the pin registers
     - 610.9
     - 619.9
   * - skew (nominal)
     - 74.4 (17.0)
     - 78.8 (20.8)
   * - slack without the delay cells
     - -71.8
     - -77.9
   * - slack with them
     - 34.4
     - 45.5
   * - cells the routed paths need with 3 ps in hand
     - 3,192
     - 3,500
   * - cells they do not need
     - 677
     - 1,307

The cells added at global route end at a median hold slack of 58.4 ps on the routed paths (42.4 ps in release
1.0), and those added at the clock tree stage at 42.0 ps (33.3 ps).

Cause
-----

The top's 1.1 mW rise splits into logic (0.55 mW), the hold cells (0.33 mW) and the clock tree (0.27 mW). The
logic and the repeaters follow from the clock tree stage's setup repair, which the router kept in release 1.1 and
undid in release 1.0.

The 667 added hold cells sit on the ``eq_*`` inputs of the input stage (+931), offset by fewer cells between the
input stage's registers, on the tiles' ``dec_*`` pins and in the ring, and by more between the gearbox's
registers. As far as the data show, two things add them. The top's clock arrivals moved by a few ps, so the input
delays count from another register and the median ``eq_*`` path needs about 6 ps more delay, some 300 cells over
all the inputs. The rest is surplus: the repair at global route, working on estimated parasitics, added 1,211 cells
on the inputs against 454, and on the routed paths those cells keep a median of 58 ps of hold slack, far above the
10 ps margin that the repair aims at. The top's RTL, constraints and flow scripts are those of release 1.0 but
for the grid change of run top_014, so both follow from that change and from the tile's new abstract and views,
through the top's clock tree and placement. The data do not show which of these inputs tipped the global-route
repair.

The tiles
---------

A tile alone draws 27.62 mW against 31.82 mW. Its delay lines, now the delay banks, fell from 9.48 to 4.87 mW,
with 3,735 flops against 3,656, and a tile's hold cells from 2,812 to 1,131 (0.315 against 0.730 mW). The banks'
row gates cost 0.24 mW of gate power.

.. list-table:: Tile 0 by class, mW
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - clock tree
     - 4.744
     - 3.861
   * - clock gates
     - 0.077
     - 0.325
   * - flop clock pins
     - 7.713
     - 5.059
   * - flop data
     - 6.046
     - 4.834
   * - logic
     - 12.453
     - 13.166
   * - hold and delay cells
     - 0.730
     - 0.315
   * - leakage
     - 0.059
     - 0.063
   * - total
     - 31.822
     - 27.623

What was not measured
---------------------

As in run power_001, the activity comes from a simulation without cell delays, so glitches are left out, only
tiles 0 and 7 run as netlists, and only the full-load window at TT was broken down. The stage of each hold cell
comes from a comparison of instance names between the stage files, which no committed script repeats. The
hold-cell estimates of needed and surplus cells take the delay cells of a path as equal steps. No top was rebuilt
to test either cause, for example with the clock tree stage's setup repair held back or the hold margin at
global route changed, so how many cells each would save is not known.
