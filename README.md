# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7 at 830 MHz. Every
core cycle it takes 128 eight-bit samples from the lane's equalizer, decides the 128 PAM4 symbols with eight
reduced-state Viterbi tiles over overlapping 24-symbol windows, gives every decided bit a 4-bit reliability, and
hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A daisy-chained register ring configures it. The
block is eight identical hardened tiles (`mlse_tile`) in an L-shaped top (`mlse_top`).

![The top of release 1.2: eight tiles in the L-shaped die, with the cells that release 1.2's ECO added marked in red, the slip counter beside the gearbox below the inner corner, its Gray wires' repeaters along the spine and its synchronizers at the ring node on the left edge](runs/images/top_016_eco_marked.png)

**Status: release 1.2, signed off.** Release 1.2 adds a read-only phase-slip counter, `SLIP_COUNT` at the top's
address 0x05 (`doc/interface.rst`, Phase slips), as an ECO on release 1.1's routed top; the tile is release 1.1's. Its
RTL, model and test changes are patches in `eco/eco1/`, which make applies to a copy, and `make gds-eco1` runs the
scripted stage on `build/mlse_top/6_final.odb`, which make builds from release 1.1's unchanged sources
(`doc/integration.rst`, Release 1.2). `make signoff-eco1` (`signoff run signoff/mlse_top_eco1.toml --record`) gave
SIGNOFF PASS with 30 checks at commit `0764413` (run top_016), its frozen table and goals included: no start cell
moved, 335 cells added, 41 removed, 505 nets routed again, and equivalence with the patched RTL's synthesis. Every own
check passed on the ECO's top: the targets that the sign-off command does not measure (`make check-targets-eco1`, 7 of
7), the router's check of the whole final database (`make check-drc-eco1`, 0 faults), the four-state check on the
patched RTL and the scan shift of all 11 chains at their new lengths (`make scan-shift-eco1`, 76,076 flops). These are
the steps of `make signoff`, which now signs off the tile and release 1.2's top. Both then ran under the release bars
(`make release`): the tile gave SIGNOFF PASS with 28 checks and release 1.2's top SIGNOFF PASS with 31 checks, record
included (22 of 22). `make signoff` on a clean checkout of commit `5f738e1`, whose build folder held a copy of these
stages with their dates moved forward (their inputs are equal, so make rebuilt nothing), then gave SIGNOFF PASS for
the tile (27 checks) and for release 1.2's top (30 checks, with the same final DEF and recorded figures), and every
own check passed again (`check-targets-eco1` 7 of 7 with the same figures, `check-drc-eco1`,
`check-crossing-ends-tile`, `check-unknown-eco1`, and the scan shift of both levels). Its first top sign-off was
stopped by the out-of-memory killer while a run of `.ci/run` shared the machine, so the top's sign-off and the later
steps ran again on that build, alone (run top_016). `signoff/pending` is empty.

**Release 1.2** is the commit that states it here. Beside release 1.1 it changes no target: setup +197.3 ps and
hold +8.5 ps at the top (+197.9 and +10.0 ps), flat timing +128.6 ps and +7.1 ps (the same), and 255.105 mW at full
load (255.077 mW, +0.01%), with idle 4.65% and half rate 51.89% of it. Before the patch was written the
specification went to a fresh review, whose six findings, with the plan review's E2, E5 and S1 to S5, stand in
`doc/design_review.rst` with the run that covers each. The ECO's bench list replaces five release 1.1 runs by
extended ones from the patched model (`tests/cases/eco1/`), a unit bench drives 69,000 slips through the crossing,
and coverage (100% of lines and branches) and mutants (30 of 30, 18 of 20) pass at its configuration. The same
work traced two findings on release 1.1: the longer `scan_en` lead time (run flat_005) and the top's added hold
cells and power (run power_002).

**Release 1.1** is commit `0244900` (`make signoff` on a clean checkout of `cf2f571` gave SIGNOFF PASS at both levels,
runs tile_008 and top_015, and `make signoff-top` still signs off its top). It recovers full-load power at the same function, outline and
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
tile_008 and top_015, flat timing flat_004). Release 1.2 is the ECO's sign-off (run top_016) and
`make check-targets-eco1` on it, with the tile of release 1.1. Power and drop are judged over the workload's steady full load. The
runs are described in `runs/`, and the own checks in `doc/targets.rst` and `doc/verification.rst`.

| target | specification | release 1.0 | release 1.1 | release 1.2 | run (1.2) |
|---|---|---|---|---|---|
| core clock, tile | 1.205 ns, hold also at FF | setup +132.5 ps, hold +7.0 ps | setup +128.9 ps, hold +7.5 ps | setup +128.9 ps, hold +7.5 ps (the tile of 1.1) | tile_008 |
| core clock, top | 1.205 ns, hold also at FF | setup +167.3 ps, hold +10.2 ps | setup +197.9 ps, hold +10.0 ps | setup +197.3 ps, hold +8.5 ps | top_016 |
| flat timing across both levels | every mode at SS, TT and FF | setup +132.0 ps; hold +5.1 ps (functional, FF), +7.0 ps (shift, FF) | setup +128.6 ps; hold +7.1 ps (functional, FF), +7.5 ps (shift, FF) | setup +128.6 ps; hold +7.1 ps (functional, FF) | `check-targets-eco1` |
| throughput | 128 symbols a cycle | 128.00 | 128.00 | 128.00 | bench `workload` |
| latency | at most WINDOW + 14 = 38 cycles | 37 | 37 | 37 | `check-targets-eco1` |
| tile utilization | 55% to 58% | 56.8% | 57.9% | 57.9% | `check-targets-eco1` |
| channels between tiles | at most 12 um | 12.00 um at the widest | 12.00 um at the widest | 12.00 um at the widest | `check-targets-eco1` |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the tile or M7 in the top | the same | the same | top_016 |
| Vt mix | SLVT at most 32% of instances | 0.22% | 0.96% | 0.96% | `check-targets-eco1` |
| clock gating | at least 95% of flops behind gates | 99.20% of 75,380 | 99.21% of 76,012 | 99.16% of 76,076 | `check-targets-eco1` |
| power, full load | from bench activity | 287.5 mW at TT (tiles 8 x 31.8 mW) | 255.1 mW at TT (tiles 8 x 27.6 mW, top 34.1 mW), 11.3% below 1.0 | 255.1 mW at TT (255.105 mW, +0.01% on 1.1) | `check-targets-eco1` |
| power, idle with the ring alive | at most 15% of full load | 1.76% (5.07 mW) | 4.65% (11.86 mW) | 4.65% | `check-targets-eco1` |
| power, half rate | at most 60% of full load | 51.3% (147.5 mW, 84 cycles) | 51.9% (132.4 mW, 1,064 cycles) | 51.89% | `check-targets-eco1` |
| static IR drop, each level at full load | tile 0.8%, top 1.6% | tile 0.48% VDD, 0.31% VSS; top 1.17% VDD, 1.33% VSS | tile 0.43% VDD, 0.31% VSS; top 1.09% VDD, 1.32% VSS | tile as 1.1; top 1.09% VDD, 1.32% VSS | top_016 |
| static IR drop, both levels at 1.25 times full load | 3% per rail | 2.07% VDD, 2.05% VSS | 1.90% VDD, 2.03% VSS | 1.90% VDD, 2.03% VSS | `check-targets-eco1` |
| scan | full scan, both modes | 11 chains, 75,380 flops, every chain shifts | 11 chains, 76,012 flops, every chain shifts | 11 chains, 76,076 flops, every chain shifts | `scan-shift-eco1` |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | tile 100% and 99.1%, 30 of 30 and 20 of 20; top 100% and 100%, 30 of 30 and 18 of 20 | tile 100% and 99.1%, 30 of 30 and 20 of 20; top 100% and 100%, 30 of 30 and 18 of 20 | top 100% and 100%, 30 of 30 and 18 of 20 at the ECO's configuration | top_016 |
| size | tile 25,000, top 13,000 cells | tile 48,323 and top 23,631 synthesized; tile 53,555 placed | tile 47,481 and top 23,631 synthesized; tile 51,768 placed | top 23,811 synthesized, 38,084 placed | top_016 |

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
| `make ci` | the test command: model tests, unit benches, the testbench in both simulators, lock, design, bench, coverage and mutants of the tile and of both releases' tops, release 1.2's bench runs with the slip counter's checker bound, the tile's flow through placement with its constraint, floorplan and crossing checks, equivalence, and the early checks of both levels, all at once; `.ci/run` passed in 11.6 minutes on a clean clone of commit `5f738e1` with an empty HOME, beside a sign-off run of the top |
| `make signoff` | the tile and release 1.2's top to GDS (release 1.1's top, then the ECO on it), the sign-off command on each with `--record`, then every own check on them |
| `make release` | the tile and release 1.2's top again under the release bars, after `make signoff` |
| `make handoff` | the hand-off views of the tile and release 1.2's top in `build/handoff/`, with a manifest of checksums (`HANDOFF_TOP_BUILD=build/mlse_top` hands over release 1.1's top) |
| `make gds-eco1`, `make signoff-eco1` | release 1.2's ECO on release 1.1's routed top, to GDS, and its sign-off alone |
| `make check-targets-eco1`, `check-drc-eco1`, `check-unknown-eco1`, `scan-shift-eco1` | the own checks on release 1.2's top |
| `make bench-eco1`, `test-eco1-model`, `test-eco1-units`, `function-eco1` | release 1.2's bench runs with the counter's checker bound, its model tests, the counter's unit bench, and lock, design, bench, coverage and mutants at its configuration |
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make gds-tile`, `make gds-top` | each level's flow to GDS, one script and one database a stage (release 1.1's top) |
| `make check-targets` | the own checks of the targets that the sign-off command does not measure, on release 1.1's top |
| `make check-drc-top` | the router's design rule check of release 1.1's final top, which also counts faults among fixed shapes |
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
| `tb/`, `tests/cases/` | the top-level testbench and its generated runs, release 1.2's in `tests/cases/eco1/` |
| `eco/eco1/` | release 1.2's patches to the RTL and the model, which make applies to a copy under `build/eco1/src` |
| `tests/tile_bench/`, `tests/unit/`, `tests/model/`, `tests/crossings/` | the tile's own bench, unit benches and script tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the stage scripts of each level and the hand-off views |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `runs/` | the table of runs and their records |
