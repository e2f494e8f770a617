# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7. Every core cycle it
takes 128 eight-bit samples from the lane's equalizer, decides the 128 symbols in eight reduced-state Viterbi tiles
(`mlse_tile`) over overlapping 24-symbol windows, and hands 25 or 26 ten-bit RS symbols with their reliabilities to
the FEC decoder. The tiles sit in an L-shaped top (`mlse_top`), which a daisy-chained register ring configures.

<img src="runs/images/top_016_eco_marked.png" width="450" alt="The routed top of release 1.2: eight tiles in the L-shaped die, with the cells of release 1.2's ECO marked in red">

**Release 2.0 is not signed off yet.** It adds a 1.0 GHz speed grade and is being built, with sign-off of one
layout of each level at both grades (1.0 GHz and 830 MHz) as its goal. Release 1.2 is the signed-off release, at
830 MHz. Releases 1.0 (commit `4189f7a`), 1.1 (`0244900`) and 1.2 (`def5b4b`) are each built in a clean clone at
their commit, for example `git checkout def5b4b && make signoff`. The release notes in `doc/` describe each one.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics and 5% OCV, with hold at FF. Power
and drop are taken over the workload's steady full load. Where the limit at 830 MHz differs, it is given in
parentheses. Release 1.2's figures come from its ECO sign-off and the target checks on it, with release 1.1's tile.

| target | limit | 2.0 at 1.0 GHz | 2.0 at 830 MHz | 1.2 at 830 MHz | run (1.2) |
|---|---|---|---|---|---|
| tile timing | period 1.000 ns (1.205 ns), setup at SS and hold at FF in both modes | not yet measured | not yet measured | setup +128.9 ps, hold +7.5 ps | tile_008 |
| top timing | as the tile, with `eq_*` inputs at 400 ps (480 ps) and `fec_*` outputs at 500 ps (600 ps) | not yet measured | not yet measured | setup +197.3 ps, hold +8.5 ps | top_016 |
| flat timing | both levels together, as the tile | not yet measured | not yet measured | setup +128.6 ps, hold +7.1 ps (functional, FF) | `check-targets-eco1` |
| crossing and reset-pin paths | at most 1,000 ps (1,205 ps) | not yet measured | not yet measured | met at SIGNOFF PASS | tile_008, top_016 |
| power, full load at TT | at most 318.9 mW (reported, no cap) | not yet measured | not yet measured | 255.1 mW | `check-targets-eco1` |
| power, idle with the ring alive | at most 15% of full load | not yet measured | not yet measured | 4.65% | `check-targets-eco1` |
| power, half rate | at most 60% of full load | not yet measured | not yet measured | 51.89% | `check-targets-eco1` |
| clock gating | at least 95% of flops | not yet measured | not yet measured | 99.16% of 76,076 | `check-targets-eco1` |
| Vt mix | SLVT at most 32% of instances | not yet measured | not yet measured | 0.96% | `check-targets-eco1` |
| static IR drop, full load | tile 0.7%, top 1.7% (0.8%, 1.6%) | not yet measured | not yet measured | tile 0.43% VDD and 0.31% VSS, top 1.09% VDD and 1.32% VSS | tile_008, top_016 |
| static IR drop, 1.25 times full load | 3% per rail | not yet measured | not yet measured | 1.90% VDD, 2.03% VSS | `check-targets-eco1` |
| tile utilization | at most 58% | not yet measured | not yet measured | 57.9% | `check-targets-eco1` |
| channels between tiles | at most 12 um | not yet measured | not yet measured | 12.00 um at the widest | `check-targets-eco1` |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 for power | not yet measured | not yet measured | no signal above M6 in the tile or M7 in the top | top_016 |
| latency | at most 38 cycles | not yet measured | not yet measured | 37 | `check-targets-eco1` |
| throughput | 128 symbols a cycle | not yet measured | not yet measured | 128.00 | bench `workload` |
| scan | full scan | not yet measured | not yet measured | 11 chains, 76,076 flops, every chain shifts | `scan-shift-eco1` |

Cell counts are far above the statement of work's estimates (release 1.2: tile 47,481 and top 23,811
synthesized), and the specification (Size) gives the reason. The runs are recorded in `runs/`.

## Open items

The integration notes (Open items) give each in full.

- DRC ran on sampled windows, three draws at each level (run drc_001).
- Power rests on two simulated tiles and leaves out glitches.
- Idle power is 4.65% of full load against 1.76% in release 1.0, because the bank rows' clock gates sit on the
  core clock's tree, which runs at idle (run top_015).
- Capture cycles are timed only by flat timing, and no capture cycle was simulated on the netlists.

## Building and testing

You need the sign-off command `signoff`, whose SIGNOFF PASS alone signs a level off, and the synthesis, router,
simulator and equivalence tools that `tools/README.rst` lists with their versions. The flow also uses OpenROAD,
Yosys, Verilator, KLayout and Python 3.11 with NumPy and pytest, and reads the ASAP7 platform from
`/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model tests, unit benches, the testbench in both simulators, the sign-off command's lock, design, bench, coverage and mutant checks, the tile's flow through placement with its checks, equivalence, and the early checks of both levels |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each, then the project's own checks of the targets that the command does not measure |
| `make release` | both levels again under the release bars, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, with a manifest of checksums |

The top's sign-off reached 31.7 GiB (run top_016), so you should run it with nothing beside it. Every result goes
to `build/`, which is never committed.

The documents are in `doc/`: the specification, the interface and register map, the integration notes for the
chip team, the design review, both floorplans, verification, the target checks and the release notes.
