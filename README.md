# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7 at 830 MHz. Every
core cycle it takes 128 eight-bit samples from the lane's equalizer, decides the 128 PAM4 symbols with eight
reduced-state Viterbi tiles over overlapping 24-symbol windows, gives every decided bit a 4-bit reliability, and
hands 25 or 26 ten-bit RS symbols a cycle to the FEC decoder. A daisy-chained register ring configures it. The
block is eight identical hardened tiles (`mlse_tile`) in an L-shaped top (`mlse_top`).

![Top level after placement: eight tiles in the L-shaped die](runs/images/003_top_groute.png)

**Status: not signed off.** The RTL, the reference model, the testbench and both levels through placement exist at
full size. The back end (clock trees, routing, GDS) and the sign-off runs are in progress; `signoff/pending` lists
every open item with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.205 ns at SS, 0.63 V, 100 C | tile +105 ps placed, top +181 ps after global route, ideal clocks | runs 002, 003 |
| throughput | 128 symbols a cycle | 128.00 | bench `workload` |
| latency | at most WINDOW + 14 = 38 cycles | 37 | bench `workload` |
| tile utilization | 58% | outline at 58% of the final area; 54.5% placed | run 002 |
| channels between tiles | at most 12 um | 8 um channels, 12 um spine | run 003 |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 power | as set in the flow | runs 002, 003 |
| Vt mix | SLVT at most 32% of instances | 7.4% in the tile's synthesis | run 001 |
| static IR drop | 3% at 1.25 times full load | not measured yet | |
| power | idle at most 15%, half rate at most 60% of full load | not measured yet | |
| clock gating | at least 95% of flops behind gates | not measured yet | |
| size | tile 25,000, top 13,000 cells | tile 48,323, top 23,613 synthesized | runs 001, 003 |

## Using it

You need the installed tools named in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker), OpenROAD, Yosys, Verilator, KLayout, Python 3.11 with NumPy and pytest, and the sign-off
command `signoff`, which judges every level. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench in both simulators, the sign-off function checks, the tile's flow through placement with its checks and equivalence, and the early constraint checks of both levels |
| `make bench` | every testbench run in Verilator and in the four-state simulator |
| `make place-tile`, `make groute-top` | the flow of each level up to that stage, one script and one database a stage |
| `make synth-trials-tile` | the tile at every allowed window (run 001) |
| `make images` | layout pictures of each level's newest DEF |

`build/` holds every result and is never committed.

## Where things are

| path | contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, pipeline, clocks, resets, scan, floorplan, power grid, budgets and sizes |
| `doc/interface.rst` | ports, the register ring and its registers, and the outcome wherever requests meet |
| `doc/design_review.rst` | the review of the plan, with the run that covers each finding |
| `doc/floorplan_tile.rst`, `doc/floorplan_top.rst` | the derivation of both outlines, bands and pins |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model, the case generator and the tap range study |
| `tb/`, `tests/cases/` | the top-level testbench and its generated runs |
| `tests/unit/`, `tests/model/` | unit benches and model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | the stage scripts of each level |
| `tools/` | everything that names the synthesis, router, simulator and equivalence tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and their records |
