# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7 at 830 MHz. Every
core cycle it takes 128 eight-bit samples from the lane's equalizer, decides the 128 PAM4 symbols with eight
reduced-state Viterbi tiles over overlapping 24-symbol windows, gives every decided bit a 4-bit reliability, and
hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A daisy-chained register ring configures it. The
block is eight identical hardened tiles (`mlse_tile`) in an L-shaped top (`mlse_top`).

![The signed-off top: eight tiles in the L-shaped die, the results of the upper row dropping over tiles 3 and 4 on M7, and the gearbox below the inner corner](runs/images/top_013_final.png)

**Status: signed off.** `make signoff` on a clean checkout gave SIGNOFF PASS at both levels, the tile (run
tile_005, 27 checks) and the top (run top_013, 29 checks, with the tile's run as its `levels` input), with power and
drop judged over the workload's steady full load. Every own check passed: the targets that the sign-off command does
not measure (`make check-targets`, 7 of 7), the proof of the shift-mode exception (`check-crossing-ends-tile`), the
four-state check of control outputs after reset, and the scan shift of every chain at both levels.
`signoff/pending` is empty.

**Release 1.0** is this commit's design, built and signed off at the commits named below. After `make signoff`,
both levels ran again under the release bars (`signoff run ... --release`, the commands of `make release`), where
the tile's own extra bench does not count: the tile gave SIGNOFF PASS with 28 checks (run tile_005, mutants 29 of 30
and 20 of 20 from the top's bench alone), and the top gave SIGNOFF PASS with 30 checks (run top_013), record included. `make handoff` built the 22 hand-off views of
both levels from the signed-off databases (GDS, LEF, Liberty at SS, TT and FF, the scan-inserted netlists, SPEF for
each corner and the SDC of each mode), with `MANIFEST.json` giving each file's checksum and the commit. What stays
unchecked is listed in `doc/integration.rst` (Open items): DRC ran on a sample of windows at each level (463 of 2,312
at the top, 36 of 150 in the tile), power rests on two simulated tiles and leaves out glitches, and capture cycles in
shift mode are not specified.

## Targets and results

Figures at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics and 5% derates unless stated, from
`make signoff` on a clean checkout: the tile's run at commit `b3e716d` (run tile_005) and the top's at commit
`75fb092` (run top_013); between the two only the top's scripts, the Makefile and documents changed. Power and drop are judged over the
workload's steady full load. The runs are described in `runs/`, and the own checks in `doc/targets.rst` and
`doc/verification.rst`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 1.205 ns, hold also at FF | setup +132.5 ps, hold +7.0 ps | tile_005 |
| core clock, top | 1.205 ns, hold also at FF | setup +167.3 ps, hold +10.2 ps | top_013 |
| flat timing across both levels | every mode at SS, TT and FF | setup +132.0 ps; hold +5.1 ps (functional, FF), +7.0 ps (shift, FF) | flat_002 |
| throughput | 128 symbols a cycle | 128.00 | bench `workload` |
| latency | at most WINDOW + 14 = 38 cycles | 37 | `check-latency` |
| tile utilization | 58% | 56.8% | `check-utilization` |
| channels between tiles | at most 12 um | 12.00 um at the widest | `check-utilization` |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | no signal above M6 in the tile or M7 in the top | tile_005, top_013 |
| Vt mix | SLVT at most 32% of instances | 0.22% | `check-vt` |
| clock gating | at least 95% of flops behind gates | 99.20% of 75,380 | `check-clock-gating` |
| power, full load | from bench activity | 287.5 mW at TT (tiles 8 x 31.8 mW) | `check-power-states` |
| power, idle with the ring alive | at most 15% of full load | 1.76% (5.07 mW) | `check-power-states` |
| power, half rate | at most 60% of full load | 51.3% (147.5 mW) | `check-power-states` |
| static IR drop, each level at full load | tile 0.8%, top 1.6% | tile 0.48% VDD, 0.31% VSS; top 1.17% VDD, 1.33% VSS | tile_005, top_013 |
| static IR drop, both levels at 1.25 times full load | 3% per rail | 2.07% VDD, 2.05% VSS | `check-ir-drop` |
| scan | full scan, both modes | 11 chains, 75,380 flops, every chain shifts | `scan_shift.sh` |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | tile 100% and 99.1%, 30 of 30 and 20 of 20; top 100% and 100%, 30 of 30 and 18 of 20 | tile_005, top_013 |
| size | tile 25,000, top 13,000 cells | tile 48,323 and top 23,631 synthesized; tile 53,555 placed | tile_005 |

The RTL is frozen at commit `cc130ea`. The sizes are far above the statement of work's estimates, and `doc/plan.rst`
(Size) gives the reason and the corrected plan: the window trial of run 001, and a window of 24 because 22 decides
noiseless channels wrongly.

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the equivalence
checker), OpenROAD, Yosys, Verilator, KLayout, Python 3.11 with NumPy and pytest, and the sign-off command
`signoff`, which judges every level; only its SIGNOFF PASS signs a level off. The ASAP7 platform is read from
`/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench in both simulators, lock, design, bench, coverage and mutants at both levels, the tile's flow through placement with its constraint, floorplan and crossing checks, equivalence, and the early checks of both levels, all at once; `.ci/run` passed in 12.9 minutes on a clean clone of commit `31c31e3` with an empty HOME, beside a sign-off run of the top |
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, then every own check |
| `make release` | both levels again under the release bars, after `make signoff` |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with a manifest of checksums |
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make gds-tile`, `make gds-top` | each level's flow to GDS, one script and one database a stage |
| `make check-targets` | the own checks of the targets that the sign-off command does not measure |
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
