Run power_001: where the full-load power goes
=============================================

Release 1.0 draws 287.5 mW at TT over the workload's full-load window, 31.8 mW in each tile and 33.0 mW in the
top, as ``make check-power-states`` measures it. This run splits that figure by class of cell and by unit of the
design, at the same corner and with the same netlists, parasitics and activity. The data come from release 1.0
rebuilt from a clean checkout of commit ``4189f7a``: the sign-off netlists and TT parasitics of both levels, and a
workload run of ``scripts/power_states.py`` on them whose window is the bench's full-load window (1,603.252 to
2,885.372 ns, 1,064 core cycles). That run gave the release's figures again: 287.529 mW for the block, 31.822 mW
for tile 0 and 31.802 mW for tile 7.

How it is measured
------------------

``scripts/power_breakdown.py`` runs three power sessions in the router, one for tile 0 alone, one for tile 7
alone and one for the block, side by side on one thread each. Each session runs ``scripts/power_breakdown.tcl``,
which first sources the power-state script, so that the libraries, netlists, parasitics, constraints and dump are
read exactly as in the check and its report gives the check's total. It then writes the internal, switching and
leakage power of every cell of its level, every pin with its net, and the clock sources. To find what a flop
draws from its clock alone, the same session then holds every data pin and output of every flop still (toggle
rate zero, duty kept) and leaves the clock pins as they are. What remains of a flop's internal power is its clock
pin's share. The rest of its internal power and the switching of its output are its data share.

.. list-table:: Classes
   :header-rows: 1

   * - class
     - cells and power
   * - clock tree
     - buffers, inverters and clock muxes between the clock ports and the register clock pins, with the nets they
       drive
   * - clock gates
     - integrated clock gates, with their gated clock nets
   * - flop clock pins
     - the internal power that each flop draws with its data pins and output held still
   * - flop data
     - the rest of each flop's internal power, and the switching of its output net
   * - logic
     - every other cell, the router's repeaters included
   * - hold and delay cells
     - the cells that hold repair added (``hold*``), and at the top the HB buffers on the ports, as
       ``scripts/hold_cells.tcl`` counts them
   * - leakage
     - every cell

Only registers and clock gates keep their RTL names after synthesis, and each of them belongs to the unit that
its name gives. Every other cell belongs to the units of the registers and clock gates in its fan-out cone,
traced through logic, repeaters and delay cells, and its power is split evenly between those units, whatever
the number of registers of each. A cell whose fan-out cone holds no register, such as a buffer in front of an
output port or a tile pin, takes the units of its fan-in cone instead, and a cell without either is a
feedthrough. In the tile, each clock buffer is split between units in proportion to the register clock pins
that it serves, through the gates. A hold cell is traced like logic, so it goes to the unit of its endpoint. In
the top, the clock tree and the router's repeaters are units of their own.

.. list-table:: Units of the tile
   :header-rows: 1

   * - unit
     - registers and clock gates, inside ``u_trellis`` unless marked (tile)
   * - branch metrics
     - ``g_branch``, ``u_branch_first``, ``u_branch_second``
   * - add-compare-select
     - ``g_acs``, ``u_acs_second``, ``u_metric_first``
   * - delay lines
     - the sample register ``sample`` (tile), the sample skew lines ``g_skew``, the pair stage's sample lines
       ``g_pair_sample`` and ``u_pair_sample_first``, the reliability delay lines ``g_reliability[*].u_delay``,
       and any delay bank (``*bank*``) of a later release
   * - slicers
     - ``g_leadin``, ``g_leadin_select``, ``u_join_*``, ``g_chain``
   * - pair stage
     - ``g_pair``, ``u_pair_first``, ``u_pair_second``
   * - reliability
     - ``g_reliability[*].u_reliability`` and ``g_reliability[*].u_pair``
   * - decision
     - ``u_decision``
   * - tap products
     - ``u_tap_products`` (tile)
   * - register nodes
     - ``u_ring_node`` and ``u_config`` (tile)
   * - valid chain and clock gates
     - ``valid``, the stage gates ``g_gate`` and the reset pin registers (tile)

The top's units are the input stage (``u_input``), the side delay line for the alignment inputs and the rate
(``u_side_delay``), the gearbox (``u_gearbox``), the ring (``u_node`` and ``u_config``), the rate control and
reset synchronizers (``u_rate`` and ``u_reset``), the clock tree (every ``clkbuf*`` buffer, the two clock muxes
and the four gates that stop tiles 4 to 7 at half rate) and the repeaters. A repeater is a buffer or inverter that the
router inserted (``load_slew*``, ``max_cap*``, ``input*`` and ``output*`` other than HB cells, the result drops
``drop_u_tile*``).

The script stops unless each session's total equals the power-state run's, the units add up to the cells, and the
cells (with the tiles in the block session) add up to the session's report, each within 0.1%. Here every
difference was under 0.0001 mW:

.. code-block:: text

   power_breakdown: block: 287.529 mW here, 287.529 mW in the power-state run (+0.0000 mW)
   power_breakdown: u_tile0: units against the cells: 31.8215 mW against 31.8215 mW, difference -0.0000 mW (0.0000%)
   power_breakdown: block: cells against the report: 287.5285 mW against 287.5285 mW, difference -0.0000 mW (0.0000%)
   power_breakdown: u_tile0: sequential 13.782 mW (report 13.782), clock network 4.822 mW (report 4.822)

The committed script was run again on release 1.0 rebuilt from a clean checkout of commit ``4189f7a`` on a fresh
machine (``python3 scripts/power_breakdown.py --activity build/targets/power --jobs 3``, with that checkout's
``check-power-states`` run as the activity): ``units.csv`` and
``delay_cells.csv`` came out byte for byte equal to the two tables beside this record, and the three sessions again
matched the power-state run to 0.0000 mW.

By class
--------

The block's column adds four times each simulated tile alone to the top's own cells. The row of the tiles'
outputs is what the tiles draw in the block session beyond their figure alone: their output buffers charge the
top's wires there, where alone they see only the constraint's load. The power-state check counts it in the top's 33.0 mW, which is
the top's own 32.54 mW and these 0.50 mW.

.. list-table:: Power by class, mW (share)
   :header-rows: 1

   * - class
     - tile 0
     - tile 7
     - top
     - block
   * - clock tree
     - 4.744 (14.9%)
     - 4.744 (14.9%)
     - 7.856 (24.1%)
     - 45.81 (15.9%)
   * - clock gates
     - 0.077 (0.2%)
     - 0.077 (0.2%)
     - 0.530 (1.6%)
     - 1.14 (0.4%)
   * - flop clock pins
     - 7.713 (24.2%)
     - 7.718 (24.3%)
     - 7.373 (22.7%)
     - 69.10 (24.0%)
   * - flop data
     - 6.046 (19.0%)
     - 5.989 (18.8%)
     - 5.457 (16.8%)
     - 53.60 (18.6%)
   * - logic
     - 12.453 (39.1%)
     - 12.487 (39.3%)
     - 10.057 (30.9%)
     - 109.82 (38.2%)
   * - hold and delay cells
     - 0.730 (2.3%)
     - 0.728 (2.3%)
     - 1.213 (3.7%)
     - 7.05 (2.5%)
   * - leakage
     - 0.059 (0.2%)
     - 0.058 (0.2%)
     - 0.050 (0.2%)
     - 0.52 (0.2%)
   * - tiles' outputs on the top's wires
     - \-
     - \-
     - \-
     - 0.50 (0.2%)
   * - total
     - 31.822
     - 31.802
     - 32.536
     - 287.529

The rebuilt tile's sign-off run gives 31.84 mW: 13.79 mW sequential, 13.23 mW combinational and 4.82 mW clock
network, 0.06 mW of it leakage. Here the sequential group (13.78 mW) is 7.71 mW of clock pins, 6.05 mW of data and
0.02 mW of leakage, and the clock network is 4.74 mW of tree and 0.08 mW of gates.

At full load every stage gate is open on every edge, so clocking costs 39% of a tile (tree 14.9%, clock pins
24.2%) and 48% of the top, and the clock gates themselves draw almost nothing. A flop's clock pin costs about as
much as its data: 0.91 uW against 0.71 uW for the average tile flop.

By unit
-------

The full tables of both tiles and the top, with area, are in ``power_001_units.csv``. Cells are counted by
their shares, so a cell split between two units counts half in each.

.. list-table:: Tile 0 by unit, mW
   :header-rows: 1

   * - unit
     - flops
     - cells
     - tree
     - gates
     - flop clock
     - flop data
     - logic
     - hold
     - leakage
     - total
     - share
   * - branch metrics
     - 1,456
     - 18,870
     - 0.801
     - 0
     - 1.418
     - 0.914
     - 6.438
     - 0.006
     - 0.016
     - 9.594
     - 30.1%
   * - delay lines
     - 3,656
     - 10,126
     - 2.227
     - 0
     - 3.532
     - 2.534
     - 0.481
     - 0.693
     - 0.014
     - 9.480
     - 29.8%
   * - slicers
     - 760
     - 9,010
     - 0.450
     - 0
     - 0.737
     - 0.670
     - 2.371
     - 0.003
     - 0.009
     - 4.240
     - 13.3%
   * - add-compare-select
     - 856
     - 5,536
     - 0.499
     - 0
     - 0.825
     - 0.824
     - 1.659
     - 0.014
     - 0.006
     - 3.825
     - 12.0%
   * - pair stage
     - 556
     - 3,414
     - 0.353
     - 0
     - 0.551
     - 0.837
     - 0.995
     - 0.002
     - 0.004
     - 2.742
     - 8.6%
   * - reliability
     - 320
     - 3,180
     - 0.189
     - 0
     - 0.316
     - 0.205
     - 0.367
     - 0.011
     - 0.005
     - 1.092
     - 3.4%
   * - decision
     - 160
     - 1,204
     - 0.085
     - 0
     - 0.159
     - 0.063
     - 0.143
     - 0
     - 0.002
     - 0.452
     - 1.4%
   * - tap products
     - 120
     - 274
     - 0.062
     - 0
     - 0.129
     - 0
     - 0
     - 0
     - 0.001
     - 0.192
     - 0.6%
   * - valid chain and clock gates
     - 31
     - 154
     - 0.038
     - 0.075
     - 0.032
     - 0
     - 0
     - 0
     - 0
     - 0.145
     - 0.5%
   * - register nodes
     - 552
     - 1,787
     - 0.040
     - 0.002
     - 0.014
     - 0
     - 0
     - 0.001
     - 0.003
     - 0.059
     - 0.2%
   * - tile
     - 8,467
     - 53,555
     - 4.744
     - 0.077
     - 7.713
     - 6.046
     - 12.453
     - 0.730
     - 0.059
     - 31.822
     - 100%

Tile 7 differs from tile 0 by less than 0.04 mW in every unit except reliability (1.231 mW) and decision
(0.366 mW).

The branch metrics and the delay lines take three fifths of a tile between them, for opposite reasons. The
branch metrics are mostly logic (6.44 mW in 18,870 cells). The delay lines hold 43% of the flops and do no
arithmetic, so 61% of their power is clocking (tree 2.23 mW, clock pins 3.53 mW). Their flops alone draw:

.. list-table:: Flops of the delay lines in tile 0, mW
   :header-rows: 1

   * - registers
     - flops
     - flop clock
     - flop data and leakage
   * - sample skew lines (``g_skew``)
     - 2,024
     - 1.922
     - 1.669
   * - reliability delay lines (``g_reliability[*].u_delay``)
     - 1,064
     - 1.070
     - 0.329
   * - pair stage's sample lines (``g_pair_sample``)
     - 368
     - 0.350
     - 0.376
   * - sample register (``sample``)
     - 192
     - 0.183
     - 0.162

The skew and reliability lines (3,088 flops) thus draw 4.99 mW in their own flops, 15.7% of the tile, before
their share of the tree (about 1.9 mW by clock pins) and of the hold cells between their stages (0.36 mW).

.. list-table:: Top by unit, mW
   :header-rows: 1

   * - unit
     - flops
     - cells
     - tree
     - gates
     - flop clock
     - flop data
     - logic
     - delay cells
     - leakage
     - total
     - share
   * - input stage
     - 3,633
     - 12,541
     - 0
     - 0.320
     - 3.446
     - 3.640
     - 2.232
     - 1.060
     - 0.013
     - 10.711
     - 32.9%
   * - clock tree
     - 0
     - 1,186
     - 7.856
     - 0.008
     - 0
     - 0
     - 0
     - 0
     - 0.004
     - 7.867
     - 24.2%
   * - gearbox
     - 3,682
     - 16,640
     - 0
     - 0.151
     - 3.677
     - 1.738
     - 1.912
     - 0.141
     - 0.021
     - 7.641
     - 23.5%
   * - repeaters
     - 0
     - 4,187
     - 0
     - 0
     - 0
     - 0
     - 5.901
     - 0
     - 0.010
     - 5.910
     - 18.2%
   * - side delay line
     - 217
     - 631
     - 0
     - 0.050
     - 0.219
     - 0.079
     - 0.012
     - 0.012
     - 0.001
     - 0.373
     - 1.1%
   * - rate and resets
     - 44
     - 167
     - 0
     - 0.001
     - 0.017
     - 0
     - 0
     - 0.001
     - 0
     - 0.019
     - 0.1%
   * - ring
     - 68
     - 425
     - 0
     - 0
     - 0.014
     - 0
     - 0
     - 0
     - 0.001
     - 0.015
     - 0.05%
   * - feedthroughs (scan inputs to tiles 0 and 3)
     - 0
     - 7
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0%
   * - top
     - 7,644
     - 35,783
     - 7.856
     - 0.530
     - 7.373
     - 5.457
     - 10.057
     - 1.213
     - 0.050
     - 32.536
     - 100%

The top's power follows the sample word. The input stage registers it twice (2,048 pin and word registers) and
cuts it into the eight windows (1,536 flops in ``u_input.gen_window[*].window``, 3.03 mW in their own flops). The
clock tree spends 55% of its power on the input stage's clock pins and 39% on the gearbox's, and 1.4% reaches
the tiles' clock pins, counted per pin. The repeaters are almost all slew repair (2,956 ``load_slew*`` buffers,
5.17 mW of the 5.91 mW), and the result drops of tiles 0 and 1 take 0.24 mW in their 322 repeaters.

Hold and delay cells
--------------------

A tile holds 2,812 hold cells (BUFx2 and BUFx4, because the tile's flow bars the HB cells), 221.7 um2 or 2.8% of
its cell area, drawing 0.733 mW (2.3% of the tile). Over eight tiles that is 22,496 cells, 1,773 um2 and 5.86 mW.
The top holds 6,554 delay cells (5,619 ``hold*`` and 935 HB port buffers), 543.7 um2 or 9.6% of its cell area,
drawing 1.216 mW (3.7% of the top). The kind of path comes from the registers and ports at the ends of each
cell's cone. ``power_001_delay_cells.csv`` splits every kind by unit.

.. list-table:: Tile 0, hold cells by path
   :header-rows: 1

   * - path
     - unit
     - cells
     - endpoints
     - um2
     - mW
   * - stage to stage within the sample skew lines
     - delay lines
     - 924
     - 876
     - 70.1
     - 0.279
   * - stage to stage within the reliability delay lines
     - delay lines
     - 713
     - 700
     - 53.8
     - 0.083
   * - input port to pin register (669 on ``win_sample``)
     - delay lines, valid chain, register nodes
     - 675
     - 241
     - 59.6
     - 0.267
   * - scan chain hops
     - all
     - 182
     - 183
     - 14.1
     - 0.043
   * - register into the first stage of a delay line
     - delay lines, reliability, add-compare-select
     - 96
     - 96
     - 7.1
     - 0.013
   * - stage to stage within the pair stage's sample lines
     - delay lines
     - 85
     - 80
     - 6.4
     - 0.025
   * - other register to register
     - reliability, add-compare-select and four more
     - 80
     - 101
     - 5.9
     - 0.022
   * - register to ring output port
     - register nodes
     - 46
     - 18
     - 4.0
     - 0.000
   * - other
     - register nodes, valid chain
     - 11
     - 11
     - 0.8
     - 0.000

.. list-table:: Top, delay cells by path
   :header-rows: 1

   * - path
     - unit
     - cells
     - endpoints
     - um2
     - mW
   * - input port to pin register (3,866 on ``eq_*``, 88 on the ring inputs)
     - input stage, ring
     - 3,954
     - 1,057
     - 355.4
     - 0.873
   * - register to register (879 from the word to the window registers, 252 in the gearbox)
     - input stage, gearbox, ring
     - 1,161
     - 1,021
     - 81.5
     - 0.193
   * - tile pin (``dec_*``) to gather register
     - gearbox, ring
     - 761
     - 506
     - 62.1
     - 0.073
   * - scan chain hops
     - all
     - 507
     - 513
     - 32.0
     - 0.061
   * - stage to stage within the side delay line
     - side delay line
     - 74
     - 57
     - 5.2
     - 0.007
   * - register to ``fec_*`` output port
     - gearbox
     - 18
     - 18
     - 1.1
     - 0.009
   * - other (inputs that also reach clock gate enables, and 2 cells into the side delay line)
     - ring, input stage, side delay line
     - 79
     - 73
     - 6.5
     - 0.000

In the tile, 1,722 of the 2,812 cells (61%) sit between neighbouring stages of a delay line, as run top_011
found on an earlier build, and 669 more pad the ``win_sample`` inputs to the sample register. In the top, 59% of
the cells pad the ``eq_*`` inputs to their pin registers. Each cell drives one short net, so the cells cost
little power (0.26 uW each in the tile, 0.19 uW in the top) and their main cost is area, 9.6% of the top's cell
area. The hold column leaves out the switching that each delay cell's input pin adds to its driver, which is
counted with the driver.

Commands
--------

``build/`` below stands for the rebuild's build folder, and ``ROUTER`` for the router command that
``tools/flow.mk`` names. Both scripts ran from this repository's root, with three threads at most:

.. code-block:: text

   python3 scripts/power_states.py --states workload --out OUT/activity --timer ROUTER --jobs 3 \
       --tile-netlist build/signoff/mlse_tile/layout/final.v --top-netlist build/signoff/mlse_top/layout/final.v \
       --tile-spef build/signoff/mlse_tile/parasitics/TT.spef --top-spef build/signoff/mlse_top/parasitics/TT.spef
   python3 scripts/power_breakdown.py --activity OUT/activity --out OUT --timer ROUTER --jobs 3

The simulation took about 4 minutes. The power sessions took about 6 minutes for a tile and 12 for the block in
either script.
``make power-breakdown`` runs the same two steps on the sign-off runs in ``build/signoff`` and writes to
``build/targets/breakdown``. You can add ``--reuse`` to the second step to print the tables again from the
sessions' files. The script stops with ``cannot run`` on a missing input or a log without a report, and on parts
that differ from the whole. A cell line changed by 0.1 mW gave:

.. code-block:: text

   power_breakdown: u_tile0: units against the cells: 31.9215 mW against 31.8215 mW, difference +0.1000 mW (0.3143%)
   power_breakdown: u_tile0: the parts differ from the whole by more than 0.1%

What was not measured
---------------------

The activity comes from a simulation without cell delays, so glitches are left out, as in the power-state check.
Only tiles 0 and 7 run as netlists, and tiles 1 to 3 and 4 to 6 take their activity, so the tile tables are
those of two tiles. The split between units rests on the rules above: another rule, for example by register
count, would move logic between units but not the totals. The flop clock pin figure is the library's internal
power with the data held at its duty, not a separate measurement. Only the full-load window at TT was broken
down. Idle, half rate, scan shift and the other corners were not.
