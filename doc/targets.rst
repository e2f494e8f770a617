Target checks
=============

The sign-off command judges each level on its own: timing, power and drop of the tile, then of the top with the
tile as a macro. Seven targets of the specification lie outside what it measures, or need both levels at once.
Each has a short script of its own, and ``make check-targets`` runs them all on the routed block and the sign-off
runs, then prints ``N passed, M failed``. A check that cannot run, because an input is missing or a tool fails,
counts as failed.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - make target
     - script
   * - tile utilization and top channels
     - tiles at 58%, channels between tiles at most 12 um
     - ``check-utilization``
     - ``scripts/check_utilization.py``
   * - Vt mix
     - SLVT at most 32% of instances
     - ``check-vt``
     - ``scripts/check_vt.py``
   * - clock gating
     - at least 95% of flops behind clock gates
     - ``check-clock-gating``
     - ``scripts/check_clock_gating.py``
   * - latency
     - at most WINDOW + 14 core cycles
     - ``check-latency``
     - ``scripts/check_latency.py``
   * - power in three states
     - idle at most 15% and half rate at most 60% of full load
     - ``check-power-states``
     - ``scripts/power_states.py``, then ``scripts/check_power_states.py``
   * - static IR drop
     - 3% per rail at 1.25 times full load, tile and top added
     - ``check-ir-drop``
     - ``scripts/check_ir_drop.py``
   * - flat timing
     - no negative slack across both levels, every mode and corner
     - ``check-flat-timing``
     - ``scripts/check_flat_timing.py`` with ``scripts/flat_timing.tcl``

Running the checks
------------------

By default the checks read the routed DEFs (``build/mlse_tile/6_final.def``, ``build/mlse_top/6_final.def``) and
the sign-off folders ``build/signoff/mlse_tile`` and ``build/signoff/mlse_top``, whose ``layout/final.v``,
``parasitics/*.spef`` and ``report.json`` they take. You can point a check at other data through make variables,
for example a placed tile:

.. code-block:: text

   make check-utilization TARGET_TILE_DEF=build/mlse_tile/5_place.def
   make check-flat-timing TARGET_TOP_SIGNOFF=build/signoff/mlse_top.layout

The checks use at most three threads. Flat timing takes about two minutes for its six sessions, and the power
states about five minutes for three bench runs and nine power sessions. Each check prints a ``pass`` or ``MISS``
line for every rule it judges and ``FIGURE`` lines with its results. ``tools/README.rst`` names the tools that
run the timing and power sessions and the bench runs.

Utilization and channels
------------------------

The tile's utilization is the area of its cells, taps included and filler and decap cells left out, over the
area of its rows, as the sign-off placement check counts it. The outline is sized so that the final cells fill
58% of the core (``floorplan_tile.rst``), so the check holds the routed tile between 55% and 58%. A tile that ends
lower has room to spare, and one that ends higher breaks the specification.

In the top, two tiles face each other when their spans across the gap overlap and no tile fits between them. The
gap between every such pair, vertical channels and the spine alike, must be at most 12 um, and every tile must
have a neighbour within 12 um, so that tiles spread apart cannot pass by facing nothing.

Vt mix
------

The check counts each level's placed instances by the threshold flavour in their cell names, without taps,
fillers and decaps, and adds eight tiles to the top. The block's share of SLVT instances is judged.

Clock gating
------------

From each level's DEF and the kit's Liberty, the check traces every flop's clock pin back through buffers,
inverters and the clock muxes. A flop is behind a clock gate when every path back ends at an integrated clock
gate, and a gate whose enable is tied high counts as none. Each level must reach 95% with its own gates. For the
block, a tile flop that its tile leaves ungated still counts as gated where the top's per-tile gate drives that
tile's clock pin. Both block figures are printed, with and without those top gates.

Latency
-------

``check-latency`` builds the bench on the RTL in Verilator, runs the workload case and reads its ``FIGURE
latency_cycles`` and ``FIGURE window_symbols``. The run must end with ``BENCH PASS``, and the latency must be at
most the window plus 14 cycles.

Power in three states
---------------------

The bench runs ``workload`` (full load), ``half_rate`` and ``idle_ring`` on the routed netlists in the
simulator: the top's netlist, the tile's netlist in ``u_tile0`` and ``u_tile7``, and the RTL tile in the other
six. A module bound into the bench (``scripts/power_states.sv``) dumps a steady window to VCD.

- A traffic window opens at the first cycle in which words go in and symbols come out, so the pipeline is full,
  and closes when either stops. The run ends there, so its bench verdict is not reached.
- The idle window opens with the first ring frame after both resets and lasts to the end of the run, through the
  loading of the configuration and 48 ring writes and reads with the core idle.

Each tile of a group takes the activity of its group's simulated tile: tiles 0 to 3, which run at both rates,
that of ``u_tile0``, and tiles 4 to 7, which stop at half rate, that of ``u_tile7``. The driver copies the scope
in the VCD header, which VCD allows. The power sessions read the typical corner's Liberty, the tile's parasitics
under every tile and the top's own, the functional constraints with propagated clocks, and the window's
activity. One session weighs the block and one each of the two simulated tiles alone.

The figure includes the internal, switching and leakage power of every standard cell of the top and the eight
tiles, clock trees and gates included, and the 4 fF loads on the outputs. It leaves out glitches (the netlists
run without delays), the equalizer's drive of the inputs, and any difference between a tile and the simulated
tile of its group.

Static IR drop
--------------

Sign-off gives each level's drop per rail at the mean power of its own workload run. That run includes the
configuration over the ring, so its power is well below full load: the tile's 6.59 mW against 31.77 mW in the
full-load window. The drop of a resistive grid grows with its current, so the check scales the tile's drop by
the tile's full-load power over its sign-off power, and the top's drop by the block's full-load power over the
top's sign-off power, which counts each tile at the tile's own run's power. It then multiplies both by 1.25, adds
them per rail, and holds the sum to 3%. The scaling assumes that the current keeps its spread over the grid
between the two activities.

Flat timing
-----------

``flat_timing.tcl`` reads both levels' netlists from the sign-off runs, links the top with the tiles as
netlists, reads the tile's parasitics once under each of ``u_tile0`` to ``u_tile7`` and the top's own, and
sources the top's constraints with propagated clocks. One session runs for each mode (``func``, ``shift``) and
corner (SS, TT, FF). The check judges setup and hold on every path inside the block, tile boundaries included.
Paths from input ports and to output ports form groups of their own and are printed but not judged, because
their budgets count from the mean clock arrival at the registers, which moves when the tiles' registers join the
top's. Each level's sign-off judges its own ports. The table beside the flat figures gives each level's own
slack from its ``report.json``.

Results
-------

The tile is the routed tile of commit ``6d7b244`` with its third whole sign-off run, which passes, and the top the
routed top of commit ``e10f599`` with its whole sign-off run top_007 (``runs/top_007_whole_run.rst``), in which
only the record check failed. The RTL is that of commit ``cc130ea``. ``make check-targets`` on copies of both
runs gave ``5 passed, 2 failed``.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - result
   * - tile utilization
     - 57.38%
     - pass
   * - widest channel between tiles
     - 12.00 um (the spine), vertical channels 7.72 to 8.15 um
     - pass
   * - SLVT share
     - 0.15% (tile 0.1%, top 0.5%)
     - pass
   * - flops behind clock gates
     - 99.20% of 75,380 (98.99% with each level's own gates, tile 99.11%, top 97.91%)
     - pass
   * - latency
     - 37 cycles against 38
     - pass
   * - full load
     - 287.6 mW (tiles 254.0, top 33.5), in a window of 284 cycles
     - \-
   * - half rate
     - 148.0 mW, 51.5% of full load, in a window of 84 cycles
     - pass
   * - idle with the ring alive
     - 5.19 mW, 1.8% of full load, in a window of 6,777 cycles
     - pass
   * - static IR drop at 1.25 times full load
     - 7.16% on VDD and 9.15% on VSS, tile and top added
     - fail
   * - flat timing, inside the block
     - setup +131.9 ps (SS), hold -72.3 ps (shift, FF); functional hold +1.6 ps (FF)
     - fail

All 1,900,070 pins of the block, and all 220,744 of each tile alone, had activity from the dumps in each
state.

The ungated flops, 75 in each tile and 160 in the top, are the valid chains, synchronizers and reset pipelines
that the specification names, and also flops that it does not list: the ring node's 28 flops at each level, six
configuration control flops in each tile, and in the top 31 flops of the side delay line, 29 of the gearbox and
11 of the input stage.

Drop at full load
~~~~~~~~~~~~~~~~~

.. code-block:: text

   full load: tile 31.765 mW (4.82 times its sign-off power), block 287.564 mW (4.67 times the top's)
   rail   tile %   top %   at 1.25x full load: tile %   top %   sum %   limit %
   VDD     0.125   1.098                     0.751   6.413   7.164       3.0
   VSS     0.133   1.429                     0.804   8.347   9.151       3.0

Both levels pass their own limits in sign-off (0.8% and 1.6%), but those are held at the mean power of each
level's workload run, about a fifth of full load. At full load the top alone drops 6.7% on VSS. The worst place
is the top of the right leg, as in run top_006. The earlier runs failed the check in two other ways: the first
whole top run ended its IR check in error on a feed point below the end of its M9 strap, and a partial run made
while the tile's own run was being redone counted the tiles at 0 mW, which the check refuses because its drop
leaves the tiles' current out.

Flat timing figures
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - tile
     - top
     - flat hold
     - tile
     - top
   * - func
     - SS
     - +131.9
     - +133.4
     - +123.3
     - +24.0
     - +27.1
     - +26.3
   * - func
     - TT
     - +435.5
     - +272.3
     - +290.6
     - +13.9
     - +14.3
     - +13.9
   * - func
     - FF
     - +538.2
     - +311.1
     - +365.6
     - +1.6
     - +7.8
     - +1.6
   * - shift
     - SS
     - +8773.0
     - +3259.4
     - +4288.5
     - -39.1
     - +27.1
     - +26.3
   * - shift
     - TT
     - +9101.3
     - +3464.7
     - +4658.6
     - -59.4
     - +14.3
     - +13.4
   * - shift
     - FF
     - +9290.4
     - +3577.8
     - +4840.2
     - -72.3
     - +7.8
     - +1.6

The table gives worst slack in ps, flat on the paths inside the block and each level's own from its sign-off run.
The top's own setup figure is a port path, which the flat figure leaves out. In the functional mode, setup and
hold are met across both levels.

Flat timing misses hold only in shift mode, all in ``scan_clk``. The worst paths run from a flop on a tile's core
tree to the first stage of a synchronizer on its ring tree, such as ``u_tile3/u_config.commit_ack`` to
``u_tile3/u_config.u_ack_sync.stage1``. In shift mode both trees carry ``scan_clk``. At FF the top's ring tree
reaches tile 3's ring root at 592 ps and its core tree reaches the core root at 444 ps, so the synchronizer's
clock (664 ps) comes 112 ps after the launching flop's (552 ps). The tile's own run, with both clock pins in step,
passes shift hold with +7.8 ps. While ``scan_en`` is high the flop loads its scan input, not this data input,
but the same path is captured in any cycle that clocks ``scan_clk`` with ``scan_en`` low.

Seen to fail
------------

``make test-targets`` runs ``tests/targets/run.sh``, which spoils copies of the placed tile and top and feeds
every check inputs that must fail. Each case passes only when its check exits with 1 and prints the expected
line. The last run gave ``18 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what the check printed
   * - utilization
     - the tile's upper tenth of rows removed
     - ``MISS  tile utilization 60.44% lies in 55% to 58%``
   * - channels
     - ``u_tile1`` moved 5 um to the right
     - ``MISS  7 channels between tiles, the widest 12.72 um, 12 um at most``
   * - Vt mix
     - two in five tile cells turned into SLVT
     - ``MISS  SLVT is 37.4% of the block's instances, 32% at most``
   * - clock gating
     - every gated tile flop moved onto ``core_clk``
     - ``MISS  block: at least 95% of flops behind clock gates`` (54.67%)
   * - latency
     - a log with 39 cycles, and a log ending in ``BENCH FAIL``
     - ``MISS  latency 39 core cycles, at most WINDOW + 14 = 38``
   * - power
     - logs in which idle is 20% of full load
     - ``MISS  idle is 20.0% of full load, 15% at most``
   * - IR drop
     - reports whose drops reach 3.05% at 1.25 times full load
     - ``MISS  VSS drops 3.050% at 1.25 times full load, 3.0% at most``
   * - flat timing
     - the placed netlists of the early runs, without parasitics or clock trees
     - ``MISS  setup slack -1474.8 ps in func at SS (core_clk -1474.8)``

Every check also fails with ``cannot run`` on a missing input, and the IR check on a report without an IR
check or on a tile's report given as the top's. Real data failed too: the placed top of commit ``03b4b11`` had a spine of 12.15 um, because the rows
rounded it up, and ``check-utilization`` missed it before the top's floorplan was changed.

Open points
-----------

- The drop at 1.25 times full load misses 3% by a factor of three. The top's grid carries most of it.
- Flat timing misses shift-mode hold by up to 72.3 ps between the tiles' core and ring trees.
- Power rests on two simulated tiles. A tile of a group whose data or position differs from its group's
  simulated tile is not weighed on its own.
- The half-rate window is short (84 cycles), because the case sends 120 words in its longest burst.
- Latency is read from the RTL run. The netlists' runs stop at the end of the power window and give no latency.
