Anapaest-MLSE specification
===========================

Anapaest-MLSE decides the PAM4 symbols of one 224G receiver lane and gives every decided bit a 4-bit reliability
for the soft-decision FEC decoder. Every core cycle the lane's equalizer delivers a word of 128 eight-bit samples
(106.25 GBd at 830 MHz). The block cuts the word into eight overlapping windows, decides 16 symbols in each window
with a reduced-state Viterbi detector, and packs the 256 decided bits and their reliabilities into 10-bit RS symbols.

The block has two levels. ``mlse_tile`` is a hardened partition holding one detector. It is placed eight times, as
``u_tile0`` to ``u_tile7``, and tile ``k`` decides symbols ``16k`` to ``16k+15`` of the word. ``mlse_top`` holds the
input staging, the distribution of windows, the gather and gearbox, the top's ring node with the rate register, the
clock muxes, the per-tile clock gates and the reset synchronizers. There are no macros.

This page is the specification that the reference model (``model/``), the RTL and the testbench are written from.
Ports and registers are in ``interface.rst``.

Number formats
--------------

Every quantity is an integer. Samples are 8-bit two's complement. A PAM4 symbol is one of four levels with index
``q`` from 0 to 3 and value ``L(q)``, carried as two Gray-coded bits (first bit, then second bit).

.. list-table::
   :header-rows: 1

   * - index ``q``
     - level ``L(q)``
     - Gray bits (first, second)
   * - 0
     - -3
     - 0, 0
   * - 1
     - -1
     - 0, 1
   * - 2
     - +1
     - 1, 1
   * - 3
     - +3
     - 1, 0

The configuration of a tile is held in its active registers (``interface.rst`` gives the ring addresses).

.. list-table::
   :header-rows: 1

   * - name
     - format
     - meaning
   * - ``h0``, ``h1``, ``h2``
     - 8-bit two's complement
     - channel taps in sample units: cursor, first and second post-cursor
   * - ``nl[4a+b]``
     - 8-bit two's complement, 16 entries
     - nonlinear correction for current level index ``a`` and previous level index ``b``
   * - ``noise_scale``
     - 8-bit unsigned
     - scale from path metric difference to reliability, in units of 1/128
   * - ``offset``
     - 4-bit unsigned
     - the shift of each reliability toward the traced-back decision

The model of the received sample is ``y(n) = h0*L(a(n)) + h1*L(a(n-1)) + h2*L(a(n-2)) + nl[4*a(n)+a(n-1)] + noise``.

Supported configurations
~~~~~~~~~~~~~~~~~~~~~~~~

The decisions are specified for every register value, but the detector is designed for this range:

- ``16 <= h0 <= 32``, ``0 <= h1 <= 0.6*h0``, ``0 <= h2 <= 0.3*h0``,
- ``|nl| <= h0/8``,
- ``3*(h0+h1+h2) + max|nl| <= 127``, so that a noiseless sample never saturates.

Within it, a noiseless channel was decided without error in about 137 million symbols at ``WINDOW`` 24 (the sweep
and its commands are in ``model/README.rst``), and the testbench's ``noiseless`` run checks the largest taps of the
range (h0 22, h1 13, h2 6, nl of plus and minus 2) against the symbols sent. A sampled sweep is not a proof. With
``|nl|`` up to ``h0/4``, or at ``WINDOW`` 22 with any nonzero table, rare noiseless errors occur in the first
decided symbols, where several histories explain the lead-in equally well. ``h0`` stops at 32 because the branch
metric clips the error at 31, which must not be much below the half distance between levels.

Windows
-------

``WINDOW`` (W) is the number of trellis steps of a tile, an even number from 22 to 28, and is 24 in this design
(see `Size`_). ``LEAD = (W-16)/2`` is the
length of the lead-in before the 16 decided symbols and of the tail after them. Tile ``k``'s window at full rate holds
samples ``16k-LEAD`` to ``16k+15+LEAD`` of the sample stream, where sample ``s`` of word ``N`` is stream sample
``128N+s``. Window sample ``j`` (0 to W-1) is step ``j`` of the trellis. Steps ``LEAD`` to ``LEAD+15`` are decided.

Tile 0's lead-in comes from the previous word and tile 7's tail from the next word. When the word that a lead-in or
tail comes from was not valid (the first word after a reset, the first and last word of a burst, or any word during
which ``eq_valid`` was low), those samples are replaced by zero. At half rate the word is samples 0 to 63, tile 3's
tail comes from the next word's samples 0 to ``LEAD-1``, and tile 0's lead-in from the previous word's samples
``64-LEAD`` to 63.

Tile function
-------------

The tile is a systolic chain: the steps of a window are processed one per cycle and one per stage, so the chain holds
W windows at a time and takes a new one every cycle. Every step below is written for one window.

Tentative levels
~~~~~~~~~~~~~~~~

A slicer chain runs ahead of the trellis and gives each step a tentative level ``t(j)``, which selects the
candidate pair. A slicer step computes, from the sample and the two previous tentative levels,

- ``z = y(j) - h1*t(j-1) - h2*t(j-2)`` (11-bit signed; ``t`` may be 0 before the window, see below),
- ``t(j) = -3`` if ``z < -2*h0``, else ``-1`` if ``z < 0``, else ``+1`` if ``z < 2*h0``, else ``+3``,
- ``err(j) = min(|z - h0*t(j)|, 63)``.

The levels before the window are unknown, so the lead-in runs four slicer chains, ``p = 0`` to 3. Chain ``p``
starts with ``t_p(-1) = L(p)`` and ``t_p(-2) = 0``, and accumulates ``E_p(j) = min(E_p(j-1) + err_p(j), 255)`` with
``E_p(-1) = 0``. At each lead-in step ``j < LEAD`` the selected chain ``p*(j)`` is the one with the least ``E_p(j)``
(the lowest ``p`` on a tie), and ``z(j)`` and ``t(j)`` are that chain's. From step ``LEAD`` on, one chain continues
from the levels of chain ``p*(LEAD-1)``: ``t(LEAD-1) = t_{p*}(LEAD-1)`` and ``t(LEAD-2) = t_{p*}(LEAD-2)``.

Running four chains in the lead-in avoids a fault of a single chain started from zero: with a large first
post-cursor, a chain that starts with the wrong history can slice wrongly for the whole window without noise, and
then the correct level is never a candidate.

Candidate pairs
~~~~~~~~~~~~~~~

Each step has a pair of adjacent levels, the two nearest ``z(j)/h0``. The pair index is ``c(j) = 0`` if
``z(j) < -h0``, else 1 if ``z(j) < h0``, else 2. The pair's candidates are the level indices ``c(j)`` (candidate 0)
and ``c(j)+1`` (candidate 1). The trellis has two states per step, one per candidate.

Branch metrics
~~~~~~~~~~~~~~

The table ``T[a][b] = h0*L(a) + h1*L(b) + nl[4a+b]`` (11-bit signed) is derived from the active registers after
every commit. For a state ``a`` at step ``j``, a predecessor ``b`` at step ``j-1``, and the level ``s`` that the
predecessor's survivor holds at step ``j-2``:

- ``d = y(j) - T[a][b]`` (12-bit signed), the partial error,
- ``e = d - h2*L(s)`` (13-bit signed), with ``h2*L(s)`` taken as 0 where ``s`` is unknown,
- ``m = min(|e|, 31)``, and the branch metric ``BM = (m*m) >> 2`` (0 to 240).

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 13-bit unsigned and start from zero in each window. No normalization is needed, because 28 steps
of at most 240 fit 13 bits. The two metrics of a step never differ by more than one branch metric (240), so the
RTL keeps them modulo 1024 and compares them by their difference, with the same results.

- Step 0 has one predecessor, the level ``L(p*(0))`` of the chain selected at step 0, with ``s`` unknown.
  ``PM(0,a) = BM(a, p*(0), unknown)``.
- Step 1 has the two candidates of step 0 as predecessors, and both survivors hold ``L(p*(0))`` at step -1.
- From step 2 on, each predecessor ``b`` brings its own ``s``, the level its survivor chose at step ``j-2``
  (the third tap is fed back per survivor).

``PM(j,a) = min over b of PM(j-1,b) + BM(a,b,s(b))``. On a tie the predecessor with candidate index 0 wins. The
decision ``dec(j,a)`` is the winning predecessor's candidate index.

Survivors
~~~~~~~~~

Register exchange. Each state's survivor holds the level of its own step, the level of the step before (for the
third tap), and the levels of the decided steps reached so far. At each step a state copies the survivor of the
predecessor it selected and appends its own level.

Reliability
~~~~~~~~~~~

At each decided step ``j``, from the path metrics of that step:

- the leader is candidate 1 if ``PM(j,1) < PM(j,0)``, else candidate 0,
- ``r(j) = min(15, (min(|PM(j,1) - PM(j,0)|, 511) * noise_scale) >> 7)``.

The clamp at 511 never acts, because the difference is at most 240. This is the temporary reliability of the
soft-output reference ("Advanced MLSE with Simple Soft Output Achieving High
NGMI for SD-FEC in IM-DD Transmission with Severe Bandwidth Limitation", section 2, Eq. (1)), with the metric
difference taken between the two states of the reduced trellis and ``noise_scale`` standing for ``1/(2 sigma^2)``.
It waits in a delay line until the window's decision.

Decision and reliability offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last step, the state with the smaller ``PM(W-1,a)`` (candidate 0 on a tie) gives the 16 decided levels
of steps ``LEAD`` to ``LEAD+15``. Decided symbol ``i`` is step ``LEAD+i``. Its two Gray bits are ``dec_bit[2i]``
(first) and ``dec_bit[2i+1]`` (second).

The two candidates of a pair differ in exactly one Gray bit (the second bit for pairs 0 and 2, the first bit for
pair 1). That bit's reliability is shifted toward the traced-back decision by ``offset``, as in the soft-output
reference, section 2, Eq. (2):

- if the decided level is the leader, ``rel = min(15, r + offset)``,
- otherwise ``rel = max(0, offset - r)``.

``dec_bit`` keeps the traced-back decision, so where the shifted value still favours the other bit, the reliability
is 0.

The other bit is shared by both candidates, so the reduced trellis holds no path in which it differs. Its
reliability is 15. This overstates its confidence when the candidate pair itself is wrong, which happens only when
the tentative level is off by two levels.

Top function
------------

Input staging
~~~~~~~~~~~~~

The top registers ``eq_valid``, ``eq_sample``, ``eq_align_lock`` and ``eq_align_phase`` at the notch pins. A word is
accepted when ``eq_valid`` is 1 and the block is ready (every running node has ``cfg_loaded``, no core reset is in
progress and no rate change is in progress, see ``interface.rst``). A word that is not accepted is dropped and counts
as not valid. The neighbours of a word are the words sampled one cycle before and one cycle after it. Word ``N`` is
cut into windows one cycle after its next neighbour is sampled. Each word carries its valid bit, its rate and the
valid bits of its neighbours, and a neighbour's samples are replaced by zero where that neighbour is not valid.

Gather and RS symbols
~~~~~~~~~~~~~~~~~~~~~

The decided bits of a word form a stream in symbol order: stream bit ``2s`` is the first Gray bit of symbol ``s`` and
bit ``2s+1`` its second, where symbol ``s`` is tile ``s/16``'s decided symbol ``s mod 16``. A full-rate word has 256
bits, a half-rate word 128 (tiles 0 to 3). An RS symbol is ten consecutive stream bits. Bit ``i`` of an RS symbol
(0 to 9, in stream order) goes to ``fec_data[10k+i]`` of its lane ``k``. ``fec_min_rel`` is the least reliability of
its ten bits, and ``fec_weak_idx`` the lowest ``i`` with that reliability.

Gearbox
~~~~~~~

The gearbox keeps an ``aligned`` flag and a residue of up to nine bits. While aligned, the residue's length ``R``
predicts the phase of the next word, ``P = (10 - R) mod 10``. Stream positions count bits of accepted words only, so a
gap in traffic moves nothing. For each accepted word in order:

#. If ``eq_align_lock`` was 1 with ``eq_align_phase`` from 0 to 9, and the gearbox is not aligned or the phase
   differs from ``P``, the gearbox realigns: the residue and the word's bits before the phase are dropped, and the
   symbols start at the phase's bit.
#. Otherwise, if aligned, the word's bits follow the residue.
#. Otherwise (not aligned and not locked), the word's bits are dropped.
#. The available bits are cut into as many whole RS symbols as they hold, which leave in the same cycle on lanes 0
   upward, in stream order. The rest is the new residue.

A phase of 10 to 15 with lock high is treated as no lock. At full rate 25 or 26 symbols leave a word in steady
state and 24 or 25 on a realignment, at half rate 12 or 13, and 11 or 12 on a realignment. With a correct upstream
lock the phase moves by 4 modulo 10 per full-rate word (256 bits) and by 2 per half-rate word (128 bits), which the
prediction follows. A core reset and a rate change clear ``aligned`` and the residue. ``fec_valid`` is a thermometer
code, and every output lane that is not valid is zero.

Phase-slip counter
~~~~~~~~~~~~~~~~~~

Release 1.2 adds ``SLIP_COUNT`` at the top's address 0x05 (``interface.rst``, Phase slips). The gearbox marks a slip
in the cycle in which an accepted word realigns it while it is aligned and neither the core reset nor a rate change
clears it. The gearbox's own realign term is not the event, because it stays high in the idle cycles after a locked
word, when the side line still holds that word's lock and phase.

The counter sits in the core domain beside the gearbox. It holds a 16-bit binary count and its Gray code, each
updated on a slip, and the Gray code is registered, so that the crossing starts from a flop. Both registers sit
behind one clock gate whose enable is the slip or the core reset, with the reset taking priority. A gate enabled by
the slip alone would never clock the registers during a reset, and the count would survive it. The count wraps
modulo 2\ :sup:`16`.

The Gray register crosses to the ring node through a two-flop synchronizer on every bit. The core-to-ring bound of one
core period (`Budgets`_) holds every Gray bit's path into its first stage, so the bits that one slip changes
reach the first stages within one core period of each other. One slip changes one bit, and two slips are at least one
core period apart, so each ring edge samples the code before or after a slip and the read decodes to one of the two
counts. A core reset clears the Gray register in one cycle, which can change several bits at once. The ring node reads
0 while its synchronized core reset, ``core_in_reset``, is 1. That flag and the Gray bits pass synchronizers of equal
depth, and the Gray register clears one core cycle after the reset that the flag carries, so the flag reaches its
first stage no later than the first cleared Gray bit reaches its own. For a core reset of at least three ring periods
the flag is then 1 at every ring edge that can see a cleared bit. A shorter reset can fall between two ring edges, so
release 1.2 asks for a core reset of at least 30 ns (``integration.rst``, Resets). The ring node decodes the
synchronized code to binary for the read. A ring reset touches neither the count nor the synchronizer.

The counter and its gate go into L3 with the gearbox, and the synchronizers and the read multiplexer entry into the
left edge strip with the ring node. The 16 Gray wires cross from L3 to the left edge through the spine, where
release 1.1's global route already carries 446 nets at its narrowest cut, so the spine then holds 462 of the 480
wires that its 12 um give (Floorplan). The change
adds 64 flops (16 count, 16 Gray, 32 synchronizer), an incrementer, a Gray encoder and decoder, a clock gate and the
read entry, about 300 cells with the repeaters on the Gray wires. The flops join the top's own chains, the count and
Gray flops the core chain and the synchronizers the ring chain. Release 1.2 was made as an ECO on release 1.1's routed
top with the tile unchanged, and from release 2.0 the counter is ordinary RTL (Integration notes, section Earlier
releases).

Rate
~~~~

At half rate, tiles 4 to 7 are stopped and ``eq_sample[511:0]`` carries 64 samples. The rate register is in the top
node (``interface.rst``). Going to half rate, the top stops accepting words, waits until the valid chains of tiles 4
to 7 are empty, then stops their clocks. Going back, it restarts their clocks, waits for their ``cfg_loaded``, then
accepts words again. The rate of each word travels with it through the top.

Pipeline and latency
--------------------

Latency is counted in core cycles from the edge that samples a word at the ``eq_*`` ports to the edge at which the
FEC decoder samples the last RS symbol holding that word's bits at the ``fec_*`` ports, in continuous traffic, so
every register stage on the way counts one cycle. The specification's limit is ``WINDOW + 14`` cycles. A word's own
symbols are sampled ``WINDOW + 12`` cycles after the word, and a symbol that starts in its residue leaves with the
next word, one cycle later.

.. list-table::
   :header-rows: 1

   * - segment
     - core cycles
   * - input register and word delay
     - 2
   * - window cut and distribution register
     - 1
   * - tile input register
     - 1
   * - slicer, pair and partial error, branch metric
     - 3
   * - ACS chain
     - WINDOW
   * - decision, reliability and tile output register
     - 1
   * - gather register, gearbox shift, minimum and output register
     - 4
   * - bits held in the residue until the next word
     - up to 1
   * - total
     - up to WINDOW + 13

Inside the tile, step ``j`` of a window moves through these stages, counted in core edges from the edge that
samples the window at the tile's pins.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - pin registers for the samples and the valid bit, and the tap products ``h*L(q)``
   * - ``j+1``
     - slicer of step ``j`` (four chains in the lead-in), and ``y(j+1) - h2*t(j-1)`` for the next step, which keeps
       the second tap out of the slicer loop
   * - ``j+2``
     - pair stage: chain choice and ``c(j)`` in the lead-in, and ``y(j) - h2*L(s)`` for both levels ``s`` that a
       predecessor's survivor can hold two steps back
   * - ``j+3``
     - the eight branch metrics of the step (four at step 1, two at step 0)
   * - ``j+4``
     - add-compare-select of step ``j``, which selects each predecessor's branch metric by that predecessor's last
       decision, so no squarer sits in the survivor feedback
   * - ``j+5``
     - metric difference of a decided step and its leader
   * - ``j+6``
     - reliability of a decided step, scaled by ``noise_scale``
   * - ``j+7``
     - the reliability enters its delay bank (its delay line in release 1.0)
   * - ``WINDOW+4``
     - decision, offset, Gray bits and the output register

Delay banks
~~~~~~~~~~~

Two kinds of value wait in a tile without being worked on: sample ``j`` of a window, from the pin register until
step ``j-1``'s slicer (``j-1`` edges after stage 1), and the reliability of decided symbol ``s``, from its
reliability register until the decision (``17-s`` edges at ``WINDOW`` 24). In release 1.0 each waited in a shift
register that clocked every stage on every edge: 3,080 of a tile's 8,467 flops, which with their clock pins took
about a fifth of the tile's full-load power, and whose direct flop-to-flop paths between neighbouring stage gates
needed most of the tile's hold buffers (run ``power_001``).

Release 1.1 keeps every such value in a delay bank, a circular buffer that writes one row per edge and holds the
rest. Bank ``m`` (``m`` = 2 to ``WINDOW-2``) has ``m`` rows and a pointer ``p_m`` that counts ``0`` to ``m-1``
and wraps. It holds every value whose delay is ``m`` edges: sample ``m+1`` (8 bits, written at stage 1) and the
reliability of symbol ``s`` whose delay ``(WINDOW+10)/2 - s`` is ``m`` (7 bits, written at stage ``WINDOW+4-m``,
one stage after its reliability register). At ``WINDOW`` 24 these are symbols 0 to 15 in banks 17 to 2. Every value
is read by the stage ``m`` edges after its writer: sample ``m+1`` by stage ``m+1``, every reliability by the
decision at stage ``WINDOW+4``. A delay of one edge stays a register behind its stage gate (sample 2, and symbol 15
at ``WINDOW`` 22).

Each row has its own clock gate on the core clock, enabled by ``busy`` and ``p_m == row``, and the row's flops load
the bank's inputs at that edge. The bank's outputs are the row that ``p_m`` selects, through an AND-OR multiplexer
whose selects are ``p_m == row`` alone. One pointer gate, enabled by ``busy`` or the core reset, clocks every
bank's pointer, so ``p_m`` advances on every edge on which ``busy`` is high and is cleared by the core reset. ``busy`` is the OR
of ``valid[0]`` to ``valid[WINDOW+2]``, so it holds on every edge from a value's write to its read: a value written
at stage ``i`` for stage ``i+m`` rides on ``valid[i-1]`` to ``valid[i+m-2]``, and the last reader, the decision,
takes its values on ``valid[WINDOW+3]``.

A value written at edge ``E`` into row ``r = p_m`` is read during the cycle before edge ``E+m``, when ``p_m`` has
advanced ``m`` times and points at ``r`` again, and the row is written anew only at edge ``E+m``, where the reader
takes it. The window that wrote the value has a valid bit in ``valid[0..WINDOW+2]`` before each of those ``m``
edges, so ``p_m`` cannot stop between write and read. The pointers' start value does not matter, and the core reset
clears them so that four-state simulation starts from known selects. Rows written while their writer's stage holds no valid
window get stale data, which only a reader without a valid window can see, and such a reader's stage does not load.
Every register outside the banks therefore holds the same value on every edge as in release 1.0, and the ports are
bit-exact. The delays of one edge (sample 2, the lead-in totals, the first metric) and the pair stage's two-stage
sample lines stay as registers behind their stage gates.

A bank costs ``m`` row gates, whose clock pins load the tree on every edge, and writes one row per edge. Per tile
that is 253 gates, 79 pointer flops and 280 flops loading on an edge against 3,080 flops, and AND-OR multiplexers
of 3,080 inputs in place of 3,080 inverters and the hold buffers between stages. The storage is the same.

The row gates sit on the core clock itself, beside the stage gates, and not behind a gate of their own. With a
bank gate between them and the tree (run ``tile_006``), the tree builder spent the longer path on sizing the row
gates up, 46 of them to the largest gates with nearly three times the clock pin, and the tile reached 58.09%
utilization. On the core clock the row gates' clock pins stay on the tree while the block idles, about 0.4 mW a
tile, which the idle share allows.

The tap products load with every accepted window, so a commit reaches the datapath with the first window after it.
The top's delay line for the alignment inputs and the rate is ``WINDOW+7`` stages deep, the tile's latency plus two,
so it must follow any change of the tile's pipeline. No assertion in the RTL holds the two together, because the
gate-level runs start every register at random and no qualifier in the RTL can tell a real reset from a random
start; a delay line that disagrees with the tiles misplaces every word's phase and rate, which the testbench's
comparison of every output shows.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - the grade's period (`Budgets`_)
     - the datapath in the top and the tiles
   * - ``ring_clk``
     - 10 ns, asynchronous
     - ring nodes and shadow registers
   * - ``scan_clk``
     - 10 ns, asynchronous
     - every flop in shift mode

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift`` (``test_mode`` 1, ``scan_en`` 1). In shift mode
two clock muxes in the top put ``scan_clk`` on the core and ring trees, and every clock gate's test enable is
``scan_en``. The tile has no clock mux, so its ``core_clk`` and ``ring_clk`` pins carry ``scan_clk`` in shift mode.

In shift mode the two trees reach a tile from separate muxes and meet inside it at the registers that end a
crossing: the synchronizers' first stages and the active configuration registers that copy the shadows. The top
delivers the two trees to a tile up to about 120 ps apart, in either direction from one tile to the next (runs
flat_001 and flat_002). Every such register is a scan flop, and with ``scan_en`` high it takes its scan input, so no
register captures its functional input in shift mode. The tile's shift constraints therefore lift the hold check on
the functional input of exactly those registers (``constraints/mlse_tile.crossings.tcl``), and
``make check-crossing-ends-tile`` proves on the netlist that each of them is a scan flop whose enable is
``scan_en``. Only the shift itself is timed in that mode. A capture cycle (``scan_en`` low, ``test_mode`` high, one
``scan_clk`` edge on both trees) is timed by the flat-timing check, and those same registers miss hold in it, so a
test program masks them (``integration.rst``, Capture).

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active low. Each passes a two-flop synchronizer in the top and
reaches the flops as a synchronous reset through a register pipeline to the tiles, because ASAP7's scan flops have
no asynchronous reset. Only control state is reset, and datapath flops have no reset. What each reset does alone is
in ``interface.rst``. The clocks of stopped tiles run while either reset is asserted and for 16 core cycles after
its release, so that every tile's core side sees both resets.

Clock gating
------------

Every pipeline stage's flops sit behind one clock gate enabled by that stage's valid bit. Each row of a delay bank
sits behind a gate enabled by ``busy`` and its pointer, and the banks' pointers behind one gate enabled by ``busy`` or
the core reset (`Delay banks`_). Configuration registers sit behind a gate enabled by their load. The valid chain, the
synchronizers and the reset pipeline are the only ungated flops. In release 1.2 the slip counter's count and Gray
flops sit behind a gate enabled by a slip or the core reset, and its 32 synchronizer flops are ungated. Every output
is zero while its valid is low.

Scan
----

Every flop is a scan flop in the netlists that leave the flow. The flow swaps each flop for its scan twin after the
floorplan and stitches the chains by location after global placement. ASAP7's scan flops have only an inverted
output, so each chain inverts at every flop, and no scan flop has an asynchronous reset, which is why every reset
is synchronous. A tile has one chain on the core tree (about 8,300 flops) and one on the ring tree (about 200). The
top's chains are listed in ``interface.rst``. The chains never mix the two trees and never end on a synchronizer's
first stage.

In shift mode the scan pins shift at 100 MHz from the tester and get the ring pins' budget (`Budgets`_). In functional
mode each scan pin is timed against the clock of the tree its chain shifts on.

Floorplan
---------

The tile is a rectangle whose core holds the tile's final cell area at 58% utilization: the synthesized area, plus
the growth of every flop into its scan twin, plus 10% for the clock tree, hold buffers and repair. Its aspect is
chosen so that the box comes out twice as wide as high with the least slack. ``floorplan_tile.rst`` gives the
derivation and the pin plan. At ``WINDOW`` 24 the tile is 99.8 by 146.9 um.

The top is the L of three quarters of a box of ``2S`` by ``S``, with the equalizer in the upper right quarter.
Nine slots of a tile's size stand in three columns: tiles 0 to 4 in U1, U2, U3, L1 and L2 of the left half, tiles
5 to 7 in R1 to R3 of the right leg, and L3, below the inner corner, holds the gearbox and the output stage. Every
tile is placed unrotated, so its ``win_`` pins face the band that feeds it and its ``dec_`` pins the band that
collects its results. The top routes on M1 to M7 and has only M7 (vertical) over a tile, so every horizontal move
of a top wire happens in a band, each sized from its worst cut at 40 wires per um on M2, M4 and M6 together, plus
the band's own cells. ``S`` is the largest of the width of the left half, its height, and twice the height of the
right leg. ``floorplan_top.rst`` gives the bands, the sums and the pin plan. With the tile above, the box is 678.2
by 339.1 um.

.. list-table::
   :header-rows: 1

   * - band
     - worst cut (nets)
     - width (um)
   * - top strip
     - 448
     - 15.2
   * - spine, between the upper and lower rows
     - 320
     - 12
   * - bottom strip, left half
     - 648
     - 18.2
   * - bottom strip, right leg
     - 486
     - 14.7
   * - vertical notch strip
     - 416
     - 15.6
   * - horizontal notch strip
     - 140
     - 8
   * - channels between tiles and the left edge strip
     - 80
     - 8

The outline follows the tile's abstract until it is fixed at RTL freeze.

Power grid
----------

A tile has M1 and M2 rails, vertical M5 straps and horizontal M6 straps at a 5.4 um pitch per net, and its M6
straps are its supply pins. The top has the same rails and straps in its own rows, M7 straps over the whole die,
tiles included, which join the tiles' M6 straps, and an M8 and M9 mesh under the package bumps. The bumps stand at a
50 um pitch over the whole outline in a checkerboard of VDD and VSS, so each rail's bumps are 100 um apart along a
row or a column. Each bump column gets two M9 straps and each bump row two M8 straps, one per rail, offset to either
side of the bump centres, and each strap passes under its own rail's bumps only. The drop analysis is fed at the
bumps. The specification's limit on static drop is shared between the tile and the top at each grade (`Budgets`_),
because the two drops add.

Budgets
-------

Timing is checked at SS, 0.63 V, 100 C, with 5% derates on cells and nets, and hold also at FF. The block has two
speed grades: 830 MHz, which is the specification's, and 1.0 GHz, which release 2.0 adds (`1.0 GHz grade`_). One
layout of each level serves both grades.

.. list-table::
   :header-rows: 1

   * - item
     - 830 MHz
     - 1.0 GHz (release 2.0)
   * - core period
     - 1.205 ns
     - 1.000 ns
   * - setup and hold uncertainty
     - 36 and 8 ps
     - the same
   * - ``eq_*`` input delay, from the mean clock arrival
     - 480 ps
     - 400 ps
   * - ``fec_*`` output delay, from the mean clock arrival
     - 600 ps
     - 500 ps
   * - tile core ports, registered at the pin, outside delay
     - 723 ps
     - 600 ps
   * - tile ring ports, registered at the pin, outside delay
     - 6 ns
     - the same
   * - crossings and the ``core_rst_n`` pin, into each synchronizer's first stage and on the shadow-to-active copy,
       without hold
     - 1,205 ps
     - 1,000 ps
   * - ring and scan ports
     - 4.5 ns at 100 MHz
     - the same
   * - latency, at most
     - 38 core cycles (45.8 ns)
     - 38 core cycles (38 ns)
   * - static drop per rail at 1.25 times full load
     - 3%
     - the same
   * - static drop at full load, tile and top
     - 0.8% and 1.6%
     - 0.7% and 1.7%
   * - full-load power at TT
     - not limited
     - at most 318.9 mW

The uncertainty is the same at both grades, because the clock's jitter does not shrink with its period. The
equalizer and the FEC decoder run on the core clock, so at 1.0 GHz each keeps its share of the period at 830 MHz.
The equalizer's 480 of 1,205 ps is 39.8%, which gives 398 ps at 1.000 ns, rounded up to 400 ps. The FEC decoder's
600 of 1,205 ps is 49.8%, which gives 498 ps, rounded up to 500 ps. The top owns 60% of the period on each side of
every tile pin, which sets the outside delay of a tile's core ports at each grade and gives its ring ports 60% of the
10 ns ring period. Every crossing and the ``core_rst_n`` pin are bounded by one core period, so that the Gray bits of
the slip count reach their synchronizers within one period of each other (`Phase-slip counter`_). The latency limit
is ``WINDOW + 14`` core cycles at both grades, and the pipeline uses ``WINDOW + 13`` (`Pipeline and latency`_).

The specification's 3% at 1.25 times full load is 2.4% at full load at both grades, shared between the tile and the
top because their drops add. At 1.0 GHz the top's share is larger, because its drop grows with the clock and its grid
cannot grow with it. Its M8 and M9 straps are 2 um wide, the widest the rules allow, eight pairs to a 50 um bump
pitch. The worst points of release 1.2's top (run top_016) are on VSS at (325.6, 307.8) um, beside the notch's left
edge, and on VDD at (486.3, 163.4) um, below the notch. The top of release 1.1 measured 1.32% on VSS at full load
(run top_015), which would become about 1.64% at the 1.0 GHz power limit. The tile measured about 0.43% (run
tile_007), about 0.54% at that limit, so the tile gives 0.1 point to the top.

Release 1.2 draws 255.1 mW at full load at TT (run top_016). At 1.0 GHz the limit is 1.25 times that figure. The
clock alone raises the power 1.205 times, to about 307 mW, so the cells chosen for speed may add at most about 4%.

Every other target is the same at both grades: idle power at most 15% and half-rate power at most 60% of that
grade's full load, at least 95% of flops behind clock gates, SLVT at most 32% of instances (LVT for flops and clock
buffers, SLVT only where setup needs it), tiles at 58% utilization, channels between tiles at most 12 um, and the
layers of `Floorplan`_ and `Power grid`_.

1.0 GHz grade
-------------

A lane of the next generation runs at up to 128 GBd, which the block serves at 128 symbols per core cycle with a
1.0 GHz core clock. Release 2.0 adds that grade. It is a drop-in for release 1.2, with the same function (the slip
counter included), ports, pins and pin order, outlines, bumps and layers, ``WINDOW`` 24 and eight tiles. Both levels
are built again from RTL with the core clock at 1.000 ns, and the one layout of each level is signed off at both
grades, so that you can take either.

The runs of releases 1.1 and 1.2 show how far each level stands from the new period. The projections subtract the
205 ps that the period loses, and the top's also adds the 80 ps that the ``eq_*`` budget gives back.

.. list-table::
   :header-rows: 1

   * - path
     - slack at 1.205 ns
     - projected at 1.000 ns
   * - tile, ``pair_last_out`` through the table selection, subtraction and squarer into the branch metric register
     - +128.9 ps (run tile_008)
     - about -76 ps
   * - tile, lead-in slicer, at placement
     - +105.2 ps (run 002)
     - about -100 ps
   * - tile, add-compare-select, at placement
     - +163 to +192 ps (run 002)
     - about -13 to -42 ps
   * - top, ``eq_sample`` into the input register
     - +197.3 ps (run top_016)
     - about +72 ps

Closing timing
~~~~~~~~~~~~~~

#. A trial comes first. Both levels are synthesized and placed at 1.000 ns with scan flops, OCV and uncertainty
   before anything else is committed to the grade. Its run record gives the worst paths by class and the SLVT
   count, hold cells and cell area that closing them takes.
#. The tile closes by cell choice, sizing and placement, not by RTL. The add-compare-select loop and the lead-in
   slicer are recurrences of one step per stage, so retiming cannot shorten them. Moving the branch metric's table
   selection into the pair stage would widen a register by about 900 flops (300 um2), and the tile has about 10 um2
   left below 58% (57.93%, run tile_007). SLVT is used only where setup needs it. A swap costs no area, because an
   ASAP7 SLVT cell has the LVT cell's footprint, but it lowers hold slack at FF and raises leakage. The branch metric
   stages hold about a third of the tile's cells, so the SLVT share is measured against its limit, not assumed.
   Hold cells and upsizing are paid for by downsizing cells off the critical paths and by removing surplus hold
   buffers. The outline does not change, and a miss of 58% would be listed as such.
#. The top closes by repeater spacing and sizing in its bands, and keeps at least 60% of the period on every
   top-to-tile and tile-to-top path. The spare latency cycle is kept as margin.
#. The top's drop at this grade is judged against 1.7%. Where it falls short, M7, M5 and M6 straps are added in
   the strips around the worst points given in `Budgets`_, because the M8 and M9 straps cannot widen.
#. The layout is built once, constrained at 1.0 GHz, and signed off at both grades.

Selecting a grade
~~~~~~~~~~~~~~~~~

Each grade has a small constraints file, ``constraints/grade_1ghz.sdc`` or ``constraints/grade_830mhz.sdc``. It sets
``core_period``, ``equalizer_delay``, ``fec_delay``, ``tile_port_delay`` and ``core_crossing_bound``, in ps like the
rest of the SDC. The functional constraints of each level (``constraints/mlse_tile.func.sdc`` and
``constraints/mlse_top.func.sdc``) take these figures and stop with an error if no grade file was read first. The
shift and capture constraints do not depend on the grade.

Each grade also has its own sign-off configurations and design files. A design file sets the period at which the
testbench runs, so that power and drop come from activity at that grade's clock. Each top configuration takes the
tile's sign-off run of its own grade as its ``levels`` input.

.. list-table::
   :header-rows: 1

   * - file
     - 830 MHz
     - 1.0 GHz
   * - grade constraints
     - ``constraints/grade_830mhz.sdc``
     - ``constraints/grade_1ghz.sdc``
   * - tile sign-off
     - ``signoff/mlse_tile.toml``, with the specification's limits
     - ``signoff/mlse_tile_1ghz.toml``, with ``signoff/mlse_tile_1ghz.limits.toml``
   * - top sign-off
     - ``signoff/mlse_top.toml``, with the specification's limits
     - ``signoff/mlse_top_1ghz.toml``, with ``signoff/mlse_top_1ghz.limits.toml``
   * - tile design
     - ``designs/mlse_tile.json``
     - ``designs/mlse_tile_1ghz.json``
   * - top design
     - ``design.json``
     - ``designs/mlse_top_1ghz.json``

Size
----

The first synthesis showed the tile far above the statement of work's estimate of 25,000 cells, as the plan review
had foreseen. ``WINDOW`` moves the size most, so the tile was synthesized at every allowed window (record
``runs/001_window_trial.rst``).

.. list-table::
   :header-rows: 1

   * - WINDOW
     - cells
     - flops
     - area (um2)
   * - 22
     - 43,464
     - 7,575
     - 6,146
   * - 24
     - 48,323
     - 8,467
     - 6,829
   * - 26
     - 53,163
     - 9,391
     - 7,525
   * - 28
     - 59,071
     - 10,347
     - 8,318

``WINDOW`` 22 comes nearest the estimate, but with its lead-in of three symbols the detector makes noiseless errors
for every nonzero nonlinear table (``model/README.rst``), which would leave the nonlinear correction without use.
``WINDOW`` is therefore 24, the shortest window that decides the supported range without noiseless errors. The
planned sizes are corrected to what the design needs without cutting function: about 48,000 synthesized cells per
tile (8,500 flops, of them 2,400 in the sample skew), about 24,000 in the top (7,600 flops), and about 450,000
placed cells in all, with the scan swap, clock trees, repair and the top's repeaters. The branch metric stage is
the largest part of a tile, at about 800 cells a step, because it computes both options of the third tap for each
branch, which keeps the squarer out of the survivor feedback.

Release 1.1's delay banks (Delay banks) change the tile's size little: 47,481 synthesized cells and 51,768 placed
(run ``tile_007``), against 48,323 and 53,555 in release 1.0 (run ``tile_005``). The banks hold the same bits in
fewer flops on the clocked path and add the row multiplexers, and the routed tile holds 1,131 hold buffers in place of 2,812.
