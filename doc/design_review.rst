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
     - Frames carry ``sof``. The tiles' nodes leave reset one ring edge after the top's node, on the edge at which
       the top's node takes its first word, so tile 0 sees every word from that one on. The core reset releases the
       top's input stage and the tiles one cycle after the rest of the top.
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

Release 2.0
-----------

Release 2.0 adds the 1.0 GHz speed grade. Its plan was reviewed before the grade was built, which gave the rows G1
to G5, and the specification as changed for the grade was reviewed again, which gave the rows R1 to R6. These ids
belong to this table and not to the rows of the same names above. Fixes that rest on measured figures take them
from the trial at 1.000 ns (runs tile_009 and top_017). ``make signoff`` on a clean clone of commit ``51e6c6f``
with an empty build folder ran every sign-off configuration and target check named in the last column, and each
passed at both grades (runs tile_010 and top_018).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - At 1.000 ns the tile's worst path, ``pair_last_out`` through the table selection, subtraction and squarer
       into the branch metric register, falls from +128.9 ps to about -76 ps, and the lead-in slicer from +105.2 ps
       to about -100 ps at placement. Moving logic between registers cannot recover this. The slicer is a recurrence
       of one step per stage like the add-compare-select loop. Moving the table selection back widens the pair
       register by about 900 flops (300 um2) against about 10 um2 of room, and moving it forward lands in the
       add-compare-select stage, itself projected at -13 to -42 ps.
     - serious
     - No retiming and no RTL change. The tile closes by cell choice, sizing and placement, and a trial at
       1.000 ns recorded the SLVT count, hold cells and area before the grade was built.
     - Run tile_009, the trial. At placement every class of path met, the worst being the pair stage at +39.7 ps,
       with add-compare-select at +119.3 ps, the lead-in slicer at +62.5 ps and the branch metric at +82.9 ps. The
       routed tile gave +38.2 ps in the flow and +45.1 ps setup and +6.2 ps hold in sign-off, with SLVT on 3.6% of
       instances and cells at 58.36% of the core with 1,093 hold buffers (R1 brings this under 58%). Also the tile's
       1.0 GHz sign-off (``mlse_tile_1ghz``) in ``make signoff``.
   * - G2
     - The top's VSS drop, 1.315% at 255.1 mW, grows to 1.585% with the clock alone and to 1.644% at the 318.9 mW
       cap, above its 1.6% share. The M8 and M9 straps cannot take more, because they are already at their widest,
       eight pairs to a bump pitch.
     - serious
     - The 1.0 GHz limits share the 2.4% as 0.7% in the tile, which is projected at 0.54%, and 1.7% in the top.
       Any strap added for the top goes where R4 places it.
     - ``ir`` of ``mlse_tile_1ghz`` and ``mlse_top_1ghz``, and ``check-ir-drop`` in ``make check-targets
       GRADE=1ghz`` (3% at 1.25 times full load, both levels added)
   * - G3
     - Folding the slip counter into the RTL adds ``rtl/top/mlse_top_slip_counter.sv``, which the locked bench file
       list did not name. ``make bench`` and the latency check would then stop at elaboration while sign-off's own
       bench still passed.
     - serious
     - The locked list names the counter, its checker and the bind.
     - ``make bench`` (24 of 24 runs pass with the checker bound) and ``check-latency``
   * - G4
     - The locked files now include some that no earlier release commit holds, so an earlier release rebuilt at its
       commit would fail sign-off's ``lock`` check.
     - minor
     - An earlier release is built and signed off in a clean clone of its commit, where no locked files stand beside
       the checkout and the check does not apply.
     - Run top_018, Earlier releases in a clean clone: the lock check did not apply at ``4189f7a``, ``0244900`` and
       ``def5b4b``, and ``make signoff`` from an empty build folder passed at ``def5b4b`` (release 1.2, building
       release 1.1's layouts with their DEF checksum) and at ``4189f7a`` (release 1.0), each with every figure of
       its record.
   * - G5
     - The top's constraints bounded the crossings with a literal 1205 ps. At 1.000 ns a Gray bit could arrive
       1.15 ns late while the next change follows 1.0 ns after the last, so the bound no longer proves that a read
       returns the count from before or after the last slip.
     - minor
     - Every figure derived from the period is set in the grade file (``constraints/grade_1ghz.sdc`` or
       ``constraints/grade_830mhz.sdc``) as ``core_period``, ``equalizer_delay``, ``fec_delay``,
       ``tile_port_delay`` and ``core_crossing_bound``.
     - ``crossings`` and ``slack`` of ``mlse_top_1ghz`` and ``mlse_tile_1ghz``
   * - R1
     - One layout for both grades makes the specification's own 830 MHz grade depend on closing 1.0 GHz. The tile
       stood at 57.93% of its 14,137 um2 of rows (run tile_007), 9.9 um2 below 58%, and the swaps and hold cells of
       the faster clock could push it over, leaving the 830 MHz grade short of a target that release 1.2 meets.
     - serious
     - The trial measured the cost. With hold repair limited to the endpoints that miss, the delay cells fell from
       1,093 to 436 and the 1.0 GHz tile's cells fill 57.99% of the core (run tile_009), so one layout meets 58%
       and serves both grades. The margin, about 1.5 um2, is small and remains a weakness of the release.
     - ``check-utilization`` in ``make check-targets``
   * - R2
     - The grade reached the sign-off configurations but not the project's own checks. The 830 MHz top
       configuration, ``design.json`` and the power and flat-timing checks read the top's functional constraints
       without a grade file and stopped on the missing ``core_period``. With one added, the bench still ran at
       1.205 ns and ``make check-targets`` read only the 830 MHz sign-off runs, so the 1.0 GHz drop would be scaled
       by about 264.6 / 318.9 = 0.83 and read 2.11% on VSS where it is about 2.54%, and flat timing could not
       judge 1.0 GHz at all.
     - serious
     - ``power_states.py`` and ``check_flat_timing.py`` take ``--grade``, which sets the bench period (1.000 or
       1.205 ns) and reads the grade file ahead of the functional constraints. ``make check-targets`` runs at
       ``GRADE=1ghz`` and ``GRADE=830mhz``, each on that grade's sign-off runs and into ``build/targets/GRADE``.
     - ``make signoff``, which runs ``make check-targets`` at both grades
   * - R3
     - The top's 1.7% share rests on the 318.9 mW cap (1.316% times 318.9 / 254.78 gives 1.647%, 0.053 points
       under the share), but nothing measured the cap. If the speed cells add 8% rather than the 4% allowed, full
       load reaches about 332 mW and the top's drop 1.71%.
     - minor
     - ``signoff/mlse_top_1ghz.toml`` holds a ``power_mw`` goal of at most 318.9, and ``check-power-states`` at
       1.0 GHz is given ``--full-max-mw 318.9``.
     - ``goals`` of ``mlse_top_1ghz``, and ``check-power-states`` in ``make check-targets GRADE=1ghz``
   * - R4
     - The plan put the top's worst drop point at the right end of the right leg and aimed added straps there. The
       measured worst VSS point is a clock buffer of the input stage beside the notch's left edge, so straps at the
       right leg would leave 1.647% there, 0.053 points under the share.
     - minor
     - The specification names the worst points of release 1.2's top (run top_016), VSS at (325.6, 307.8) um beside
       the notch's left edge and VDD at (486.3, 163.4) um below the notch, and any strap added at this grade goes
       around them.
     - ``ir`` of ``mlse_top_1ghz``
   * - R5
     - The projection table gave the top only ``eq_sample`` at about +72 ps, the one path that gets budget back,
       while register-to-register and tile boundary paths lose the full 205 ps and the ``fec_*`` paths 105 ps. For
       the tile it took the slicer and add-compare-select figures from release 1.0's placement with ideal clocks
       (run 002), although the signed-off tile's worst path, +128.9 ps (run tile_008), bounds every path at about
       -76 ps.
     - minor
     - The trial timed every class of path at 1.000 ns on the 1.0 GHz build itself rather than re-timing the
       earlier databases. At placement the top met with input staging at +194.0 ps, the gearbox at +96.7 ps, tile
       inputs at +325.8 ps and output ports at +240.9 ps, and its routed sign-off gave +65.0 ps setup and +8.3 ps
       hold.
     - runs tile_009 and top_017
   * - R6
     - The interface page, from which the testbench is written, gave ``core_clk`` at 830 MHz (1.205 ns) only. A
       bench written from it had no 1.0 GHz period, and its timing statements, such as a commit taking 3 or 4 ring
       cycles, did not say that they hold at 1.000 ns.
     - minor
     - The interface page gives ``core_clk`` for each grade and states that its timing holds at both periods.
     - ``bench`` of ``mlse_top`` and ``mlse_top_1ghz``, whose design files run the bench at 1.205 and 1.000 ns
