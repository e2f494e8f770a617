# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7 at 830 MHz. Every
core cycle it takes 128 eight-bit samples from the lane's equalizer, decides the 128 PAM4 symbols with eight
reduced-state Viterbi tiles over overlapping 24-symbol windows, gives every decided bit a 4-bit reliability, and
hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A daisy-chained register ring configures it. The
block is eight identical hardened tiles (`mlse_tile`) in an L-shaped top (`mlse_top`).

![The top of release 1.1: eight tiles in the L-shaped die, the results of the upper row dropping over tiles 3 and 4 on M7, and the gearbox below the inner corner](runs/images/top_015_final.png)

**Status: release 1.1, signed off.** `make signoff` on a clean checkout of commit `cf2f571` gave SIGNOFF PASS at
both levels with `--record`, the tile (run tile_008, 27 checks) and the top (run top_015, 29 checks, with the tile's
run as its `levels` input), with power and drop judged over the workload's steady full load. The out-of-memory
killer stopped that run's top sign-off while other runs shared the machine, so `make check-drc-top signoff-top` and
the later steps of `make signoff` ran again on the same build (run top_015 tells both runs). Every own check
passed: the targets that the sign-off command does not measure (`make check-targets`, 7 of 7), the proof of the
shift-mode exception (`check-crossing-ends-tile`), the four-state check of control outputs after reset, and the
scan shift of every chain at both levels. Both levels then ran again under the release bars (`signoff run ...
--release`, the commands of `make release`): the tile gave SIGNOFF PASS with 28 checks (mutants 29 of 30 and 20 of
20 from the top's bench alone) and the top SIGNOFF PASS with 30 checks, record included (mutants 30 of 30
and 18 of 20). `signoff/pending` is empty.

**Release 1.1** is the commit that states it here. It recovers full-load power at the same function, outline and
targets: the block draws 255.1 mW at full load at TT (`check-power-states`), 11.3% below release 1.0's 287.5 mW,
against a target of 258.7 mW (10% below). Idle power rose from 5.07 to 11.86 mW, 4.65% of full load against a limit
of 15%: at idle a tile's clock network draws 1.05 mW against 0.22 mW in release 1.0, because its 306 clock gates
(53 in release 1.0), one a bank row, hang on the core clock's tree, which runs at idle (run top_015). The cause was
found first (run power_001: the tile's delay lines held 3,088 of its 8,467 flops, clocked on every edge, and most of
its hold buffers), and each tile now keeps every value that waits two edges or more in a circular delay bank that
loads one row an edge (`doc/plan.rst`, Delay banks; trials in run tile_006). The change went to a fresh review
before its RTL was written (`doc/design_review.rst`, rows B1 to B8), and the locked bench, the model and its cases
pass unchanged. The tile's bench list gained `window_edges`, the top's case that chooses windows for faults of the
last trellis step, which catches the one mutant that survived the change (run tile_008). The release also closes the findings on release 1.0: the 26 M8 spacing faults at the notch that
the route left uncounted (run top_014, now checked on every final database by `make check-drc-top`), two further
DRC draws at each level (run drc_001), the timing of capture cycles and the registers a test program masks (runs
flat_003 and flat_004, `doc/integration.rst`, Capture), a half-rate power window of 1,064 cycles, and the tile's
picture (run tile_007).

**Release 1.0** is commit `4189f7a`. Its design stays buildable: `git checkout 4189f7a && make signoff` on a clean
checkout builds and signs off both levels as they were released (runs tile_005 and top_013). On this release's
machine a clean checkout of `4189f7a` built both levels (`make views-tile gds-tile`, `make gds-top`) and ran
`make signoff` on them: the tile gave SIGNOFF PASS with 27 checks (31.84 mW,
setup +132.5 ps, hold +7.0 ps) and the top SIGNOFF PASS with 29 checks (287.27 mW, setup +167.3 ps, hold +10.2 ps),
the figures of runs tile_005 and top_013. Every own check of that commit passed too
(`check-targets` 7 of 7, `check-crossing-ends-tile`, the four-state check and the scan shift at both levels).

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics and 5% derates unless stated. Release 1.0
is `make signoff` on a clean checkout as released (the tile at commit `b3e716d`, run tile_005; the top at `75fb092`,
run top_013; the RTL of `cc130ea`). Release 1.1 is `make signoff` on a clean checkout of commit `cf2f571` (runs
tile_008 and top_015, flat timing flat_004). Power and drop are judged over the workload's steady full load. The
runs are described in `runs/`, and the own checks in `doc/targets.rst` and `doc/verification.rst`.

| target | specification | release 1.0 | release 1.1 | run (1.1) |
|---|---|---|---|---|
| core clock, tile | 1.205 ns, hold also at FF | setup +132.5 ps, hold +7.0 ps | setup +128.9 ps, hold +7.5 ps | tile_008 |
| core clock, top | 1.205 ns, hold also at FF | setup +167.3 ps, hold +10.2 ps | setup +197.9 ps, hold +10.0 ps | top_015 |
| flat timing across both levels | every mode at SS, TT and FF | setup +132.0 ps; hold +5.1 ps (functional, FF), +7.0 ps (shift, FF) | setup +128.6 ps; hold +7.1 ps (functional, FF), +7.5 ps (shift, FF) | flat_004 |
| throughput | 128 symbols a cycle | 128.00 | 128.00 | bench `workload` |
| latency | at most WINDOW + 14 = 38 cycles | 37 | 37 | `check-latency` |
| tile utilization | 55% to 58% | 56.8% | 57.9% | `check-utilization` |
| channels between tiles | at most 12 um | 12.00 um at the widest | 12.00 um at the widest | `check-utilization` |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the tile or M7 in the top | the same | tile_008, top_015 |
| Vt mix | SLVT at most 32% of instances | 0.22% | 0.96% | `check-vt` |
| clock gating | at least 95% of flops behind gates | 99.20% of 75,380 | 99.21% of 76,012 | `check-clock-gating` |
| power, full load | from bench activity | 287.5 mW at TT (tiles 8 x 31.8 mW) | 255.1 mW at TT (tiles 8 x 27.6 mW, top 34.1 mW), 11.3% below 1.0 | `check-power-states` |
| power, idle with the ring alive | at most 15% of full load | 1.76% (5.07 mW) | 4.65% (11.86 mW) | `check-power-states` |
| power, half rate | at most 60% of full load | 51.3% (147.5 mW, 84 cycles) | 51.9% (132.4 mW, 1,064 cycles) | `check-power-states` |
| static IR drop, each level at full load | tile 0.8%, top 1.6% | tile 0.48% VDD, 0.31% VSS; top 1.17% VDD, 1.33% VSS | tile 0.43% VDD, 0.31% VSS; top 1.09% VDD, 1.32% VSS | tile_008, top_015 |
| static IR drop, both levels at 1.25 times full load | 3% per rail | 2.07% VDD, 2.05% VSS | 1.90% VDD, 2.03% VSS | `check-ir-drop` |
| scan | full scan, both modes | 11 chains, 75,380 flops, every chain shifts | 11 chains, 76,012 flops, every chain shifts | `scan_shift.sh` |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | tile 100% and 99.1%, 30 of 30 and 20 of 20; top 100% and 100%, 30 of 30 and 18 of 20 | tile 100% and 99.1%, 30 of 30 and 20 of 20; top 100% and 100%, 30 of 30 and 18 of 20 | tile_008, top_015 |
| size | tile 25,000, top 13,000 cells | tile 48,323 and top 23,631 synthesized; tile 53,555 placed | tile 47,481 and top 23,631 synthesized; tile 51,768 placed | tile_008 |

The sizes are far above the statement of work's estimates, and `doc/plan.rst` (Size) gives the reason and the
corrected plan: the window trial of run 001, and a window of 24 because 22 decides noiseless channels wrongly. What
stays unchecked is listed in `doc/integration.rst` (Open items): DRC ran on samples of windows, three draws at each
level (run drc_001), power rests on two simulated tiles and leaves out glitches, and no capture cycle was simulated
on the netlists.

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the equivalence
checker), OpenROAD, Yosys, Verilator, KLayout, Python 3.11 with NumPy and pytest, and the sign-off command
`signoff`, which judges every level; only its SIGNOFF PASS signs a level off. The ASAP7 platform is read from
`/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench in both simulators, lock, design, bench, coverage and mutants at both levels, the tile's flow through placement with its constraint, floorplan and crossing checks, equivalence, and the early checks of both levels, all at once; `.ci/run` passed in 9.2 minutes on a clean clone of commit `cf2f571` with an empty HOME, beside a sign-off run of the top, and in 7.7 minutes on a clean clone of commit `5b8e947` on an idle machine |
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, then every own check |
| `make release` | both levels again under the release bars, after `make signoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of checksums |
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make gds-tile`, `make gds-top` | each level's flow to GDS, one script and one database a stage |
| `make check-targets` | the own checks of the targets that the sign-off command does not measure |
| `make check-drc-top` | the router's design rule check of the top's final database, which also counts faults among fixed shapes; `make signoff` runs it |
| `make drc-draws` | sign-off's DRC on two further seeds at each level, each into its own folder |
| `make power-breakdown` | full-load power at TT by class and by unit, from the power-state run of the workload |
| `make images` | layout pictures of each level's newest DEF |

`build/` holds every result and is never committed. `doc/integration.rst` is the guide for the chip team that
places the block.

## Where things are

| path | contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, pipeline, clocks, resets, scan, floorplan, power grid, budgets and sizes |
| `doc/interface.rst` | ports, the register ring and its register map, and the outcome wherever requests meet |
| `doc/integration.rst` | outline, pins and bumps, supply and drop budget, clocks, resets, scan, protocols and hand-off views |
| `doc/design_review.rst` | the reviews of the plan and of the power grid, with the run that covers each finding |
| `doc/floorplan_tile.rst`, `doc/floorplan_top.rst` | the derivation of both outlines, bands, pins and grids |
| `doc/verification.rst`, `doc/targets.rst` | the testbench, coverage, mutants and the own checks, with their figures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model, the case generator and the tap range study |
| `tb/`, `tests/cases/` | the top-level testbench and its generated runs |
| `tests/tile_bench/`, `tests/unit/`, `tests/model/`, `tests/crossings/` | the tile's own bench, unit benches and script tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the stage scripts of each level and the hand-off views |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs and their records |
