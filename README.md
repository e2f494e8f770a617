# Anapaest-MLSE

Anapaest-MLSE is a soft-output MLSE symbol detector for one 224G PAM4 receiver lane, in ASAP7. Every core cycle it
takes 128 eight-bit samples from the lane's equalizer, decides the 128 symbols in eight reduced-state Viterbi tiles
(`mlse_tile`) over overlapping 24-symbol windows, and hands 25 or 26 ten-bit RS symbols with their reliabilities to
the FEC decoder. The tiles sit in an L-shaped top (`mlse_top`), which a daisy-chained register ring configures.

<img src="runs/images/top_018_final.png" width="450" alt="The routed top of release 2.0: eight tiles in the L-shaped die">

**Release 2.0 is signed off at both grades**: one `make signoff` on a clean clone of commit `51e6c6f` with an
empty build folder built each level once and gave SIGNOFF PASS for `mlse_tile_1ghz`, `mlse_top_1ghz`, `mlse_tile`
and `mlse_top`, and every own check passed at both grades (runs tile_010 and top_018); `make release` passed all
four under the release bars in a clean clone of `a1926c5`. Release 2.0 is commit `6598be3`, whose build inputs
are those of `51e6c6f`. Later commits change documents, RTL comments and CI's package install only, and
`make signoff` at `d29ad82` rebuilt both final DEFs with release 2.0's checksums and passed every step (run
top_018). Release 2.0 is a 1.0 GHz speed grade and a drop-in replacement for release 1.2, whose function, ports,
pins, outlines, bumps and layers it keeps.
Releases 1.0 (commit `4189f7a`), 1.1 (`0244900`) and 1.2 (`def5b4b`) are each built in a clean clone at their
commit, for example `git checkout def5b4b && make signoff`, which passed so for 1.2 and 1.0 with their recorded
figures (run top_018). The release notes in `doc/` describe each one.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) with extracted parasitics and 5% OCV, with hold at FF. Power
and drop are taken over the workload's steady full load, at each grade's own clock. Where the limit at 830 MHz
differs, it is given in parentheses.

| target | limit | 2.0 at 1.0 GHz | 2.0 at 830 MHz | 1.2 at 830 MHz |
|---|---|---|---|---|
| tile timing | period 1.000 ns (1.205 ns), setup at SS and hold at FF in both modes | setup +33.1 ps, hold +3.4 ps | setup +169.0 ps, hold +3.4 ps | setup +128.9 ps, hold +7.5 ps |
| top timing | as the tile, with `eq_*` inputs at 400 ps (480 ps) and `fec_*` outputs at 500 ps (600 ps) | setup +28.5 ps, hold +8.3 ps | setup +153.5 ps, hold +8.3 ps | setup +197.3 ps, hold +8.5 ps |
| flat timing | both levels together, as the tile | setup +32.3 ps, hold +3.6 ps | setup +237.3 ps, hold +3.6 ps | setup +128.6 ps, hold +7.1 ps |
| crossing and reset-pin paths | at most 1,000 ps (1,205 ps) | met | met | met |
| power, full load at TT | at most 318.9 mW (reported beside 1.2's) | 303.2 mW | 251.8 mW | 255.1 mW |
| power, idle with the ring alive | at most 15% of full load | 4.75% | 4.81% | 4.65% |
| power, half rate | at most 60% of full load | 51.78% | 51.81% | 51.89% |
| clock gating | at least 95% of flops | 99.16% of 76,076 | the same layout | 99.16% of 76,076 |
| Vt mix | SLVT at most 32% of instances | 2.79% | the same layout | 0.96% |
| static IR drop, full load | tile 0.7%, top 1.7% (0.8%, 1.6%) | tile 0.43% VDD and 0.33% VSS, top 1.46% VDD and 1.52% VSS | tile 0.36% and 0.28%, top 1.21% and 1.26% | tile 0.43% and 0.31%, top 1.09% and 1.32% |
| static IR drop, 1.25 times full load | 3% per rail | 2.37% VDD, 2.32% VSS | 1.96% VDD, 1.92% VSS | 1.90% VDD, 2.03% VSS |
| tile utilization | at most 58% | 57.99% | the same layout | 57.9% |
| channels between tiles | at most 12 um | 12.00 um at the widest | the same layout | 12.00 um |
| routing layers | tiles M1 to M6, top M1 to M7, M8 and M9 for power | no signal above M6 in the tile or M7 in the top | the same layout | the same |
| latency | at most 38 cycles | 37 | 37 | 37 |
| throughput | 128 symbols a cycle | 128.00 | 128.00 | 128.00 |
| scan | full scan | 11 chains, 76,076 flops, every chain shifts | the same layout | 11 chains, 76,076 flops |

Release 2.0's figures come from the sign-off runs and `make check-targets` at each grade (runs tile_010 and
top_018), release 1.2's from runs tile_008 and top_016. Both grades are one layout, so the layout's own figures
agree. The margins that are left are small in three places: the tile's cells stand 1.5 um2 under 58%, the tile's
hold meets by 3.4 ps, and the top's setup at 1.0 GHz by 28.5 ps on the equalizer's inputs at the notch.

Cell counts are far above the statement of work's estimates (release 2.0: tile 48,616 and top 23,984
synthesized), and the specification (Size) gives the reason. The runs are recorded in `runs/`.

## Open items

The integration notes (Open items) give each in full.

- DRC ran on the deck's sampled windows: six draws saw 115 of the tile's 150 and four at least 790 of the top's
  2,312 (run drc_002), all clean.
- Power rests on two simulated tiles and leaves out glitches.
- Idle power is 4.75% of full load at 1.0 GHz against 1.76% in release 1.0, because the bank rows' clock gates sit
  on the core clock's tree, which runs at idle (run top_015).
- Capture cycles are timed only by flat timing, and no capture cycle was simulated on the netlists.
- The grid's extra straps stand at the core's right edge only, where a drop was measured; the left edge keeps the
  pattern, and its cells stand up to 8.1 um from a VSS strap (run top_018).

## Building and testing

You need the sign-off command `signoff`, whose SIGNOFF PASS alone signs a level off, and the synthesis, router,
simulator and equivalence tools that `tools/README.rst` lists with their versions. The flow also uses OpenROAD,
Yosys, Verilator, KLayout and Python 3.11 or newer with NumPy and pytest, and reads the ASAP7 platform from
`/opt/orfs/flow/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: model tests, unit benches, the testbench in both simulators, the sign-off command's lock, design, bench, coverage and mutant checks, the tile's flow through placement with its checks, equivalence, and the early checks of both levels |
| `make signoff` | both levels from the sources to GDS, built once for 1.0 GHz, the sign-off command on each at both grades, then the project's own checks of the targets that the command does not measure, at both grades |
| `make release` | all four configurations again under the release bars, after `make signoff` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/`, the functional SDC once for each grade, with a manifest that says which files and figures belong to each grade |

A top's sign-off reached 30.8 GiB (run top_018), so you should run it with nothing beside it. `make signoff` took
about three hours on eight threads. Every result goes
to `build/`, which is never committed.

The documents are in `doc/`: the specification, the interface and register map, the integration notes for the
chip team, the design review, both floorplans, verification, the target checks and the release notes.
