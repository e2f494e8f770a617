# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7 at 830 MHz. Every
core cycle it takes 128 eight-bit samples from the lane's equalizer, decides the 128 PAM4 symbols with eight
reduced-state Viterbi tiles over overlapping 24-symbol windows, gives every decided bit a 4-bit reliability, and
hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A daisy-chained register ring configures it. The
block is eight identical hardened tiles (`mlse_tile`) in an L-shaped top (`mlse_top`), 410,000 placed cells in all.

![The routed top: eight tiles in the L-shaped die, with the results of the upper row dropping over the lower row on M7 and the gearbox below the inner corner](runs/images/top_004_route.png)

**Status: not signed off as a block.** Each level passes its own sign-off run: the tile gives SIGNOFF PASS (run
tile_003) and the top, with the tile's run as its `levels` input, gives SIGNOFF PASS on the layout of commit
`e10f599` (run top_009, recorded in `runs/signoff.csv`). Two of the project's own checks still miss: the static
drop summed over both levels at 1.25 times full load (9.15% against 3%), and hold in shift mode across both levels
in flat timing (-72.3 ps). `signoff/pending` lists both with their figures.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics and 5% derates unless stated. The runs
are described in `runs/`, and the own checks in `doc/targets.rst` and `doc/verification.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, tile | 1.205 ns, hold also at FF | setup +133.4 ps, hold +7.8 ps | tile_003, `8a256c3` |
| core clock, top | 1.205 ns, hold also at FF | setup +123.3 ps, hold +1.6 ps | top_009, `e10f599` |
| flat timing across both levels | no negative slack | setup +131.9 ps; hold -72.3 ps in shift mode at FF (core-tree flop to ring-side synchronizer), **missed** | flat_001, `4fb0390` |
| throughput | 128 symbols a cycle | 128.00 | bench `workload`, `cc130ea` |
| latency | at most WINDOW + 14 = 38 cycles | 37 | bench `workload`, `cc130ea` |
| tile utilization | 58% | 57.4% | tile_003, `8a256c3` |
| channels between tiles | at most 12 um | 12.00 um (spine), 7.7 to 8.2 um between columns | `check-utilization`, `2660e66` |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the tile or M7 in the top | tile_003, top_005 |
| Vt mix | SLVT at most 32% of instances | 0.14% | `check-vt`, `2660e66` |
| clock gating | at least 95% of flops behind gates | 99.2% of 75,380 | `check-clock-gating`, `2660e66` |
| power, idle with the ring alive | at most 15% of full load | 1.8% (5.2 of 286.7 mW at TT) | `check-power-states`, `2660e66` |
| power, half rate | at most 60% of full load | 51.4% (147.3 mW) | `check-power-states`, `2660e66` |
| static IR drop | 3% per rail at 1.25 times full load, both levels added | tile 0.81%; top about 9 to 11% by hand, **missed** | top_006, `d2026cc` |
| scan | full scan, both modes | 11 chains, 75,380 flops, every chain shifts | `scan_shift.sh`, `142a521` |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100% at the top; tile 30 of 30 and 20 of 20 | tile_003, top_005 |
| size | tile 25,000, top 13,000 cells | tile 48,323 and top 23,631 synthesized; 409,860 placed in all | run 001, top_005 |

The RTL is frozen at commit `cc130ea`. The sizes are far above the statement of work's estimates. `doc/plan.rst` (Size) gives the reason and the
corrected plan: the window trial of run 001, and a window of 24 because 22 decides noiseless channels wrongly.

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), OpenROAD, Yosys, Verilator, KLayout, Python 3.11 with NumPy and pytest, and the sign-off
command `signoff`, which judges every level. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench in both simulators, the sign-off function checks with mutants at both levels, the tile's flow through placement with its checks and equivalence, and the early constraint checks of both levels |
| `make signoff` | both levels to GDS, the sign-off command on each, then every own check |
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make gds-tile`, `make gds-top` | each level's flow to GDS, one script and one database a stage |
| `make check-targets` | the own checks of the targets that the sign-off command does not measure |
| `make synth-trials-tile` | the tile at every allowed window (run 001) |
| `make images` | layout pictures of each level's newest DEF |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, pipeline, clocks, resets, scan, floorplan, power grid, budgets and sizes |
| `doc/interface.rst` | ports, the register ring and its registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review of the plan, with the run that covers each finding |
| `doc/floorplan_tile.rst`, `doc/floorplan_top.rst` | the derivation of both outlines, bands, pins and grids |
| `doc/verification.rst`, `doc/targets.rst` | the testbench, coverage, mutants and the own checks, with their figures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model, the case generator and the tap range study |
| `tb/`, `tests/cases/` | the top-level testbench and its generated runs |
| `tests/tile_bench/`, `tests/unit/`, `tests/model/` | the tile's own bench, unit benches and model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the stage scripts of each level |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and their records |
