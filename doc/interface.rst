Anapaest-MLSE interface
=======================

This page gives everything that can be seen at the ports and through the register ring of ``mlse_top`` and
``mlse_tile``. The arithmetic behind the outputs is in the Anapaest-MLSE specification. Bit 0 of a vector is its
least significant bit.

The core clock's period depends on the speed grade (``core_clk`` below, and the specification, section Budgets).
Every timing statement on this page holds at both periods, and a time given in cycles counts core cycles unless the
ring clock is named.

Top ports
---------

All ports of ``mlse_top`` are listed below. Timing is given against the clock in the second column. Ports marked
asynchronous pass a synchronizer before use.

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - port
     - clock
     - dir
     - meaning
   * - ``core_clk``
     - \-
     - in
     - core clock, 830 MHz (1.205 ns) or 1.000 GHz (1.000 ns) by grade
   * - ``ring_clk``
     - \-
     - in
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - \-
     - in
     - scan shift clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - async
     - in
     - core reset, active low
   * - ``ring_rst_n``
     - async
     - in
     - ring reset, active low
   * - ``eq_valid``
     - core
     - in
     - the word on ``eq_sample`` is valid
   * - ``eq_sample[1023:0]``
     - core
     - in
     - 128 samples, sample ``i`` (8-bit two's complement) on bits ``8i+7:8i``, sample 0 first in time. At half
       rate only ``eq_sample[511:0]`` (samples 0 to 63) is read.
   * - ``eq_align_lock``
     - core
     - in
     - the upstream alignment is locked, so ``eq_align_phase`` is valid for this word
   * - ``eq_align_phase[3:0]``
     - core
     - in
     - bit position (0 to 9) of the first RS symbol boundary in this word's decided bit stream
   * - ``fec_valid[25:0]``
     - core
     - out
     - thermometer code, lane ``k`` carries a symbol when bit ``k`` is 1 (lanes are filled from 0 upward)
   * - ``fec_data[259:0]``
     - core
     - out
     - lane ``k`` on bits ``10k+9:10k``, the first bit in stream order on bit ``10k``
   * - ``fec_min_rel[103:0]``
     - core
     - out
     - lane ``k`` on bits ``4k+3:4k``, the least reliability of the symbol's ten bits
   * - ``fec_weak_idx[103:0]``
     - core
     - out
     - lane ``k`` on bits ``4k+3:4k``, index (0 to 9) of the least reliable bit, the lowest index on a tie
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[15:0]``
     - ring
     - in
     - ring word from the host, ``sof`` marks a frame header
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[15:0]``
     - ring
     - out
     - ring word back to the host
   * - ``test_mode``
     - static
     - in
     - 1 puts ``scan_clk`` on the core and ring clock trees
   * - ``scan_en``
     - static
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - scan
     - in/out
     - scan chains, see `Scan chains`_

Tile ports
----------

``mlse_tile`` has one parameter, ``WINDOW``, which is never overridden at the top. Every core-domain input is
registered at the pin and every output comes from a register. The ring ports are the exception on the input side:
the ring node registers the ring word once, at its output, so ``ring_in_*`` passes the node's frame logic first.

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - port
     - clock
     - dir
     - meaning
   * - ``core_clk``
     - \-
     - in
     - core clock from the top's per-tile clock gate (``scan_clk`` in shift mode)
   * - ``ring_clk``
     - \-
     - in
     - ring clock (``scan_clk`` in shift mode)
   * - ``core_rst_n``
     - core
     - in
     - synchronous core reset, active low, from the top's reset pipeline
   * - ``ring_rst_n``
     - ring
     - in
     - synchronous ring reset, active low, from the top's reset pipeline
   * - ``win_valid``
     - core
     - in
     - the window on ``win_sample`` is valid
   * - ``win_sample[WINDOW*8-1:0]``
     - core
     - in
     - window sample ``j`` on bits ``8j+7:8j``, sample 0 first in time
   * - ``dec_valid``
     - core
     - out
     - the decisions of one window are on ``dec_bit`` and ``dec_rel``
   * - ``dec_bit[31:0]``
     - core
     - out
     - decided symbol ``i`` (0 to 15) as Gray bits, the first (MSB) on ``2i`` and the second (LSB) on ``2i+1``
   * - ``dec_rel[127:0]``
     - core
     - out
     - reliability of ``dec_bit[k]`` on bits ``4k+3:4k``, 0 (least) to 15
   * - ``cfg_loaded``
     - core
     - out
     - the active configuration has been loaded by a commit since the last core reset
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[15:0]``
     - ring
     - in
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[15:0]``
     - ring
     - out
     - ring word to the next node
   * - ``scan_en``
     - static
     - in
     - scan shift enable and clock gate test enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - scan
     - in/out
     - chain 0 on the core tree, chain 1 on the ring tree

Scan chains
-----------

The chains never mix the core and ring trees. In the RTL the scan outputs are tied low; the flow swaps the flops
for scan flops and stitches the chains by location.

.. list-table::
   :header-rows: 1

   * - top chain
     - contents
   * - 0 to 7
     - core chain (chain 0) of tile 0 to tile 7
   * - 8
     - the top's own core-tree flops
   * - 9
     - the top's own ring-tree flops
   * - 10
     - the ring chains (chain 1) of tiles 0 to 7, in that order

Register ring
-------------

The ring carries register reads and writes from the host on ``ring_clk``. It runs from the left edge through the
top's node, then tiles 0 to 7 in order, and back out on ``ring_out_*``. Each node registers the ring word once, so a
word leaves ``ring_out`` nine ring cycles after it enters ``ring_in``. A word with ``valid`` low is an idle word, and
every idle word leaves with ``sof`` and ``data`` zero.

Frames
~~~~~~

A frame is two valid words, a header with ``sof`` 1 and a data word with ``sof`` 0, which is the next valid word
after the header. Idle words may stand between them.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 15:14
     - ``op``
     - 0 none, 1 write, 2 read, 3 none
   * - 13
     - ``bcast``
     - broadcast: a write is taken by every tile and not by the top's node, a read by no node
   * - 12:9
     - ``hops``
     - hop count: 0 addresses the top's node, ``k+1`` addresses tile ``k``
   * - 8
     - \-
     - 0, passed on unchanged
   * - 7:0
     - ``addr``
     - register address

Every node passes every header on with ``hops`` decremented by one, modulo 16, and takes the frame whose ``hops`` it
receives as 0 (broadcast frames aside). The count then wraps to 15, so no later node takes it. A taken write is
applied when its data word arrives, and that data word is passed on unchanged. A taken read replaces the data word
with the register's value. A data word that no header precedes is passed on unchanged. A header that arrives in
place of a data word ends the earlier frame, which is then dropped by every node that took it.

Tile registers
~~~~~~~~~~~~~~

Shadow registers live on ``ring_clk``. A commit copies them into the active registers on ``core_clk``, where the
datapath reads them. Reads return the shadows. Unlisted addresses read 0 and ignore writes, and unused bits read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``NODE_ID``
     - RO
     - 0xA501
     - node type, tile
   * - 0x01
     - ``COMMIT``
     - WO
     - \-
     - writing bit 0 as 1 requests a commit; reads 0
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - bit 0 ``commit_pending``, bit 1 ``cfg_loaded``, bit 2 ``write_error`` (sticky, write 1 to clear), bit 3
       ``core_in_reset``
   * - 0x04
     - ``H0``
     - RW
     - 0x20
     - ``h0``, bits 7:0
   * - 0x05
     - ``H1``
     - RW
     - 0x00
     - ``h1``, bits 7:0
   * - 0x06
     - ``H2``
     - RW
     - 0x00
     - ``h2``, bits 7:0
   * - 0x07
     - ``NOISE_SCALE``
     - RW
     - 0x10
     - ``noise_scale``, bits 7:0
   * - 0x08
     - ``OFFSET``
     - RW
     - 0x0
     - ``offset``, bits 3:0
   * - 0x10 to 0x1F
     - ``NL0`` to ``NL15``
     - RW
     - 0x00
     - ``nl[addr-0x10]``, bits 7:0

The active registers reset to the same values as the shadows. ``STATUS`` bits 1 and 3 pass synchronizers from the
core side. Bit 1 follows ``cfg_loaded`` and bit 3 follows ``core_rst_n``, each by up to three ring cycles.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``NODE_ID``
     - RO
     - 0xA500
     - node type, top
   * - 0x01
     - ``COMMIT``
     - WO
     - \-
     - writing bit 0 as 1 requests a commit of ``RATE``; reads 0
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - bits 0 to 3 as in a tile; bit 4 ``half_rate`` (the rate in effect), bit 5 ``ready`` (words are accepted)
   * - 0x03
     - ``LOADED``
     - RO
     - 0x00
     - bit ``k`` is tile ``k``'s ``cfg_loaded``
   * - 0x04
     - ``RATE``
     - RW
     - 0x0
     - bit 0: 1 selects half rate
   * - 0x05
     - ``SLIP_COUNT``
     - RO
     - 0x0000
     - phase slips since the last core reset, modulo 2\ :sup:`16`

Phase slips
~~~~~~~~~~~

The top counts phase slips of the upstream alignment, so that you can see how often it moves while the gearbox
is aligned. A phase slip is a core cycle in which an accepted word reaches the gearbox with ``eq_align_lock`` at 1
and ``eq_align_phase`` from 0 to 9, the gearbox is aligned, and the phase differs from the one that the gearbox
predicts from its residue, so the gearbox realigns on that word. These are not slips:

- the first alignment after a core reset or a rate change, because the gearbox is not aligned then;
- a locked word whose phase is 10 to 15, which the gearbox ignores for alignment;
- an unlocked word, and the idle cycles after a locked word, in which ``eq_align_lock`` and ``eq_align_phase``
  keep their last values but no word is accepted;
- a word that reaches the gearbox in the cycle in which a core reset or a rate change clears it.

At most one slip is counted per core cycle. The count is kept in the core domain and crosses to the ring through a
Gray code and a two-flop synchronizer on every bit, so a read returns the count from before or after the last slip
and never a mix of the two. It trails the core side by up to three ring cycles. The count wraps from 0xFFFF to 0, so
you take the difference of two reads modulo 2\ :sup:`16`, and you read at least once every 65,535 slips to keep it
unambiguous.

A core reset clears the count in one core cycle, which can change several Gray bits at once, so ``SLIP_COUNT`` reads 0
from the ring cycle in which ``core_in_reset`` reads 1 until the release has passed the synchronizers. This holds
for a core reset of at least 30 ns (Integration notes, section Resets), which ``core_in_reset`` always shows. A ring
reset leaves the count, and the first read after the ring reset ends returns it.

Register map
~~~~~~~~~~~~

The two tables below list every field that the host can reach, one row a field, with its bits in the data word.
You address the top's node with ``hops`` 0 and tile ``k`` with ``hops`` ``k+1``. The access codes are RW (read
and write), RO (writes are ignored), W1 (writing 1 starts an action, and the bit reads 0) and W1C (writing 1
clears the bit, and writing 0 leaves it). The reset values are read once both resets have been released and the
synchronizers have settled. Every address that a table does not list reads 0 and ignores writes, and so does
every bit above the fields of a listed address.

Top node:

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 9 9 43

   * - address
     - field (bits)
     - width
     - reset
     - access
     - effect
   * - 0x00
     - ``NODE_ID`` (15:0)
     - 16
     - 0xA500
     - RO
     - node type, top
   * - 0x01
     - ``COMMIT`` (0)
     - 1
     - 0
     - W1
     - requests a commit of ``RATE``. Refused, with ``write_error`` set, while a commit is pending or the core
       reset is asserted
   * - 0x02
     - ``commit_pending`` (0)
     - 1
     - 0
     - RO
     - set by a taken commit, cleared when the core side acknowledges the copy
   * - 0x02
     - ``cfg_loaded`` (1)
     - 1
     - 0
     - RO
     - the rate in effect has been loaded by a commit since the last core reset
   * - 0x02
     - ``write_error`` (2)
     - 1
     - 0
     - W1C
     - set by a refused commit or by a ``RATE`` write while a commit is pending, cleared by a ring reset
   * - 0x02
     - ``core_in_reset`` (3)
     - 1
     - 0
     - RO
     - the core reset is asserted, up to three ring cycles after ``core_rst_n`` changes
   * - 0x02
     - ``half_rate`` (4)
     - 1
     - 0
     - RO
     - the rate in effect, 1 for half rate
   * - 0x02
     - ``ready`` (5)
     - 1
     - 0
     - RO
     - words are accepted
   * - 0x03
     - ``LOADED`` (7:0)
     - 8
     - 0x00
     - RO
     - bit ``k`` is tile ``k``'s ``cfg_loaded``
   * - 0x04
     - ``RATE`` (0)
     - 1
     - 0
     - RW
     - shadow of the rate, 1 for half rate, taken into effect by the next commit. A write while a commit is pending
       is dropped
   * - 0x05
     - ``SLIP_COUNT`` (15:0)
     - 16
     - 0x0000
     - RO
     - number of phase slips since the last core reset, counting modulo 2\ :sup:`16`. Reads 0 while
       ``core_in_reset`` is 1. A ring reset leaves it. Up to three ring cycles behind the core side

Tile node:

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 9 9 43

   * - address
     - field (bits)
     - width
     - reset
     - access
     - effect
   * - 0x00
     - ``NODE_ID`` (15:0)
     - 16
     - 0xA501
     - RO
     - node type, tile
   * - 0x01
     - ``COMMIT`` (0)
     - 1
     - 0
     - W1
     - requests a commit of the shadows. Refused, with ``write_error`` set, while a commit is pending or the core
       reset is asserted
   * - 0x02
     - ``commit_pending`` (0)
     - 1
     - 0
     - RO
     - set by a taken commit, cleared when the core side acknowledges the copy
   * - 0x02
     - ``cfg_loaded`` (1)
     - 1
     - 0
     - RO
     - the active registers have been loaded by a commit since the last core reset
   * - 0x02
     - ``write_error`` (2)
     - 1
     - 0
     - W1C
     - set by a refused commit or by a shadow write while a commit is pending, cleared by a ring reset
   * - 0x02
     - ``core_in_reset`` (3)
     - 1
     - 0
     - RO
     - the core reset is asserted, up to three ring cycles after ``core_rst_n`` changes
   * - 0x04
     - ``h0`` (7:0)
     - 8
     - 0x20
     - RW
     - cursor tap, two's complement
   * - 0x05
     - ``h1`` (7:0)
     - 8
     - 0x00
     - RW
     - first post-cursor tap, two's complement
   * - 0x06
     - ``h2`` (7:0)
     - 8
     - 0x00
     - RW
     - second post-cursor tap, two's complement
   * - 0x07
     - ``noise_scale`` (7:0)
     - 8
     - 0x10
     - RW
     - reliability per unit of path metric difference, in units of 1/128
   * - 0x08
     - ``offset`` (3:0)
     - 4
     - 0x0
     - RW
     - shift of each reliability toward the traced-back decision
   * - 0x10 + ``i``
     - ``nl[i]`` (7:0)
     - 8
     - 0x00
     - RW
     - nonlinear correction for current level index ``a`` and previous level index ``b``, where ``i = 4a + b``,
       two's complement

Every RW field of a tile is a shadow. The datapath uses it from the commit after the write, and a shadow write
while a commit is pending is dropped. A ring reset returns every shadow and ``RATE`` to its reset value, and a
core reset returns the active registers and the rate in effect to theirs.

Commit
~~~~~~

Writing ``COMMIT`` toggles the node's commit toggle, and ``commit_pending`` is set until the core side has copied the
shadows and acknowledged. The core side sees the toggle through a two-flop synchronizer, copies the shadows into the
active registers in one core cycle, and returns an acknowledge toggle through a synchronizer. In a tile the table
``T`` follows one cycle after the copy, and ``cfg_loaded`` rises with it. At the specified clock periods a commit takes
3 or 4 ring cycles from the data word of its frame to ``commit_pending`` falling.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a shadow write while a commit is pending
     - the write is dropped and ``write_error`` is set, so the copy always sees stable shadows
   * - a commit while a commit is pending
     - the request is dropped and ``write_error`` is set
   * - a commit while the core reset is asserted (``core_in_reset``)
     - the request is dropped and ``write_error`` is set
   * - a commit during traffic
     - taken at once. Words accepted from ``WINDOW+12`` core cycles before the frame's data word reaches the node
       until 4 ring cycles and 8 core cycles after it may be decided with a mix of the old and new settings. Every
       other word is decided with one of them
   * - a commit to a stopped tile (half rate)
     - stays pending until the tile's clock restarts, then completes. A commit that meets the clock stop completes
       before it or stays pending until the restart, and ``commit_pending`` shows which. A ring reset wakes the
       tile, and a commit waiting on it completes with the shadows from before the reset
   * - a rate change with traffic
     - ``ready`` falls when the commit of ``RATE`` reaches the core side, and every word until ``ready`` rises again is
       dropped. Words accepted before ``ready`` falls are decided at the old rate, and their RS symbols leave before
       the gearbox is cleared. The clear drops the residue, the last word's bits that fill no whole symbol. The host
       must hold ``eq_valid`` low from before the commit until ``STATUS`` shows the new ``half_rate`` and ``ready``,
       because the equalizer has no other way to learn which word is the first at the new rate. The first locked
       word after the clear aligns the gearbox again. That alignment is not a slip, and ``SLIP_COUNT`` keeps its
       count through the rate change
   * - a commit of ``RATE`` that keeps the rate in effect
     - changes nothing. ``ready`` stays 1 and the gearbox keeps its alignment
   * - a commit back to half rate while a change to full rate waits for ``cfg_loaded`` of tiles 4 to 7
     - takes effect as a change to half rate, and ``ready`` rises with tiles 0 to 3 and the top loaded
   * - a phase slip while locked
     - the gearbox realigns on the first locked word whose phase differs from its prediction, dropping the partial
       symbol in the residue and the word's bits before the new phase
   * - lock low while aligned
     - the gearbox keeps its alignment and predicted phase
   * - a read of ``SLIP_COUNT`` during a slip
     - returns the count from before or after the slip, never a mix of the two, because one Gray bit changes per
       slip. A slip is seen by a read that starts at least three ring cycles after the slip's word reaches the
       gearbox
   * - idle cycles after a locked word
     - no slip is counted, although lock and phase hold the last word's values and differ from the prediction
   * - a core reset alone, in traffic
     - clears the input stage, every valid chain, the gearbox, every node's active registers (to the reset values)
       and ``cfg_loaded``, and the top's rate in effect (to full rate). Words are dropped from the assertion until
       every running node is loaded again by a commit; there is no automatic commit. The ring, the shadows and any
       frame in flight are not touched. A commit that was pending is cancelled: the core side takes the toggle's
       level without a copy and acknowledges it, so ``commit_pending`` clears. The clocks of stopped tiles run during
       the reset. ``SLIP_COUNT`` is cleared, and reads 0 from the cycle in which ``core_in_reset`` reads 1. Symbols
       of earlier words can leave until ``fec_valid`` falls, on the fifth core edge at which ``core_rst_n`` is
       sampled low
   * - the first access after a core reset ends
     - a ring access is served in every cycle; ``core_in_reset`` reads 1 until the release has passed the
       synchronizers. The first word after the release is dropped until the nodes are loaded. A read of
       ``SLIP_COUNT`` in the first ring cycle after the release returns 0, and the count starts again from 0 with the
       first slip after the gearbox is aligned again
   * - a ring reset alone, in traffic
     - clears every node's frame state, shadows (to the reset values), commit toggle and ``write_error``, and drops the
       frames in flight. Traffic runs on in the active registers. Each core side sees the ring reset through a
       synchronizer, ignores the commit toggle while it is asserted and takes its new level on release without a
       copy. The clocks of stopped tiles run during the ring reset and 16 core cycles after it, so that their core
       sides see it too. ``SLIP_COUNT`` keeps counting through the ring reset, because the count and its Gray
       code are in the core domain and the synchronizer has no reset
   * - a frame cut by a ring reset
     - dropped by every node that its data word has not reached when that node's reset acts. A commit whose data
       word reaches a node in the ring cycle before that node's reset acts may be cancelled without a copy, and an
       earlier one completes
   * - the first access after a ring reset ends
     - ``ring_rst_n`` passes a two-flop synchronizer and a reset pipeline. The top's node leaves reset on the fourth
       ring edge at which ``ring_rst_n`` is sampled high, and each tile's node one edge later, together with the
       first word that the top's node takes. Ring words on those four edges are ignored, and a header on the fifth
       edge, the first cycle after the reset ends, is taken. A read of ``SLIP_COUNT`` taken there returns the count,
       with every slip whose word reached the gearbox at least three ring cycles before the read's data word
   * - ``ring_in`` while the ring reset is asserted
     - the reset acts in the top's node on the fifth ring edge at which ``ring_rst_n`` is sampled low and in each
       tile's node one edge later. Words on ``ring_in`` from the fifth edge on are ignored, words still in the ring
       then are dropped, and ``ring_out_valid`` falls on the sixth edge and stays low until words pass again after
       the release
