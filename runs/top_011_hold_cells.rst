Run top_011: what the hold delay cells serve
============================================

The top's final layout holds 9,649 delay cells (765 um2): 8,478 that hold repair added, named ``hold*`` (7,484 HB
cells and 994 buffers), and 1,171 HB cells that buffer the ports. Each tile holds 2,999 more (241 um2), all BUFx2
and BUFx4, because the tile's flow bars the HB cells. This run traces each of them to the hold path that it serves
and puts each class of path down to a cause.

``scripts/hold_cells.tcl`` runs in the router the way ``tools/top.mk`` runs a stage. It reads a level's final
database, its timing views (the top with the tile's Liberty views), both modes at SS and FF, and the extracted
parasitics, as the final stages do. For every delay cell it writes the worst hold path through the cell: mode,
corner, startpoint and endpoint, the clock arrival at both registers (for an input port, at the register that its
budget counts from), the credit for the shared clock path, the data path and the delay that the delay cells add
on it. With ``HOLD_STAGE=cts`` it times the clock tree database on placement estimates instead, as the tree
stage's repair saw it. ``scripts/hold_cells.py`` sums the paths up by class:

.. code-block:: text

   HOLD_LEVEL=top HOLD_OUT=build/hold_cells/top_final.tsv TOP_BUILD=build/mlse_top THREADS=2 \
       PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TILE_VIEWS=build/mlse_tile/views TOP_CORNERS="SS FF" \
       ROUTER -exit scripts/hold_cells.tcl
   HOLD_LEVEL=tile HOLD_OUT=build/hold_cells/tile_final.tsv TILE_BUILD=build/mlse_tile THREADS=2 \
       PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 FLOW_CORNERS="SS FF" ROUTER -exit scripts/hold_cells.tcl
   python3 scripts/hold_cells.py build/hold_cells/top_final.tsv build/hold_cells/tile_final.tsv \
       --before build/hold_cells/top_cts.tsv build/hold_cells/tile_cts.tsv

``ROUTER`` stands for the router command that ``tools/flow.mk`` names. The databases were those of the build
folder at the time: the tile built with the shift constraint of ``662fda6`` and the global-route script of
``1116f2e`` (``6_final.odb`` sha256 ``2ad0b8af4bc6``), and the top rebuilt on that tile's views with the grid of
``e10f599`` (sha256 ``44ad2d96029c``). Their worst hold reads +7.66 ps (top) and +6.73 ps (tile) here, against
+7.66 and +7.1 ps in the final stages' logs. The tile's input delays count from the register nearest the mean
clock arrival, and two sessions picked neighbouring registers, which moves the tile's port hold by under 1 ps.

Where the cells are
-------------------

Each figure is the median over the cells of a class, at the scene of their worst path, in ps. The clock
arrivals are early at launch and late at capture. Behind a tile pin they include the tile's insertion delay from
its timing view (129 ps early and 149 ps late at FF for ``core_clk``). Skew is capture less launch, and the
nominal skew is the same without the 5% derates. The data path leaves the delay cells out. "Needed" counts the
cells that the extracted paths still need to keep the flow's hold margin (3 ps at the top, 6 ps in the tile),
taking the delay cells of a path as equal steps.

.. list-table:: Top
   :header-rows: 1

   * - class
     - cells
     - scene
     - launch
     - capture
     - skew (nominal)
     - shared-path credit
     - data path
     - needed
   * - ``eq_*`` input port to its pin register, shift mode
     - 4,894 (886 port buffers)
     - shift_FF
     - 544 (``u_gearbox.gather_start[0]``)
     - 622
     - 78 (20)
     - 0
     - 5
     - 3,337
   * - register to register, core tree, functional
     - 1,354
     - FF
     - 367
     - 425
     - 58 (18)
     - -34
     - 42
     - 97
   * - tile pin (``dec_*``) to gather register, functional
     - 919
     - FF
     - 367
     - 423
     - 58 (18)
     - -28
     - 57
     - 84
   * - register to register, core tree, shift mode
     - 799
     - shift_FF
     - 541
     - 622
     - 80 (22)
     - -56
     - 41
     - 65
   * - register to ``fec_*`` output port, functional
     - 731 (268 port buffers)
     - FF
     - 368
     - 423 (``u_gearbox.gen_gather[7].tile_rel[109]``)
     - 55 (15)
     - -15
     - 47
     - 302
   * - window register to tile pin (``win_*``), both modes
     - 323
     - FF
     - 374
     - 439
     - 65 (24)
     - -25
     - 46
     - 0
   * - tile pin to gather register, shift mode
     - 254
     - shift_FF
     - 537
     - 623
     - 86 (28)
     - -50
     - 55
     - 11
   * - scan chain hops, both modes
     - 230 (2 port buffers)
     - FF
     - 368
     - 425
     - 56 (17)
     - -25
     - 42
     - 56
   * - ring input port to ring register, functional
     - 104 (15 port buffers)
     - FF
     - 392 (``u_config.shadow_rate``)
     - 446
     - 54 (12)
     - 0
     - 29
     - 43
   * - ring tree in both modes, and between the ring and core trees in shift mode
     - 41
     - FF, shift_FF
     - 391 to 548
     - 445 to 623
     - 31 to 116
     - -13 to -72
     - 42 to 60
     - 8

.. list-table:: Tile
   :header-rows: 1

   * - class
     - cells
     - scene
     - launch
     - capture
     - skew (nominal)
     - shared-path credit
     - data path
     - needed
   * - register to register, core tree, functional
     - 1,942
     - FF
     - 131
     - 155
     - 24 (9)
     - -6
     - 37
     - 535
   * - core input port to its pin register (614 on ``win_sample``), functional
     - 617
     - FF
     - 132 (``u_trellis.g_acs[8].u_acs.metric_out[5]``)
     - 156
     - 24 (9)
     - 0
     - 11
     - 584
   * - ring input port to ring register, shift mode
     - 224
     - shift_FF
     - 134
     - 247
     - 113 (94)
     - 0
     - 43
     - 180
   * - scan chain hops, both modes
     - 183
     - FF
     - 132
     - 155
     - 23 (9)
     - -10
     - 32
     - 112
   * - core side to ring-side synchronizers, and a ring input to a clock gate, shift mode
     - 28
     - shift_FF
     - 130
     - 248
     - 118 (99)
     - 0
     - 36
     - 24
   * - register to register, ring tree, functional
     - 5
     - FF
     - 77
     - 92
     - 15 (7)
     - -15
     - 57
     - 0

The extracted paths need about 4,000 of the top's 9,649 cells and 1,430 of the tile's 2,999. The count depends on
the margin: with 5 ps more in hand they need 4,670 and 2,650. The summary prints each class like this:

.. code-block:: text

   hold_cells: shift input delays count from u_gearbox.gather_start[0]$_DFF_P_/CLK
   class                          hold  port    um2     %   skew  nominal   crpr  data  cells  slack  without     scene
   input port > register, shift   4008   886  438.3  50.7   77.8     19.5    0.0   5.0  123.5   54.4    -75.6  shift_FF

Causes
------

**Padding by hold repair.** Given a positive margin, the router's hold repair also pads endpoints that meet the
margin narrowly, one whole delay cell at a time. At the top's global-route stage the closing hold repair found 103
endpoints within its 5 ps, the worst at -0.1 ps, and added 3,280 cells on 1,745 endpoints, which left the worst at
+8.3 ps. The extracted paths need about 475 of them. In the tile the same repair found 5 endpoints within 6 ps and
added 605 cells, one each on 604 endpoints, of which about 57 are needed. A replay of the top's tree stage showed
the padding directly: sampled endpoints with 8.6 ps (scan hops) or 14.4 ps (register to register) of slack, above
the 3 ps margin, got cells and ended at 27 to 33 ps. The padding, and not extraction, makes most of the surplus.
On the tree stage's estimate, the register-to-register paths that got its cells have 3.8 ps of slack without any
delay cell, and the extracted layout moved the paths of the large classes by under 8 ps. A typical input
shows the result (``eq_sample[60]`` in shift mode at FF): seven cells add 129 ps, and the path keeps 68.8 ps of
slack where 3 ps is asked.

**Port budgets that count from the mean clock arrival.** Every input port of either level has a minimum input delay
of 0 ps, counted from the clock arrival at the register nearest the mean. The timer gives such a path no credit for
the tree that the reference register shares with the capturing one, so the 5% derates fall on the whole latency. At
the top in shift mode the pin registers are clocked 78 ps after the reference at FF, and 58 ps of that is derate on
some 580 ps of latency. The data path from a pin to its register is 5 ps. In the functional mode the same ports
count from ``tile_rel[109]`` at 370 ps and need about three quarters as many cells. Together the input ports make
84% of the cells that the top needs. The outputs have the opposite case: ``fec_*`` registers are clocked at 368 ps
and their budget counts from a register clocked at 423 ps. Which register is nearest the mean is a matter of a few
ps, and it changed between the tree stage (``u_gearbox.shift_lower[369]``) and the final layout, which moved the
outputs' need by 21 ps. In the tile, ``win_sample`` reaches its sample registers with 11 ps of data path, and those
registers are clocked 24 ps after the tile's reference.

**Shift mode.** While the chains shift, the tester holds the functional inputs and every scan flop takes SI, yet
the shift constraints give the held inputs a minimum delay of 0 ps, and the library's hold check on D has an arc
without a condition on SE, so the timer checks D in shift mode too. In the tile, the shift constraint times the
ring side 150 ps late (``662fda6``), so the ring registers are clocked 113 ps after the core-tree reference. That
is what pads the ring inputs (224 cells) and, as intended, the core-to-ring synchronizers (25 cells).

**Skew within one tree.** Most of the tile's register-to-register cells sit between successive stages of the
sample skew lines (948) and the reliability delay lines (838). A stage passes data in one clock-to-output and a
short wire, 37 ps, while the next stage is clocked 24 ps later with only 6 ps of shared-path credit, because the
stages of one line hang on different branches of the tree. Uncertainty (8 ps), hold time (7 ps) and the margin
(6 ps) leave the paths within a few ps of their need, which is why the count swings so much with the margin. At
the top the same class is almost all padding (97 of 1,354 needed).

**Between the levels.** A tile's core registers are clocked at about 367 ps at FF (the tile pin at 245 ps plus
the tile's own tree) and the gather registers at 423 ps. The 58 ps are mostly derate, with 28 ps credited for
the shared top tree, and the 57 ps data path out of the tile covers them. Of the 1,496 cells between the levels,
95 are needed, so the skew between the levels costs little once padding is left aside.

Fixes
-----

Each estimate takes the cells that the extracted paths need and asks how many of them a fix would remove. The
savings overlap and do not add up.

.. list-table::
   :header-rows: 1

   * - fix at the cause
     - top
     - tile
   * - Keep nothing in hand at endpoints that already meet the hold margin, a setting of the router under
       ``tools/``, and mend what misses after extraction
     - 5,059 cells in the trial below, with 3 endpoints then missing by up to 6.2 ps
     - 350 to 1,560, depending on the margin (estimate)
   * - Count each port's budget from the clock arrival at its register, so that the shared tree is credited. The
       specification's budgets count from the mean arrival, so the neighbours must agree to it.
     - 3,130 of the 3,680 needed on ports
     - 390 of 584 on ``win_sample``
   * - Keep the mean reference and credit only the derates of the shared tree
     - at most 2,270
     - at most 240
   * - No hold on D pins in shift mode, written as an exception with that reason, or the held inputs alone
     - 900 (the functional mode needs the rest)
     - 200 (ring inputs and synchronizers)
   * - Balance each delay line under one branch of the tree, or a few ps of useful skew along it
     - 160
     - 535
   * - Scan hops kept within one leaf buffer wherever the chain order allows
     - 55
     - 110

Trial without padding
---------------------

To check the largest estimate, the top's stages from placement ran twice in ``build/hold_cells/``, one thread
each and with the same inputs, once as the flow runs them and once with the hold repair of both stages told to
keep nothing in hand at endpoints that meet its margin. The second setting sat in a settings file of the trial
only and is not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's settings
     - no padding
   * - hold cells / port buffers in the final layout
     - 9,347 / 1,178
     - 4,561 / 905
   * - delay cell area
     - 834.8 um2
     - 493.5 um2
   * - hold cells added by the closing repair on global routes
     - 4,620
     - 471
   * - worst hold, extracted, both modes
     - +8.46 ps
     - -6.23 ps
   * - endpoints under 0 ps
     - 0
     - 3
   * - worst setup, SS
     - +175.5 ps
     - +169.8 ps

Without padding, three endpoints miss on extracted wires: the ring-to-core reset synchronizer's first stage in
shift mode at SS (-6.2 ps), the scan hop into ``u_gearbox.shift_upper[175]`` at FF (-1.6 ps) and
``u_tile3/scan_in[0]`` in shift mode at FF (-0.2 ps). A hold repair on the extracted layout, or a larger margin
on those few endpoints, could mend them, which was not tried. With the flow's settings the trial came to 10,525
delay cells, where the flow's build from the same placement has 9,649, so the count moves by about a tenth from
one build to the next (the trial ran on one thread).

What was not run
----------------

The trial ran at the top only, through the flow's final stage but not through sign-off, and its layouts stay in
``build/hold_cells/`` without replacing the flow's. No trial ran for the tile, whose stage scripts take no
settings file, so its saving is an estimate. The fixes to port budgets, shift-mode exceptions and the tree are
estimated from the worst path of each cell and were not tried. The estimates take the delay cells of a path as
equal steps and ignore the slew and load that removing a cell changes. Flat timing across both levels was not
rerun on these databases.
