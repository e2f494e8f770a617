Target checks
=============

The sign-off command judges each level on its own: timing, power and drop of the tile, then of the top with the
tile as a macro. Seven targets of the specification lie outside what it measures, or need both levels at once.
Each has a short script of its own, and ``make check-targets`` runs them all for one speed grade on the routed block
and that grade's sign-off runs, then prints ``N passed, M failed``. A check that cannot run, because an input is
missing or a tool fails, counts as failed.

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
     - idle at most 15% and half rate at most 60% of full load, and at 1.0 GHz full load at most 318.9 mW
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

You choose the grade with ``GRADE``, ``1ghz`` (the default) or ``830mhz``, and each grade's results go to
``build/targets/GRADE``. ``make signoff`` runs both:

.. code-block:: text

   make check-targets GRADE=1ghz
   make check-targets GRADE=830mhz

There is one layout for both grades, so every check reads the same routed DEFs (``build/mlse_tile/6_final.def``,
``build/mlse_top/6_final.def``), and utilization, Vt mix and clock gating give the same figures at both grades.
Latency, power, drop and flat timing are judged at each grade. The bench runs at the grade's core period, the power
and flat-timing sessions read the grade's constraints file ahead of the functional constraints, and the checks take
``layout/final.v``, ``parasitics/*.spef`` and ``report.json`` from the grade's sign-off folders. These are
``build/signoff/mlse_tile_1ghz`` and ``build/signoff/mlse_top_1ghz`` at 1.0 GHz, and ``build/signoff/mlse_tile`` and
``build/signoff/mlse_top`` at 830 MHz. At 1.0 GHz the power check also holds full load to the grade's cap, because
the top's drop share is derived from it.

You can point a check at other data through make variables, for example a placed tile:

.. code-block:: text

   make check-utilization TARGET_TILE_DEF=build/mlse_tile/5_place.def
   make check-flat-timing GRADE=830mhz TARGET_TOP_SIGNOFF=build/signoff/mlse_top.layout

The checks use at most three threads. At each grade flat timing takes about four minutes for its nine sessions
(three modes at three corners), and the power states about 19 minutes for three bench runs and nine power sessions.
Each check prints a ``pass`` or ``MISS`` line for every rule it judges and ``FIGURE`` lines with its results. The
Tools page in ``tools/`` names the tools that run the timing and power sessions and the bench runs.

Utilization and channels
------------------------

The tile's utilization is the area of its cells, taps included and filler and decap cells left out, over the area of
its rows, as the sign-off placement check counts it. The outline is sized so that the final cells fill 58% of the
core (Tile floorplan, section Outline), so the check holds the routed tile between 55% and 58%. A tile that ends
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

``check-latency`` builds the bench on the RTL in Verilator, runs the workload case at the grade's period and reads
its ``FIGURE latency_cycles`` and ``FIGURE window_symbols``. The run must end with ``BENCH PASS``, and the latency
must be at most the window plus 14 cycles.

Power in three states
---------------------

The bench runs ``workload`` (full load), ``half_rate`` and ``idle_ring`` at the grade's period on the routed
netlists in the simulator: the top's netlist, the tile's netlist in ``u_tile0`` and ``u_tile7``, and the RTL tile in
the other six. A module bound into the bench (``scripts/power_states.sv``) dumps a steady window to VCD.

- The traffic window is the bench's own. It opens at the first cycle in which words go in and symbols come out,
  so the pipeline is full, and closes when either stops. In ``workload`` it is the full-load window that sign-off
  weighs too, and ``power_states.py`` fails when the dump's window differs from the bench's figures
  ``full_load_from_ns``, ``full_load_to_ns`` and ``full_load_cycles``. The run ends at the close, so its bench
  verdict is not reached.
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

Sign-off gives each level's drop per rail over the workload's full-load window, the top with each tile drawing
the tile's own sign-off power. The power states weigh the same window in sessions of their own, so their figures
differ slightly (31.82 against 31.84 mW for a tile). The drop of a resistive grid grows with its current,
so the check scales the tile's drop by the tile's full-load power over its sign-off power, and the top's drop by
the block's full-load power over the top's sign-off power. It then multiplies both by 1.25, adds them per rail,
and holds the sum to 3%. The sum is pessimistic, because the worst points of the two levels need not lie above
each other.

Flat timing
-----------

``flat_timing.tcl`` reads both levels' netlists from the sign-off runs, links the top with the tiles as netlists,
reads the tile's parasitics once under each of ``u_tile0`` to ``u_tile7`` and the top's own, and sources the top's
constraints with propagated clocks, in the functional mode after the grade's constraints file. One session runs for
each mode (``func``, ``shift``) and corner (SS, TT, FF). The check judges setup and hold on every path inside the
block, tile boundaries included. Paths from input ports and to output ports form groups of their own and are printed
but not judged, because their budgets count from the mean clock arrival at the registers, which moves when the
tiles' registers join the top's. Each level's sign-off judges its own ports. The results give the tile's own slack
from its ``report.json`` beside the flat figures.

In shift mode the session also lifts hold on the ``D`` pins of the registers that
``constraints/mlse_tile.crossings.tcl`` names (169 in each tile), under each of the eight tiles, as the tile's own
shift constraints do. These registers end the paths between a tile's core and ring trees, which the top delivers
up to about 120 ps apart in either direction. ``make check-crossing-ends-tile`` proves on the netlist that each of
them is a scan flop enabled by ``scan_en``, so in that mode it takes its scan input and not the path's data.

Results
-------

Release 2.0
~~~~~~~~~~~

Release 2.0 is ``make signoff`` on a clean clone of commit ``51e6c6f`` with an empty build folder, which ran
``make check-targets`` at ``GRADE=1ghz`` and ``GRADE=830mhz`` on its own sign-off runs (runs tile_010 and top_018).
Each run passed 7 of 7 checks.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - 1.0 GHz
     - 830 MHz
   * - tile utilization
     - 58% at most
     - 57.99%
     - 57.99%
   * - widest channel
     - 12 um at most
     - 12.00 um
     - 12.00 um
   * - SLVT share of instances
     - 32% at most
     - 2.79%
     - 2.79%
   * - flops behind clock gates
     - 95% at least
     - 99.16%
     - 99.16%
   * - latency
     - 38 cycles at most
     - 37
     - 37
   * - full load at TT
     - 318.9 mW at most at 1.0 GHz
     - 303.210 mW
     - 251.776 mW
   * - idle, share of full load
     - 15% at most
     - 4.75%
     - 4.81%
   * - half rate, share of full load
     - 60% at most
     - 51.78%
     - 51.81%
   * - drop at 1.25 times full load, VDD / VSS
     - 3% at most
     - 2.366% / 2.315%
     - 1.963% / 1.921%
   * - flat timing, setup / hold
     - met
     - +32.3 / +3.6 ps
     - +237.3 / +3.6 ps

The layout's own figures (utilization, channels, SLVT, gating) agree at both grades, because the grades share one
layout. Full load differs from the sign-off command's figure (302.85 and 251.47 mW) by the power script's own
window and sessions, as in earlier releases.

Releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.1 is ``make signoff`` on a clean checkout of commit ``5ee9d97``: the tile's run tile_007, the top's run
top_015 and the flat timing of run flat_004. Release 1.0 is the tile's run tile_005 at commit ``b3e716d`` and the
top's run top_013 at commit ``75fb092`` (flat timing flat_002), as released at commit ``4189f7a``. Every check passed
on both releases.

Release 1.2's results were taken at commit ``3942fad`` by that commit's ``make check-targets-eco1``, which ran the
same checks on run top_016's final views, the ECO on release 1.1's top. That target went with the ECO flow when the
slip counter became ordinary RTL. Release 1.2 passed every check with release 1.1's figures but for these: 99.16%
of 76,076 flops behind clock gates, because the slip count's 32 synchronizer flops are ungated, and 255.105 mW at
full load, 0.03 mW above release 1.1. Idle (4.65%), half rate (51.89%), drop, latency, utilization, Vt and flat
timing (+128.6 ps and +7.1 ps) read as in release 1.1. At the same commit ``make check-targets`` on release 1.1's
top gave release 1.1's figures again, 7 of 7.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
     - result (1.1)
   * - tile utilization
     - 56.8%
     - 57.93%
     - pass
   * - widest channel between tiles
     - 12.00 um (the spine)
     - 12.00 um (the spine)
     - pass
   * - SLVT share
     - 0.22%
     - 0.96%
     - pass
   * - flops behind clock gates
     - 99.20% of 75,380
     - 99.21% of 76,012
     - pass
   * - latency
     - 37 cycles against 38
     - 37 cycles against 38
     - pass
   * - full load
     - 287.5 mW (tiles 254.5, top 33.0), in a window of 1,064 cycles
     - 255.1 mW (tiles 221.0, top 34.1), in a window of 1,064 cycles
     - \-
   * - half rate
     - 147.5 mW, 51.3% of full load, in a window of 84 cycles
     - 132.4 mW, 51.9% of full load, in a window of 1,064 cycles
     - pass
   * - idle with the ring alive
     - 5.07 mW, 1.76% of full load, in a window of 6,777 cycles
     - 11.86 mW, 4.65% of full load, in a window of 6,777 cycles
     - pass
   * - static IR drop at 1.25 times full load
     - 2.06% on VDD and 2.05% on VSS, tile and top added
     - 1.90% on VDD and 2.03% on VSS, tile and top added
     - pass
   * - flat timing, inside the block
     - setup +132.0 ps (SS), hold +5.1 ps (functional, FF) and +7.0 ps (shift, FF)
     - setup +128.6 ps (SS), hold +7.1 ps (functional, FF) and +7.5 ps (shift, FF)
     - pass

Every pin of the block and of each tile alone had activity from the dumps in each state. The power figures are at
the typical corner with the bench's activity. The half-rate case sends 1,100 words since release 1.1, so that its
window holds 1,064 cycles like the full-load one; release 1.0's window held 84.

The ungated flops, 75 in each tile and 160 in the top, are the valid chains, synchronizers and reset pipelines
that the specification names, and also flops that it does not list: the ring node's 28 flops at each level, six
configuration control flops in each tile, and in the top 31 flops of the side delay line, 29 of the gearbox and
11 of the input stage. The delay banks of release 1.1 add no ungated flop: each row and the pointers have gates.

Drop at full load in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives sign-off's drop of each level at full load in release 1.1 and their sum at 1.25 times full load.
The power states and sign-off read nearly the same full-load power (255.08 against 254.75 mW for the block), and
the check scales each level's drop by the ratio. Release 1.0's figures are in runs tile_005 and top_013.

.. list-table::
   :header-rows: 1

   * - rail
     - tile (run tile_007)
     - top (run top_015)
     - 1.25 times the sum
     - limit
   * - VDD
     - 0.427% (2.99 mV)
     - 1.091% (7.64 mV)
     - 1.900%
     - 3%
   * - VSS
     - 0.309% (2.16 mV)
     - 1.315% (9.21 mV)
     - 2.032%
     - 3%

Each level also stays within its own share in sign-off, 0.8% in the tile and 1.6% in the top. The top's worst VSS
drop lies at a clock buffer of the input stage near the top edge (325.6, 307.8 um).

Flat timing in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives worst slack in ps from run flat_004: flat on the paths inside the block, the tile's own from its
sign-off run, and the port paths of the flat session, which are shown but not judged. The top's own sign-off gave
+197.9 ps of setup at SS and +10.0 ps of hold at FF. Release 1.0's table is in run flat_002, and both are side by
side in run flat_004.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - tile
     - flat hold
     - tile
     - port setup
     - port hold
   * - func
     - SS
     - +128.6
     - +128.9
     - +25.1
     - +25.1
     - +215.4
     - +26.1
   * - func
     - TT
     - +439.6
     - +255.6
     - +13.1
     - +13.1
     - +338.3
     - +15.1
   * - func
     - FF
     - +604.7
     - +296.6
     - +7.1
     - +7.5
     - +403.6
     - +7.8
   * - shift
     - SS
     - +8743.9
     - +3249.7
     - +25.1
     - +25.1
     - +4144.1
     - +9.1
   * - shift
     - TT
     - +9058.6
     - +3460.8
     - +13.1
     - +13.1
     - +4488.9
     - +7.6
   * - shift
     - FF
     - +9238.6
     - +3576.1
     - +7.5
     - +7.5
     - +4684.7
     - +3.5

Functional hold across both levels is 0.4 ps tighter than in the tile alone at FF. In shift mode the paths between
a tile's trees do not bind, and the worst hold is a path inside one tree, equal to the tile's own.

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
check or on a tile's report given as the top's. Real data failed too. The placed top of commit ``03b4b11`` had a
spine of 12.15 um, because the rows rounded it up, and ``check-utilization`` missed it before the top's floorplan
was changed. Flat timing missed shift-mode hold by 72.3 ps in run flat_001, before the tile's exception on the
registers between its trees, and the summed drop reached 9.15% on VSS with the top's earlier grid (runs tile_003
and top_007).

Open points
-----------

- Power rests on two simulated tiles and leaves out glitches. A tile of a group whose data or position differs
  from its group's simulated tile is not weighed on its own.
- Latency is read from the RTL run. The netlists' runs stop at the end of the power window and give no latency.
- Flat timing judges the functional and shift modes against their limits. Capture is timed and its hold misses
  are listed, not judged: the registers between a tile's two trees miss hold in capture at SS and FF, and a test
  program masks them (Integration notes, section Capture).
