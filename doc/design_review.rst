Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it. Each row gives the
failing case, its severity, the fix that the specification now holds, and the bench run (``tb/``, by its
``+test`` name) or flow run (``runs/``) that covers it. A second reading of the plan added the rows S1 to S5, and a
review of the power grid that was redesigned for full load added the rows G1 to G7, and a review of the delay banks
of release 1.1, before their RTL was written, added the rows B1 to B8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Word N is cut when N+1 arrives, but by then N-1, which holds tile 0's lead-in, has left the delay register,
       so tile 0 decides from wrong lead-in samples at both rates.
     - serious
     - A LEAD-sample register keeps the last LEAD samples of N-1 for one more cycle, with two register hops across
       the die.
     - ``workload`` and ``half_rate`` against the model, tile 0's first decisions included
   * - R2
     - The first word after reset takes tile 0's lead-in from unwritten flops, and the last word of a burst takes
       tile 7's tail from a stale word.
     - serious
     - Each word carries its neighbours' valid bits, and a neighbour that was not valid gives zero samples, in the
       model too.
     - ``burst_edges`` and ``core_reset``
   * - R3
     - With thresholds at plus and minus h0 on the raw sample, h = (1, 0.5, 0.2), a = +1 after two -3 gives
       y = -1.1 h0, so the pair is {-3, -1} and the true level is not a state.
     - serious
     - The pair is chosen from ``z = y - h1*t(j-1) - h2*t(j-2)`` with tentative levels from a slicer chain that
       runs ahead of the trellis.
     - ``noiseless`` at the largest supported taps, with zero decision errors
   * - R4
     - The stated 475 by 238 um box cannot hold its own floorplan: the right leg needs 123 um against 119 um.
     - serious
     - The box is derived from the tile size, the channels and each band's width, and fixed at RTL freeze.
     - floorplan check in CI and the top's first global route (``runs/``)
   * - R5
     - The top strip at the notch end carries about 450 sample nets against 400 for 10 um, and the bottom strip
       left of L3 644 against 600 for 15 um.
     - serious
     - Each band is sized from its worst cut with its repeaters, at least 14 um and 18 um for those two.
     - the top's global route congestion, with no overflow (``runs/``)
   * - R6
     - One step holds about 1,000 logic cells and the tile about 7,000 flops, 30,600 to 38,700 cells against the
       estimate of 25,000.
     - serious
     - WINDOW is set from the first synthesis, and the planned size is corrected if the tile is still off.
     - the trial synthesis record in ``runs/``
   * - R7
     - After an odd number of commits a ring reset clears the toggle, the core side sees 1 to 0 as a commit, and
       traffic runs on zero taps.
     - serious
     - Each core side synchronizes the ring reset, ignores the toggle while it is asserted, and takes its new
       level on release without a copy.
     - ``ring_reset`` (three commits, then a ring reset in traffic)
   * - R8
     - An automatic reload after a core reset takes 3 to 30 words, which leave with zero taps.
     - serious
     - The core reset sets the active registers to their reset values and clears ``cfg_loaded``, and no word is
       accepted until every running node is loaded by a commit.
     - ``core_reset``
   * - R9
     - The top node leaves ring reset two edges before tile 0, which then parses a data word as a header.
     - serious
     - Frames carry ``sof``, every ring node leaves reset on the same ring edge, and the core reset releases the
       top's input stage last.
     - ``ring_reset`` (reset in mid-frame, access in the first cycle after it)
   * - R10
     - Stopping tiles 4 to 7 at a change to half rate freezes WINDOW+5 windows, which later leave paired with
       wrong halves, and a commit to a stopped tile never completes.
     - serious
     - The top stops accepting words, drains the tiles, then stops their clocks; on return it restarts them and
       waits for ``cfg_loaded``. The rate travels with each word.
     - ``rate_change``
   * - R11
     - One M9 strap per bump column touches a VDD bump and a VSS bump, shorting the rails.
     - serious
     - Two straps per bump column and row, one per rail, each tapping only its own rail's bumps.
     - the top's grid and drop checks with the bumps as sources (``runs/``)
   * - R12
     - A per-word phase moves every word, so a rule that realigns on any change realigns on every word.
     - minor
     - The gearbox predicts each word's phase and realigns only on a mismatch while locked.
     - ``align``
   * - R13
     - Steps after the lead-in and in the tail need levels two steps back, which the survivors did not keep.
     - minor
     - Each state keeps its last two levels at every step.
     - ``noiseless``
   * - R14
     - A target that passes a taken frame on with count zero lets every later tile take it.
     - minor
     - Every node decrements the count, wrapping, so only one node sees zero.
     - ``ring_access`` (tile 0, tile 7 and a broadcast)
   * - R15
     - The bits of the last word before a gap wait in the residue without bound.
     - minor
     - Latency is defined in continuous traffic, and the specification states the hold-over.
     - ``workload`` latency figure
   * - R16
     - About 2,000 long top nets need 2,000 to 4,000 repeaters that the top's cell budget left out.
     - minor
     - Counted in the placed cell total and in each band's area.
     - the top's placement record in ``runs/``
   * - S1
     - The plan predicted the next phase as plus 6 at full rate and plus 8 at half rate, but a correct lock moves
       the boundary by 256 mod 10, so the phase goes 0, 4, 8, 2, 6 and four words in five would realign.
     - serious
     - The prediction follows the residue, ``P = (10 - R) mod 10``, which is plus 4 per full-rate word and plus 2 per
       half-rate word. The cases take phases from absolute bit positions in a continuous RS stream.
     - ``align`` and ``workload``
   * - S2
     - A slicer chain started from zero with h1 = 0.6 h0 can slice +3, -1, +3, -1 without end on a run of +1, so
       noise at a decided step removes the true level from the pair.
     - serious
     - Four slicer chains run through the lead-in, one from each previous level, and the one with the least
       accumulated error continues into the decided steps.
     - ``noiseless``; the case itself in ``tests/model/test_tile.py`` and as the first segment of the tile unit
       bench, where a single chain from zero fails and the four chains decide right. The model's comparison with a
       16-state detector (``model/README.rst``) puts the four chains at 1.6 to 5 times its error rate at
       ``sigma = 0.3*h0``, and shows no overall gain over a single chain from zero on noisy channels: the fix
       removes this failure, not the general cost of the reduced trellis
   * - S3
     - A ring reset at half rate is missed by the stopped tiles' core sides, which later take the cleared toggle as
       a commit and load default taps.
     - serious
     - The clocks of stopped tiles run during either reset and 16 core cycles after its release.
     - ``rate_change`` (ring reset at half rate, then back to full rate)
   * - S4
     - A commit written during a core reset has no defined outcome, and one reading leaves ``cfg_loaded`` low
       with the commit acknowledged.
     - serious
     - Each node synchronizes the core reset into the ring side and refuses commits while it is asserted, with
       ``write_error``; a pending commit is cancelled and the toggle realigned without a copy.
     - ``core_reset``
   * - S5
     - No port tells the equalizer which word is the first at a new rate, so words sent early are cut in half.
     - serious
     - The host holds ``eq_valid`` low from before the rate commit until ``STATUS`` shows the new rate and
       ``ready``. Words in between are dropped.
     - ``rate_change``
   * - G1
     - The top's 1.6% and the tile's 0.8% at full load sum to exactly 3% at 1.25 times full load, so the margin
       that the plan claimed does not exist, and the plan did not say at which supply the shares are taken.
     - moderate
     - The plan states the shares at both loads, that drops are taken at the typical corner's 0.7 V, and that
       neither level may spend all of its share.
     - ``scripts/check_ir_drop.py`` (``make check-ir-drop``), which sums both levels at 1.25 times full load
   * - G2
     - M8 runs only across and M9 only up, so the mesh is 1.25 ohm a square in each direction, not 0.63; with
       the tiles' 3.1 uA per um2 and the real feed, an interior bump drops 5.2 mV, not 1.3 mV.
     - serious
     - The estimate was corrected, and the grid is judged by the sign-off analysis at full load, not by the
       estimate.
     - ``top_012`` (grid trials at full load)
   * - G3
     - The bump column at x = 675 um overhangs the die edge and is left out, so a VSS bump near the right end of
       the right leg serves about twice the usual area, and the mesh there drops about 12 mV.
     - serious
     - No bump is assumed beyond the die edge. The corner is carried by the dense mesh and the tiles' own M7
       straps; its drop is the worst VSS point in the trials and is listed in the run record.
     - ``top_012``
   * - G4
     - The tile's 0.13% drop was taken at a fifth of full load and fed along whole M6 straps, while the top feeds
       them only at M7 crossings.
     - moderate
     - The tile is signed off at its full-load window, and the top's analysis carries the step from its M7 straps
       into the tile's M6 straps, which the M7 straps every 2.7 um over the tiles shorten.
     - ``tile`` sign-off ``ir`` at full load; ``top_010`` (breakdown by layer)
   * - G5
     - An M9 strap at x = 339.06 um and M8 straps at y = 170.31 um and 339.06 um would cross the notch or the die
       edge if the straps ran the whole box.
     - moderate
     - The grid generator keeps straps within the L-shaped core: the M9 strap at 339.06 um stops below the notch,
       and the M8 straps above it stop at the notch edge; sign-off's DRC judges the result.
     - ``drc`` of the top's sign-off run
   * - G6
     - In an 8 um channel the M5 straps of one rail, 10.8 um apart, can miss the channel, leaving that rail's rows
       there unconnected.
     - serious
     - The grid stage runs ``check_power_grid`` on both rails and stops on an unconnected rail, and sign-off's
       ``grid`` check judges every supply pin. Both passed on every grid trial.
     - ``grid`` of the top's sign-off run
   * - G7
     - The plan gave no estimate for the top cells' own path from M6 down to the M1 and M2 rails.
     - minor
     - The sign-off analysis includes every top cell; the breakdown by layer gives that step.
     - ``top_010``
   * - B1
     - The banks add about 372 um2 and remove 135 um2 of inverters, which leaves the tile at about 58.5%
       utilization unless at least 66 um2 of hold buffers go, and the write path still runs between differently
       gated clock branches.
     - serious
     - The banks are adopted only with the tile's placed and routed utilization within 55% to 58%, measured on
       the trial and at sign-off.
     - ``tile_006`` (trial placement and route), ``check-utilization``
   * - B2
     - 273 clock gates load the tree on every edge, idle included, and the plan gave no idle or half-rate share.
     - serious
     - A bank gate in front of the rows was tried and dropped, because the tree builder sized the row gates up to
       balance the longer path, which cost more area than the tile had (``tile_006``). The row gates stay on the
       core clock, and the three states are measured on the new layouts: the idle share is far inside its 15%.
     - ``tile_006``, ``check-power-states``
   * - B3
     - ``busy`` was described as the valid bits of the stages that write or read a bank, which gives the wrong
       set; a pointer built from that reason misses an edge for a lone window.
     - minor
     - The plan states that ``busy`` holds on every edge from a value's write to its read, and why
       ``valid[0]`` to ``valid[WINDOW+2]`` gives that.
     - ``burst_edges``, ``window_edges``
   * - B4
     - "The same one-hot decode" could be read to include ``busy``, which would zero the decision's reads after a
       lone window.
     - minor
     - The row gates and the read multiplexer use ``p_m == row`` alone.
     - ``burst_edges``
   * - B5
     - The pipeline table put the reliability register at ``j+5``, which gives other delays and sizes.
     - minor
     - The table lists ``j+5``, ``j+6`` and ``j+7`` apart.
     - ``workload``
   * - B6
     - The assignment of symbols to banks held only at ``WINDOW`` 24, and at ``WINDOW`` 22 symbol 15 waits one edge.
     - minor
     - The plan gives the delay ``(WINDOW+10)/2 - s`` and keeps a one-edge wait as a register.
     - tile unit bench at ``WINDOW`` 22 to 28
   * - B7
     - One gate per bank pointer duplicated one enable 21 times.
     - minor
     - One pointer gate clocks every bank's pointer: 253 gates per tile.
     - ``tile_006``
   * - B8
     - Dropping ``busy`` from a row gate's enable, forcing the pointer gate's enable to 1, or dropping the core
       reset from it changes no port, so such mutants survive the bench.
     - minor
     - Such an enable only saves power. Sign-off's mutation check replaces a mutant that a proof shows to change
       no output, and the bars allow for the rest.
     - ``mutants`` of the tile's sign-off run

Release 1.2
-----------

Release 1.2's phase-slip counter was reviewed twice before its patch was written. The first reading of the plan
dropped an earlier idea, a reliability register in the tile, and gave the rows E1 to E5 and S1 to S5, of which E2,
E5 and S1 to S5 apply to the counter. A second reading, of the specification as written, gave the rows C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2
     - Both locked benches read ``tests/cases/`` from the project's root, release 1.1's ``ring_access`` reads 0x05
       as unlisted, and each bench list already holds twelve runs, so the ECO's cases would never be read.
     - serious
     - The ECO's cases are in ``tests/cases/eco1/``, and ``designs/mlse_top_eco1.json`` has its own list, in which
       each ECO run takes the place of the release 1.1 run that it extends.
     - ``bench`` of the ECO's sign-off run
   * - E5
     - The crossing list, the flat-timing script and the crossing-end check read one list by a fixed path, so the
       ECO's registers could be added only by breaking release 1.1's checks.
     - serious
     - Scripts take their inputs from make variables whose defaults are release 1.1's, and the ECO's targets pass
       its own.
     - ``make check-targets`` (release 1.1) and ``make check-targets-eco1`` (release 1.2) at one commit, and
       ``make test-targets``; ``make signoff`` runs the latter's checks
   * - S1
     - Release 1.1's final top fills every gap of its rows, and the frozen placement counts a removed cell, so no
       new cell can land.
     - serious
     - Fill is listed under ``except`` with its reason, and the goals hold every other start cell unmoved.
     - ``frozen`` and ``goals`` of the ECO's sign-off run
   * - S2
     - A counter behind a gate enabled only by the slip keeps its count through a core reset, and the gearbox's
       realign term stays high in the idle cycles after a locked word.
     - serious
     - A slip is an accepted word that realigns an aligned gearbox, and the gate's enable includes the core reset.
     - ``eco1/core_reset``, ``eco1/align``
   * - S3
     - From count 2 (Gray 0011) a core reset clears two bits at once, and a read during it decodes to 1 or 3.
     - serious
     - Reads return 0 while ``core_in_reset`` is 1, and an assertion bound to the counter checks that the Gray
       register changes in at most one bit per core cycle outside the reset.
     - ``eco1/core_reset``; the assertion, bound to the counter in every run of ``make bench-eco1`` and in the
       counter's unit bench (the sign-off's own bench takes no bind into the design); the counter's unit bench
   * - S4
     - A bench run reaches at most about 2,000 slips, so a saturating count could never be tested.
     - minor
     - The count wraps modulo 2\ :sup:`16`, and a unit bench drives more than 65,536 slips through the
       synchronizer.
     - the counter's unit bench
   * - S5
     - The power, target and scan-shift scripts read the top's sign-off folder and newest netlist by default, so
       they would judge release 1.1's top.
     - serious
     - Make passes the ECO's outputs to them through variables.
     - ``make signoff``, through ``check-targets-eco1``, ``check-unknown-eco1`` and ``scan-shift-eco1`` (run top_016)
   * - C1
     - A core reset of two core periods gives ``core_reset`` for one core cycle. Most ring edges then miss
       ``core_in_reset``, and a ring edge between the Gray bits' arrivals reads 0010 after a count of 2 (0011),
       so the read returns 3.
     - serious
     - Release 1.2 asks for a core reset of at least 30 ns, three ring periods (``integration.rst``, Resets), for
       which ``core_in_reset`` reaches its first stage before the first cleared Gray bit and stays 1 until every
       bit has settled.
     - the counter's unit bench, resets at swept ring phases
   * - C2
     - The read in the first cycle after a core reset ends always sees ``core_in_reset`` at 1 and returns 0, so it
       cannot tell a cleared count from one that survived the reset, nor a read path without the mask.
     - moderate
     - After that read, the case polls ``STATUS`` until ``core_in_reset`` is 0, reads 0, then commits, aligns,
       drives slips and reads their number. The unit bench times reads against the mask cycle by cycle.
     - ``eco1/core_reset``, the counter's unit bench
   * - C3
     - The frozen placement excepts only fill, but the changed read path replaces some of release 1.1's cells in
       the ring node's data path, so the check would fail.
     - moderate
     - The cells that the ECO removes are listed under ``except`` with their reason, and a goal bounds their number.
     - ``frozen`` and ``goals`` of the ECO's sign-off run
   * - C4
     - The scan figures extended release 1.0's chains (8,264 a tile, 75,380 in all), not release 1.1's.
     - moderate
     - The figures are release 1.1's (8,343 a tile, 76,012 in all) and 76,076 for release 1.2.
     - scan shift run on the ECO's netlists
   * - C5
     - The first read after a ring reset was said to include the slips during the reset, but a slip just before the
       reset ends reaches the first stages up to 1.205 ns later.
     - minor
     - The read returns every slip whose word reached the gearbox at least three ring cycles before its data word,
       and the case keeps its slips that far ahead.
     - ``eco1/ring_reset``
   * - C6
     - The spine was said to carry 336 nets, but release 1.1's global route shows 446 at its narrowest cut, so the
       Gray wires leave 18 of 480 tracks, not 144.
     - minor
     - The plan gives 462 of 480, and the ECO's global route is checked for overflow in the spine.
     - the ECO's run record
