Verification
============

The detector is verified at the ports of ``mlse_top``. A self-checking testbench (``tb/mlse_top_tb.sv``) drives
sample words and ring frames from a list of operations and compares every RS symbol that leaves the design with the
reference model (``model/``). The runs are written by ``model/gen_cases.py`` into ``tests/cases/`` in the format that
``tests/cases/FORMAT.rst`` gives. Two scripts of the project cover what the bench cannot see: a four-state
simulation of the control outputs after reset, and a shift simulation of the scan chains of a netlist.

Running the checks
------------------

You regenerate the runs and check that the committed files match the generator with::

    python3 model/gen_cases.py
    python3 -m pytest -q tests/model

You run every bench run in Verilator and in the four-state simulator with ``make bench``
(``scripts/run_bench.sh``), or a few of them by name (``scripts/run_bench.sh align noiseless``). The script builds
the bench from ``tb/mlse_top_tb.f``, which binds the slip counter checks into the design (see `Slip counter
checks`_), and passes the core period in ``BENCH_PERIOD_NS`` to the bench (1.205 ns unless you set it). ``make
test-model`` runs the model tests and ``make test-units`` the unit benches. The sign-off command runs the same bench
on the RTL, without the bound checks, and its coverage and mutant checks, each into its own folder::

    signoff run signoff/mlse_top.toml --only bench --out build/signoff/verif_bench
    signoff run signoff/mlse_top.toml --only coverage --out build/signoff/verif_coverage
    signoff run signoff/mlse_top.toml --only mutants -j 4 --out build/signoff/verif_mutants

The two scripts of the project are run from the repository's root::

    scripts/check_unknown_outputs.sh
    scripts/scan_shift.sh mlse_tile
    scripts/scan_shift.sh mlse_top

Each script prints its progress and ends with a line ``N passed, N failed``. It exits with a nonzero status when
anything failed, could not run, or gave no result.

Speed grades
------------

The bench takes the core period from ``+period_ns``, so one bench serves both grades. Each grade has its own design
file (``design.json`` and ``designs/mlse_tile.json`` at 1.205 ns, ``designs/mlse_top_1ghz.json`` and
``designs/mlse_tile_1ghz.json`` at 1.000 ns), from which the sign-off command runs the bench at that period, so each
grade's whole sign-off run checks the bench and the gate-level simulation at its own clock, and takes power and drop
from activity at that clock. The runs check cycles, not times, apart from the ring's and the resets' fixed
durations, which hold at both periods. The coverage and mutant checks do not depend on the grade, so CI runs them
once a level, with the 830 MHz configurations, and holds the 1.0 GHz configurations to the lock and design checks.
``make check-targets GRADE=1ghz`` and ``GRADE=830mhz`` run the latency and power runs at each grade's period.

Bench runs
----------

Every run starts from both resets, released together, and loads the configuration over the ring before the first
word, unless the run tests what happens before that. The tiles share their taps, and tile ``k`` takes a noise scale of
``2 + k`` and an offset of ``3k mod 7``, which keep the reliabilities below saturation, where they show small changes
of the path metrics. The bench checks these in every run:

- every RS symbol, in order, against the model: data, least reliability and weakest bit index, segment by segment,
  with the prefix and "don't care" rules of the case format,
- that the symbols of one word leave in one cycle, and that no symbol is missing or left over at the end,
- that ``fec_valid`` is a thermometer code, that every lane that is not valid is zero, that no ``fec`` output is
  unknown after reset, and that ``fec_valid`` is low from eight cycles into a core reset,
- that every ring word comes back on ``ring_out`` nine ring cycles later, a header with ``hops`` less nine, the data
  word of a taken read as a known value, and an idle word as zero,
- the expected value of every ``READ`` and ``POLL``, and the number of accepted words. A read that does not wait
  is checked when its data word comes back,
- a watchdog sized from the run's operations.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives and checks beyond the above
   * - ``workload``
     - 1,100 back-to-back words at full rate with noise (sigma 3). Measures throughput over whole five-word
       periods, the worst latency in continuous traffic and the full-load window (below), which must last at least
       1,000 core cycles, and gives the activity for power. Two words before the first commit must be dropped.
   * - ``half_rate``
     - Half rate from the first commit: 64-sample words, gaps of one to three cycles, a one-word burst and a phase
       slip of seven bits. ``SLIP_COUNT`` after the first alignment and after each group of slips (see `Slip
       counter`_).
   * - ``idle_ring``
     - No traffic. 48 writes of random values to random registers of random tiles, each read back through the
       masks of the register map, with the top's ``STATUS`` and ``LOADED`` between them.
   * - ``ring_access``
     - The register map of ``interface.rst`` at the top, tile 0 and tile 7 (see `Register map`_), then unused bits,
       broadcast writes and reads, hop counts past the last node, a commit of one tile, a shadow write and a commit
       while a commit is pending (``write_error``, then write 1 to clear), the top's commit, idle words between a
       header and its data word, a header in place of a data word, and a data word without a header.
   * - ``core_reset``
     - A core reset in traffic, a commit refused while the core is in reset, a ring access in the first cycle
       after the release, words dropped until the reload, then traffic again from the untouched shadows. A second
       core reset in traffic clears ``SLIP_COUNT``.
   * - ``ring_reset``
     - Three commits, then a ring reset in traffic that cuts a frame after its header. Traffic goes on with the
       active registers through the reset, the shadows read their reset values after it, and a broadcast commit
       works. Then a ring reset of one ring cycle in traffic, with every tile's commit toggle set, so that each
       core side sees the toggle and the reset fall in one cycle. Traffic must go on in the committed settings.
       Slips before and during two ring resets, which leave ``SLIP_COUNT``.
   * - ``rate_change``
     - Full to half rate and back with traffic before and after, and valid words sent through each change (see
       `Rate changes in traffic`_), a ring reset at half rate, and a commit to a stopped tile that stays pending
       until the tile's clock returns. ``SLIP_COUNT`` is kept through both changes.
   * - ``align``
     - Lock rising late, phases 10 to 15 taken as no lock, a phase slip while locked, lock low while aligned, gaps
       in traffic, and a new phase in every word. ``SLIP_COUNT`` after each kind of word that is not a slip, after
       slips back to back and with gaps, and in a read that meets a slip.
   * - ``noiseless``
     - The largest taps of the supported range (h0 22, h1 13, h2 6, nl of plus and minus 2) without noise. Every
       decided symbol must also equal the symbol sent.
   * - ``commit_traffic``
     - A broadcast commit of new taps while words flow. The words from the first one accepted after the commit
       frame is queued until a bound past the latest copy are "don't care", and every other word must match the
       model with the old or the new settings.
   * - ``burst_edges``
     - The first word after the load alone, then bursts of one to six words with gaps, so that lead-ins and tails
       come from words that were not valid and must be zero samples. Then two rounds of windows chosen for faults
       inside a tile, each tile with settings of its own (see `Faults inside a tile`_).
   * - ``window_edges``
     - Windows chosen so that their decisions depend on the edges of the trellis (see below): 192 words for the
       lead-in and 54 for the last step, 656 chosen windows in all.

The twelve runs took 12.5 seconds of simulation together in the sign-off run ``bench_top``, against the
command's budget of 40. ``ring_access`` (2.6 s), ``burst_edges`` (1.8 s) and ``idle_ring`` (1.5 s) take longest,
because every ring cycle costs eight core cycles of the whole design. The figures come from ``workload``:

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - ``symbols_per_cycle``
     - 128.00
     - at least 127.5
   * - ``latency_cycles``
     - 37
     - at most ``WINDOW + 14`` = 38
   * - ``window_symbols``
     - 24
     - \-
   * - ``full_load_from_ns``
     - 1603.252
     - \-
   * - ``full_load_to_ns``
     - 2885.372
     - \-
   * - ``full_load_cycles``
     - 1,064
     - at least 1,000

Full-load window
----------------

The power at full load is measured over a window of steady traffic in ``workload``, in which every tile takes a
window and the gearbox sends symbols in every cycle. The bench opens the window at the first core edge that
samples a valid word while ``fec_valid[0]`` is 1, so that every pipeline stage holds a word, and closes it at the
first edge after that which lacks either. It prints ``FIGURE full_load_from_ns`` at the opening and
``FIGURE full_load_to_ns`` and ``FIGURE full_load_cycles`` at the close, as ``$realtime`` in the bench's
timescale of 1 ns, so that the sign-off power check can name the first two as its window. The window opens 36
cycles after the first of the 1,100 words and closes with the last, which gives 1,064 cycles (1282.1 ns). The
other runs print their window as a plain line, and ``half_rate`` gives the half-rate power its window in the same
way.

``scripts/power_states.sv`` opens and closes its dump on the bench's own two events rather than on a condition of
its own, so the power harness and sign-off weigh the same cycles. ``scripts/power_states.py`` fails when the
window of its ``workload`` run differs from the three figures that the same run prints. Both simulators give the
same figures on the RTL, and so did the harness's own run on the tile's routed netlist and the top's placed one
(1603.252 to 2885.372 ns, 1,064 cycles). A copy of the harness that opened its dump one cycle late failed that
check.

Register map
------------

``ring_access`` checks every row of the register map in ``interface.rst`` at the top, tile 0 and tile 7. The
generator holds the map as a table of its own (``TOP_MAP`` and ``TILE_MAP`` in ``model/gen_cases.py``), and
``tests/model/test_cases.py`` compares it with the document's tables, address by address, in width, reset value
and access. The run first reads every listed address and six unlisted ones after both resets, then writes every
RW field in four passes and reads all of them after each pass: all ones in rising address order, a pattern of
distinct values (``0x25`` times the field's place) in falling order, its complement in rising order, and all
zeros. A write that lands on a second register shows in one of the two pattern passes, whichever order puts the
second register first. It then writes all ones to the read-only registers, ``COMMIT`` with bit 0 clear and the
unlisted addresses, and reads them all again. The 316 reads of these passes do not wait, so that every frame
takes two ring cycles. At the top the unlisted addresses include 0x06, next to ``SLIP_COUNT``.

Rate changes in traffic
-----------------------

``interface.rst`` asks the host to hold ``eq_valid`` low from the commit of ``RATE`` until ``STATUS`` shows the new
rate. ``rate_change`` breaks that rule in both directions to show that the design drops what it must. The host
writes ``RATE``, sends ten more words at the old rate, and writes ``COMMIT`` without waiting. The ``SENT``
operation then drives idle cycles until the commit's data word has entered the top's node. Ready falls about four
core cycles after that edge, when ``SENT`` returns. Three idle cycles later the host sends 16 locked words with
random phases, which must all be dropped, and then 48 unlocked words. Any locked word that the design took would
give symbols and fail the run. The unlocked words cover the moment at which ready rises again, so the design takes
some of them at the new rate, but the gearbox, which the change cleared, drops their bits. The host then polls
``STATUS`` with ``eq_valid`` low, and the traffic at the new rate must match the model, including tiles 4 to 7
after the return to full rate and the commit to tile 5 that was pending while it was stopped.

The locked words end 24 cycles after the data word entered. They rely on ready staying low at least that long,
which the drain of ``TILE_LATENCY + 4`` = 33 cycles and the settle of four give in both directions. The
specification fixes neither length, so a design with a shorter drain, which ``plan.rst`` would allow at half to
full rate, could fail this run without breaking the interface. In the present RTL ready stays low for 40 cycles,
and a trial run with the locked words moved 45 cycles later failed on their symbols.

Windows at the edges of the trellis
-----------------------------------

Random traffic rarely reaches two parts of a tile. The lead-in chain choice matters only where the four slicer
chains disagree, and the last trellis step matters only where the two survivors still differ in a decided step,
which the model showed in none of 2,000 windows at the workload's taps and noise. ``window_edges`` therefore
chooses its windows with the model. For each window the generator injects one fault into the model and keeps random
samples only once that fault changes a decided bit or a reliability of the window. The faults are:

- a lead-in range test that fails for a small positive residual, for every lead-in step, chain and level (64),
- the last slicer taking its first-tap term from the wrong level, both ways (2),
- bit 7 of one branch metric of the last step set or cleared, for each state, predecessor and third-tap option (16).

Each tile meets every fault once. The tiles take wide settings here, which together set every bit of the noise
scale and the offset and include a zero noise scale, under which every reliability equals the offset and the weakest
bit index is decided by its tie rule. Words take turns so that neighbouring windows never share a chosen sample: odd
tiles, then tiles 2, 4 and 6, then tile 0, whose lead-in lies in the word before. The lead-in block runs random
symbols through h0 16, h1 8, h2 16 with noise (sigma 6). The last-step block holds one symbol for 18 steps through
h0 24, h1 -24, h2 4, which keeps both survivors apart, and ends each window in six random samples. Both channels lie
outside the supported range, where the decisions are still specified, so the run's decisions are compared with the
model only. The decision errors that the bench reports for it against the sent symbols have no meaning.

Faults inside a tile
--------------------

The tile's sign-off counts mutants with the top's bench alone at a release, where its own bench
(`The tile's own testbench`_) does not count, and the tile's configuration (``designs/mlse_tile.json``) runs
every top run but ``window_edges``. The second part of ``burst_edges`` therefore carries the tile bench's windows
through the top. It reads the settings and windows of that bench's ``datapath`` run from ``tests/cases/tile/``,
asks the tile bench's fault model which window changes a decision or a reliability under which fault, and picks
segments until every fault has two windows. Each picked segment gives one tile its settings, mostly outside the
supported range, and its windows go into the words in turns, as ``window_edges`` places its own. Twelve segments
and the settings of the search below fill two rounds of eight tiles, each round with its own commit and six words.

Note that the top sees a reliability only as the least of an RS symbol's ten, so a window that changes one
reliability alone may leave every output as it was. The tile bench's branch fault also squares the error with bit 0
cleared, while the mutant it stands for clears that bit in one factor of the square only, and none of its windows
changed an output of the top. The generator therefore searches for that fault itself, with the factor cleared, in
held-symbol windows as ``window_edges`` does, and keeps two windows in which a decided bit changes.

Coverage
--------

All runs together reach every line and every branch of the RTL but one, which no input reaches. It is excluded in
``signoff/mlse_top.common.toml``, which both grades' configurations of the top include, with its reason, which takes the line and both of its arms out of the count.

.. list-table::
   :header-rows: 1

   * - sign-off run
     - lines
     - branches
     - not reached
   * - ``verif_coverage``, eleven runs, no exclusion
     - 100 % (496 of 496)
     - 99.5 % (194 of 195)
     - ``mlse_trellis.sv:199``, the saturation of a lead-in chain's error sum at 255
   * - ``verif_coverage``, twelve runs, with the exclusion
     - 100 % (495 of 495)
     - 100 % (193 of 193)
     - \-
   * - ``bench_top_coverage``, the present twelve runs, with the exclusion
     - 100 % (495 of 495)
     - 100 % (193 of 193)
     - \-
   * - ``bench_tile``, the tile with both benches, no exclusion
     - 100 % (255 of 255)
     - 99.1 % (106 of 107)
     - the same saturation, which the tile's configuration does not exclude

The lead-in adds at most four errors of 63 at ``WINDOW`` 24, so its sum stays at or below 252 and never
saturates. The clamp acts only at ``WINDOW`` 28.

Mutants
-------

The mutant check draws 30 mutants over all modules and 20 in control logic from the RTL's text, so the draw stays
the same while the RTL does not change. The first sign-off run with the eleven runs (``top_mutants_trial``) left
five survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - mutant
     - change
     - answer
   * - 5
     - last slicer of tile 1 (step 23), bit 0 of the negated previous level stuck at 0
     - killed by ``window_edges`` (last slicer faults)
   * - 24
     - last step of tile 5, bit 7 of branch metric 1 (state 0, predecessor 0, option 1) stuck at 1
     - killed by ``window_edges`` (last-step branch faults)
   * - 26
     - lead-in step 2 of tile 5, chain 1, level -1: bit 7 of the residual inverted in the range test
     - killed by ``window_edges`` (lead-in range faults)
   * - 100
     - tile 6, enable of the output stage's clock gate stuck at 1
     - no test: the output register then loads zeros in every idle cycle instead of holding the zeros it loaded
       after the last window, so no output changes. It costs only clock power
   * - 108
     - tile 1, the same enable's valid terms stuck at 1
     - no test, as mutant 100

.. list-table::
   :header-rows: 1

   * - sign-off run
     - all modules
     - control logic
     - survivors
   * - ``top_mutants_trial`` (eleven runs)
     - 27 of 30
     - 18 of 20
     - 5, 24, 26, 100, 108
   * - ``verif_mutants`` (with ``window_edges``)
     - 30 of 30
     - 18 of 20
     - 100, 108
   * - ``bench_top_mutants`` (the present runs)
     - 30 of 30
     - 18 of 20
     - 100, 108

The bars are 26 of 30 and 14 of 20. The sign-off command could not prove mutants 100 and 108 equivalent because the
design is too large for its proof, so they count as survivors.

A second draw (``--seed 2``, sign-off run ``verif_mutants_seed2``) shows how the bench fares on mutants that it was
not tuned to. It caught 27 of 30 and 18 of 20. Its first run, before ``window_edges`` took its wide settings, also
left mutant 4 (an offset bit that no run set) alive, which led to those settings. The present runs
(``bench_top_mutants_seed2``) leave the same five survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - mutant
     - change
     - why it survives
   * - 2
     - gearbox lane 4, weakest bit, bit 0 of the left value stuck at 1 in the pair compare that picks the value
     - equivalent: it changes the pick only between two equal values
   * - 3
     - tile 0, step 5, branch metric 2, bit 4 of the square stuck at 1 (the metric rises by 4)
     - no run has a window whose decision hangs on that change
   * - 27
     - tile 6, step 12, branch metric 7, one bit of the range test for a small negative error inverted
     - as mutant 3; the ``window_edges`` of the eleven-run draw's fix caught it by chance, the present one does not
   * - 92
     - gearbox, enable of the upper lanes' minimum register gate stuck at 1
     - only clock power: the upper lanes it loads are not valid at half rate
   * - 94
     - rate controller, bit 1 of the drain counter inverted
     - the drain keeps its 33 cycles and the settle after a rate change grows from 4 to 6, which the
       specification leaves free, because the host polls ``ready``

Control outputs after reset
---------------------------

``scripts/check_unknown_outputs.sh`` runs ``tests/unknown/unknown_outputs_tb.sv`` in the four-state simulator,
through the simulator hook in ``tools/``. Every flop starts unknown, and the bench first checks that the outputs do.
It then resets both domains, reads the top's ``STATUS`` and ``LOADED`` and the ``STATUS`` of tiles 0 and 7, commits
every node, sends 40 words, resets the core alone and then the ring alone, each in traffic, and reads the registers
again after each step. From the release of the first reset it fails on any unknown ``fec_valid``, ``ring_out_valid``
or ``ring_out_sof``, on any unknown ``ring_out_data`` (which carries each tile's ``cfg_loaded`` in ``LOADED`` and
``STATUS``), and on unknown data in a valid lane (where a tile's ``dec_valid`` shows). It also fails when no symbol
leaves the design.

On the committed RTL it checks 2,821 core cycles and 340 ring cycles with no unknown output. To see it fail, you
give it a patched copy of the RTL::

    mkdir -p build/unknown/toggle_without_reset && cp -r rtl build/unknown/toggle_without_reset/
    sed -i "/commit_toggle <= 1'b0;/d" build/unknown/toggle_without_reset/rtl/tile/mlse_tile_config.sv
    scripts/check_unknown_outputs.sh build/unknown/toggle_without_reset

With the tiles' commit toggle left without reset, ``LOADED`` reads ``00xx``, tile ``STATUS`` reads ``000X``, the
commits never settle, ``fec_valid`` turns unknown once words arrive, and the script ends with ``0 passed, 1
failed``.

Scan shift
----------

``scripts/scan_shift.sh LEVEL [NETLIST ...]`` takes a stitched netlist, by default the level's newest
(``6_final.v``, else ``5_place.v``, and the tile's for the top). It copies the netlists to ``build/scan/LEVEL`` and
traces every chain back from its ``scan_out`` through buffers, inverters and, at the top, through the tiles, to
count its flops. A chain fails the trace when it starts at another pin than its own ``scan_in``, passes a cell that
is neither a buffer nor a scan flop, loops or is tied, or when any scan flop of the netlist is on no chain. The cells
are written from the kit's typical Liberty into ``build/`` when the script runs, and the clock gate, which Liberty
describes only as a state table, takes the bench's own model from ``tb/models``. The bench
(``tests/scan/LEVEL_scan_tb.sv`` with ``tests/scan/scan_shift_check.sv``) runs in Verilator in shift mode:
``scan_en`` 1, both resets held asserted, and at the top ``test_mode`` 1 with ``core_clk`` and ``ring_clk`` still
running, so that the clock muxes must block them. Functional inputs change at random in every cycle. A random bit
enters every chain at each edge, and each chain must return it after exactly its traced number of edges, inverted
when that number is odd, because every flop drives only ``QN``. Every chain is compared for at least 400 bits.
The top takes about 17 minutes to build and half a minute to shift, the tile three minutes in all.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains (flops)
     - result
   * - tile, ``5_place.v``
     - 0: 8,264, 1: 203
     - both pass
   * - tile, ``6_final.v``
     - 0: 8,264, 1: 203
     - both pass
   * - top, ``6_final.v`` with the tile's ``6_final.v``
     - 0 to 7: 8,264 each, 8: 7,573, 9: 71, 10: 1,624 (75,380 in all)
     - all eleven pass

``SCAN_OUT`` moves the output folder, so that a trial does not replace the level's own results. The script was
seen to fail on two broken copies of the tile's placed netlist, made like this (the net names are those of that
netlist)::

    sed '/\\sample\[100\]\$_DFF_P_ /,/;/ s/\.SI(_007387_)/.SI(net2257)/' build/mlse_tile/5_place.v \
        > build/scan/demo/5_place_si_cut.v
    SCAN_OUT=build/scan/demo/si_cut scripts/scan_shift.sh mlse_tile build/scan/demo/5_place_si_cut.v


- with the scan input of ``sample[100]`` moved to its functional input, the trace reports chain 0 as starting at
  ``win_sample[100]`` with 4,428 flops and 3,836 flops on no chain, and the shift of chain 0 fails (1 passed, 2
  failed),
- with that flop's ``SE`` tied low, the trace passes, but 206 of the 401 bits of chain 0 come out wrong (1 passed,
  1 failed).

Skipped and weak checks
-----------------------

- Mutants 100 and 108 change only clock power, which no bench run can observe at the ports. In release 1.1's draw
  the top's two surviving control mutants, 106 and 108 (run top_015), each hold a clock gate's enable at 1 (a
  tile's stage gate, and a delay bank's enable to its row gates), with the same effect. Mutant 5 of the tile's
  draw changes a register that every path to the ports overwrites first, so the top's bench cannot catch it.
- ``rate_change`` assumes that ready stays low for at least 24 cycles after a commit of ``RATE`` reaches the core
  side, which the specification does not state (see `Rate changes in traffic`_). Words that the host sends after
  ready rises and before it reads ``STATUS`` are taken at the new rate, so the run sends only unlocked words there
  and cannot tell whether they were taken.
- ``commit_traffic`` compares every word accepted before its commit frame is queued with the old settings. The
  interface lets a word accepted up to ``WINDOW+12`` core cycles before the frame's data word reaches a tile be
  decided with a mix of the two. The ring is free when the frame is queued, so its data word reaches tile 0 two to
  three ring cycles later, and the last words compared can still be in the first tiles when their copies land.
  They matched the old settings in this run's data, so the run passes, but a block that follows the interface
  could fail it on other data. The "don't care" range would have to start ``WINDOW+12`` core cycles before the data
  word can reach tile 0.
- The register map is swept at the top, tile 0 and tile 7. Tiles 1 to 6 are reached by broadcast writes and by the
  random writes of ``idle_ring`` only.
- ``burst_edges`` takes its windows from the tile bench's committed ``datapath`` run and its fault model. A new
  run of ``tests/tile_bench/gen_cases.py`` changes the top's case files too, and ``tests/model`` fails until
  ``model/gen_cases.py`` is run again.
- ``window_edges`` finds its windows with faults modelled on the three survivors of the first draw. Another draw can
  land on a part of the trellis that only random traffic reaches, as mutants 3 and 27 of the second draw did.
- The four-state simulation is optimistic where an unknown value selects a branch of an ``if``. A copy of the RTL
  with the gearbox's alignment state left without reset passed the check, because the first locked word overwrote
  the unknown state before any symbol left.
- The scan shift runs with zero delay in two-state Verilator, from Liberty functions, so it cannot see an unknown
  value on a chain or a hold race. The clock gate is the bench's own model, not the kit's. The shift alone is
  checked, not the capture of functional data.
- The sign-off gate-level simulation of the bench was not run for this record.

The tile's own testbench
------------------------

The top's bench reaches a tile only through the words it sends, with the taps of the supported range, so some
faults inside one tile stay hidden from it. ``tests/tile_bench/mlse_tile_tb.sv`` therefore drives ``mlse_tile``
directly, at its own ``WINDOW`` of 24. For each segment it writes the settings over the ring and commits them,
streams windows on ``win_*``, and compares ``dec_bit``, ``dec_rel`` and the latency of 28 cycles of every window
with the reference model. Outputs must be zero in every cycle without ``dec_valid``. The runs are read from
``tests/cases/tile/NAME/`` and written by ``tests/tile_bench/gen_cases.py``, which you run from the repository's
root (about 30 seconds)::

    python3 tests/tile_bench/gen_cases.py

Each run holds four files, each with a first line that names the generator, the run and its seed. ``config.hex`` has
one line of settings per segment (h0, h1, h2, noise scale, offset, then the 16 table entries, a byte each from the
low end), ``plan.hex`` the window count of each segment in bits 15:0 with its flags above, ``window.hex`` one window
per line and ``expected.hex`` the 32 decided bits with their 32 reliabilities above them.

.. list-table::
   :header-rows: 1

   * - plan bit
     - meaning
   * - 16
     - idle cycles between windows
   * - 17
     - core reset halfway, after which the settings are committed again
   * - 18
     - ring reset of three ring cycles in traffic
   * - 19
     - core reset halfway with no commit after it, so that the second half is decided with the reset values
   * - 20
     - ring reset of one ring cycle in traffic, with the commit toggle set

The bench is listed as an ``[[extra_bench]]`` in ``signoff/mlse_tile.toml``, so its runs count for the tile's
coverage and mutant checks but not for a release, where the top's bench alone binds.

.. list-table::
   :header-rows: 1

   * - run
     - contents
     - windows
     - Verilator time
   * - ``datapath``
     - windows found with single faults injected into the model (below), each between two random windows, and two
       segments of plain traffic with idle cycles
     - 117
     - 0.4 s
   * - ``resets``
     - two core resets that load nothing, with every active register away from its reset value before them, a core
       reset followed by a commit, two ring resets of one ring cycle and one of three, all in traffic
     - 168
     - 0.1 s
   * - ``traffic``
     - six segments of supported taps at four noise levels and two of unrestricted registers on random samples
     - 320
     - 0.2 s

The ``datapath`` windows are chosen as ``window_edges`` chooses its own. The generator runs a copy of the model's
window trace that can take one fault, and keeps a window only once the fault changes a decided bit or a
reliability. Most of them are searched for under register values outside the supported range, where they show
far more often and the decisions are still specified.

.. list-table::
   :header-rows: 1

   * - fault
     - place
     - windows from
   * - upper pair threshold read as ``h0`` with bit 0 inverted
     - lead-in step 3, chain 3
     - unrestricted registers
   * - middle pair read as the lower pair
     - lead-in step 0, chain 0
     - unrestricted registers
   * - bit 4 of a negative residual inverted
     - lead-in step 0, chain 3
     - unrestricted registers
   * - bit 8 of the product for level -3 set
     - lead-in step 2, chain 0
     - unrestricted registers
   * - range test inverted for a residual of level -1
     - lead-in step 2, chain 1
     - unrestricted registers
   * - bit 5 of either sum set in the compare
     - step 3, state 1
     - unrestricted registers, and random samples under supported taps
   * - bit 0 of the error cleared before the square
     - step 21, state 1, predecessor 0, third-tap option 0
     - random samples under supported taps
   * - bit 0 of the pair inverted
     - step 22
     - random samples under supported taps

The ``resets`` run covers two cases at the tile's pins. After a core reset the active registers must hold their
reset values, not the shadows, until the next commit, and the first window is sent in the first cycle after the
reset pin register releases. A ring reset of one ring cycle clears the commit toggle on the same ring edge at which
the reset ends, so the core side sees the toggle and the reset fall together. The core side must then follow the
toggle without a copy, and traffic must go on in the committed settings, not in the cleared shadows.

.. list-table::
   :header-rows: 1

   * - sign-off run of the tile
     - all modules
     - control logic
     - survivors
   * - whole run before the tile bench (top's bench alone)
     - 23 of 30 (76.7 %)
     - 18 of 20 (90 %)
     - 4, 5, 9, 20, 21, 23, 25, 98, 102
   * - ``tile_mutants_extra``, first trial with both benches
     - 30 of 30 (100 %)
     - 19 of 20 (95 %)
     - 97
   * - ``tile_mutants_extra`` with both benches
     - 30 of 30 (100 %)
     - 20 of 20 (100 %)
     - none
   * - ``bench_tile_mutants``, the top's bench alone with the tile bench's windows in ``burst_edges``
     - 29 of 30 (96.7 %)
     - 20 of 20 (100 %)
     - 5

Mutant 97 (chain 0's middle pair at lead-in step 0 read as the lower pair) depends on the settings that the top's
runs give tile 0, and survived the top's runs of the first trial. The ``datapath`` run now holds windows for it. No
survivor was found equivalent, so none is argued here.

Note that an extra bench does not count at a release. There the tile is judged by the top's bench alone, which
caught 23 of 30 before ``burst_edges`` carried the tile bench's windows and ``ring_reset`` its one-cycle ring
reset. It now catches 29 of 30 (96.7 %) and 20 of 20. You measure it with a copy of ``signoff/mlse_tile.toml``
without its ``[[extra_bench]]`` table, run with ``--only mutants``.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - mutant
     - change
     - answer in the top's bench
   * - 4, 9, 20, 21, 23
     - lead-in faults at steps 0, 2 and 3, and bit 5 of a sum in the compare of step 3
     - killed by ``burst_edges``, with the tile bench's windows and settings
   * - 25
     - step 21, bit 0 of one factor of a branch metric's square stuck at 0
     - killed by ``burst_edges``, with windows that the generator searches for itself
   * - 98
     - step 22, bit 0 of the pair inverted
     - killed by ``burst_edges``
   * - 102
     - ``ring_rst_tail`` left out of the copy condition
     - killed by the one-cycle ring reset of ``ring_reset``
   * - 5
     - the core reset no longer returns the active ``noise_scale`` to its reset value
     - no test at the top: a tile takes words only once a commit has loaded it after the core reset, and the copy
       overwrites ``noise_scale`` either way, so no output can change. The tile bench's ``resets`` run catches it

Release 1.1's delay banks bring expressions into the sample and reliability paths, where the delay lines had
none, so the draw changed. In the tile's sign-off run of release 1.1 (``tile_007``) both benches caught 29 of 30
and 20 of 20, and the top's bench alone 28 of 30. The survivor of both benches is mutant 24:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - mutant
     - change
     - answer
   * - 24
     - bank 22 (sample 23, the last sample of a window's tail): bit 3 of the read multiplexer's partial OR
       inverted after row 4
     - ``window_edges``, which the tile's sign-off did not run. Sample 23 moves only the last trellis step, whose
       metrics seldom change which survivor the decision traces back, and no run of the tile's list changed a
       decision or reliability. ``window_edges`` chooses its windows so that faults of the last step change a
       decided bit; it was in the top's list of runs and missing from the tile's (``designs/mlse_tile.json``).
       On a copy of the RTL with this mutant written in by hand, the top's bench failed ``window_edges`` (40 of its 6,297
       checked symbols wrong) and passed ``burst_edges``, ``noiseless`` and ``workload``. The tile's list now runs it too.

Weak points of the tile bench:

- The generator's faulty trace is a copy of ``trace_window`` and must follow any change of the model's arithmetic.
  Nothing yet holds the committed files to the generator as ``tests/model`` does for the top's runs.
- Its faults are those of the present draw. Another draw can land on a place that only random traffic reaches.
- The one-cycle ring reset tests the two extra cycles of ``ring_rst_tail`` only where both synchronized bits change
  on one core edge. Where they resolve a cycle apart, which a zero-delay simulation never shows, it is untested.
- The bench does not test the ring node's routing of frames between nodes, which the top's bench covers.

Slip counter
------------

The top counts phase slips of the upstream alignment in ``SLIP_COUNT`` (``interface.rst``, Phase slips). The
reference model holds the count in ``SlipCounter`` (``model/mlse_model.py``), which takes one core cycle at a time
as the gearbox meets it, and the generator places reads of the count inside five of the ordinary runs. You run the
counter's checks with the others::

    make test-model
    make test-units
    make bench

Slip counter reads in the bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operations around the count draw their words and choices from generators of their own (``slip_checks`` in
``model/gen_cases.py``) and leave the upstream phase as they found it. The rest of each run therefore keeps its
words, phases and expected values whatever the slip checks hold. The first word after a group of slip checks usually
takes its phase back, which is a slip, and the model counts it. In ``core_reset`` the second core reset opens a
segment before the last drain, so that drain names segment 2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - reads of ``SLIP_COUNT``
   * - ``align``
     - A read of the seven slips so far (the slip while locked and the six new phases, not the first alignment).
       Then idle cycles after locked words, some with lock high and another phase at the pins, unlocked words with
       other phases, and phases 10 to 15, with a read after each group that finds the count unchanged. Then eight
       slips back to back and three with gaps, a read that meets a slip, and a last read of 19.
   * - ``core_reset``
     - Nine slips before the first core reset, whose read returns 9, and reads of 0 during that reset, after its
       release and after the reload, where the first alignment is no slip. Then five slips, and a second core reset
       in traffic, held for 44 core cycles (53 ns). ``SLIP_COUNT`` is read in the first ring cycle after it ends
       (0), ``STATUS`` is polled until ``core_in_reset`` is 0, the count is read again (0), and after a commit, an
       alignment and three slips it reads 3.
   * - ``half_rate``
     - Reads after the first alignment (0) and after the slip of seven bits (1), then idle cycles after locked
       half-rate words with lock high at the pins and phases 10 to 15 (still 1), six slips back to back (7) and
       three with gaps (10), all at half rate.
   * - ``rate_change``
     - Four slips at full rate (4), then the change to half rate, after which the count is kept and the first
       alignment is no slip (5, the fifth being the run's next word, which takes its phase back). Three slips at
       half rate (8), and the count kept through the change back to full rate (9).
   * - ``ring_reset``
     - Slips before and during the first ring reset, read as 7 after its first accesses. Then a second ring reset in
       traffic with slips before and during it, whose last slip's word enters 66 core cycles before the release,
       and ``SLIP_COUNT`` read in the first ring cycle after the reset ends, which must return the whole count (12).

The 26 reads of ``SLIP_COUNT`` are placed where their value is certain, but for one. The generator keeps the
fewest core cycles that the bench can have taken since each slip (idle and word cycles, and nine ring cycles for a
waited ring operation). A slip is seen by every read that starts 66 core cycles after its word: the word reaches
the gearbox within the latency limit of ``WINDOW + 14`` cycles, the Gray register takes it one cycle later, the
read returns it three ring cycles (25 core cycles) after that, and two cycles are margin. The generator adds idle
cycles before a read until every slip has settled. The one exception, in ``align``, comes 24 idle cycles after a
slip and is checked under the mask ``0xFFFE``, the bits that 18 and 19 share.

``ring_access`` reads ``SLIP_COUNT`` as a read-only register of the top's map, 0 without traffic, and writes ones
to it. The half-rate power window is the first burst of ``half_rate``, which ends before the run's first read of
the count, so the slip checks leave that window as it was.

Model tests of the counter
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/model/test_slip_counter.py`` runs with the other model tests in ``make test-model``. It checks that:

- the reads that follow the second core reset and the second ring reset are those of the review's rows C2 and
  C5,
- each of the five runs above reads the count,
- short sequences of core cycles count a slip off the prediction at both rates and no slip for the first alignment,
  phases 10 to 15, unlocked words, idle cycles after a locked word, the first alignment after a rate change or a
  core reset, or a word in the cycle that a rate change or core reset clears, and that the count wraps from
  0xFFFF to 0 after 65,539 slips.

``tests/model/test_cases.py`` holds the committed runs to the generator and compares ``SLIP_COUNT`` in the
generator's map with the top's table in ``interface.rst``, as it does every other register. To see the tests fail,
a scratch copy of the model counted a slip in every idle cycle whose held lock and phase differ from the
prediction. ``tests/model`` then failed twice, once because ``half_rate/ops.hex``, the first run in the generator's
order that reads the count, differed from the committed file, and once on the idle-cycle rule. The copy was not
committed.

Slip counter checks
~~~~~~~~~~~~~~~~~~~

``tb/eco1/mlse_top_slip_checks.sv`` is bound to ``mlse_top_slip_counter`` and checks on every core edge, from the
first core reset on and while ``scan_en`` is 0, that:

- ``count`` equals the number of slips since the last core reset,
- ``gray`` is the Gray code of ``count``,
- ``gray`` changes in at most one bit from one edge to the next. The edge that samples the core reset and the edge
  after it are left out, because the clear may change several bits at once.

The bind stands apart in ``tb/eco1/mlse_top_slip_bind.sv``, and the bench's file list ``tb/mlse_top_tb.f`` names
both files, so every run of ``make bench`` has the checks bound, in Verilator and in the four-state simulator.
The sign-off bench refuses a bind into the design (its ``bench/inside`` check failed on it), so the design file's
bench list holds ``tb/mlse_top_tb.sv`` alone, and the sign-off bench, its coverage and its mutants run without the
checks. The mutant check builds a flattened copy of the design, in which no instance of the counter is left to
bind to in any case. The unit bench below compiles the checks too. On a scratch copy of the counter that counted
up by two, the unit bench's Verilator run stopped at the first slip with ``count 2 after 1 slips since the core
reset``, and the simulator reported that error and ``Gray register went from 0000 to 0003 in one core cycle``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench``, commit ``44a5415``
     - 24 of 24 (twelve runs in each simulator), 2 minutes 16 seconds in all
   * - sign-off ``--only lock,design,bench``, commit ``44a5415`` (``fold_function``)
     - lock 3 of 3, design 14 of 14 and bench 17 of 17 items (the twelve runs without the checks, and five items
       on clocks and resets), ``SIGNOFF PARTIAL`` as a run limited by ``--only`` ends, 65 s for the bench

Unit bench of the counter and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/unit/slip/run.sh`` runs ``slip_tb.sv`` on ``mlse_top_slip_counter`` and ``mlse_top_config`` from
``rtl/``, with the checks bound, in Verilator and in the simulator, in about ten seconds, and ``make test-units``
runs it with the other unit benches. The core clock runs at 1.205 ns and the ring clock at 10 ns, with no edge of
one on an edge of the other. Each Gray bit reaches its synchronizer 0.03 to 1.08 ns after its flop (0.07 ns more
for each bit) and the core reset reaches ``core_in_reset``'s synchronizer after 0.4 ns, all within the one core
period that the specification's budget allows. ``SLIP_COUNT`` is read in every ring cycle, and every read must be
0 while ``core_in_reset`` is 1, and otherwise the count before or after the last change that the first stage could
have taken.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - what it drives
   * - slips at random gaps
     - 3,000 slips in bursts of one to six with gaps of up to 14 core cycles
   * - back-to-back slips past 0xFFFF
     - 66,000 more slips, one in every core cycle, 69,000 in all, with every bit read as 0 and as 1
   * - core resets at swept ring phases (C1)
     - 48 core resets of 25 to 33 core cycles (30.1 to 39.8 ns) after 2 to 40 slips, each started 0.205 ns
       later against the ring clock than the one before, and a read of the count after each
   * - reads where ``core_in_reset`` leads the cleared count (C2)
     - the reads in the ring cycles in which ``core_in_reset`` is 1 while the synchronized code is not yet 0, so
       that only the read mask makes them 0. At least one must occur, and 7 (simulator) or 8 (Verilator) did
   * - a ring reset alone
     - seven slips, then a ring reset with five slips during it, and the count read in the first ring cycle after

The bench reads about 12,000 times and ends with ``5 passed, 0 failed`` in each simulator (11,983 reads in
Verilator and 12,040 in the simulator at commit ``83de7e7``). On a scratch copy of ``mlse_top_config`` without the
mask (``SLIP_COUNT`` read from the synchronizer alone), the reset case failed in both simulators, with 8 and 7
reads returning the old count while ``core_in_reset`` was 1.

Coverage and mutants of the counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counter's coverage and mutants were last measured when it was signed off as an engineering change on its own
configuration, on the sources of commit ``51c7ac0``. The RTL is the same as now. The runs then held the same slip
checks under other names, and ``ring_access`` has since gained three operations on address 0x06. Lines reached 530
of 530 and branches 201 of 201 with the one exclusion of ``signoff/mlse_top.toml``. Mutants reached 30 of 30 over
all modules (bar 26) and 18 of 20 in control logic (bar 14). Two mutants of that draw fell in the counter's logic,
and ``align`` caught both.

.. list-table::
   :header-rows: 1
   :widths: 8 58 34

   * - mutant
     - change
     - caught by
   * - 15
     - the counter's Gray register, bit 4 after the reset's multiplexer stuck at 0
     - ``align``, whose count passes 16
   * - 101
     - the gearbox's slip term without the core reset's qualifier inverted
     - ``align``

The two survivors, 107 and 109, are in the tile and of the kind that the earlier draws left (mutants 100 and 108
above). Mutant 107 holds the enable of tile 6's output stage gate at 1, so the output register loads zeros in
every idle cycle instead of holding the zeros it loaded after the last window. Mutant 109 holds a delay bank's
enable at 1 in the enable of one row gate of tile 5, so the row is written while no window needs it, and only a
reader without a valid window, whose stage does not load, can see what it holds. Neither changes an output, so no
test can catch them. The command did not try to prove it, because the design is too large for its proof. Coverage
and mutants have not been run again since the counter's runs took their ordinary names.

Weak points of the counter's checks:

- Verilator warns ALWCOMBORDER on ``slip_count`` in ``mlse_top_config``, whose Gray decoder reads bits of
  ``slip_count`` that the same block writes. The bench runs and the unit bench pass in both simulators, but the
  warning stands, and the ring's unit bench, which stops on warnings, turns that one off.
- The four-state check of control outputs after reset never reads ``SLIP_COUNT``, so the read path is seen there
  only through every ring output. The power runs measure windows that hold no slips.
- The sign-off bench and its mutants run without the counter checks, which only ``make bench`` and the unit bench
  bind. An assertion written into the counter's RTL would run in every bench run, mutants aside.
- The bench runs count to 19 at most, so the Gray bits above bit 4 toggle only in the unit bench. A mutant that
  holds one of them at 0 would survive the bench runs.
- The unit bench models the crossing with fixed delays and no metastability. The delays lie within the core
  period that the functional constraints set for every path from the core clock to the ring clock, and the test
  holds only as long as timing meets that bound.
- A core reset shorter than 30 ns (review row C1) is outside the specification and is not driven.
- The read in the first ring cycle after a core reset returns 0 whatever the count (review row C2). The reads that
  follow it in ``core_reset`` and the unit bench's reads where ``core_in_reset`` leads the cleared count cover the
  clear and the mask.
