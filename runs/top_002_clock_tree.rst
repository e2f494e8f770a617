Run top_002: the top's clock trees and hold
============================================

The first clock tree at the top (working tree before ``c711c36``, tile views from placement) met setup by 102 ps
and left hold unmet at the fast corner after hold repair had spent its whole allowance:

::

   [INFO CTS-0901]  Latency 851.1 - 863.9 ps, skew 12.9 ps, largest slew at a register 81.4 ps, wire 46065 um
   [INFO RSZ-0046] Found 4662 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 9193 buffers, ...
   worst slack min -40.84

Causes
------

The core tree had 20 to 23 levels. The placer had pulled the core clock mux to the test pins on the left edge, at
(1.8, 226.0) um, 340 um from the ``core_clk`` pin at the inner corner, so the clock crossed the die to the mux and
came back along the spine. Every picosecond of that latency carries 5% derates, and hold sees the difference
between the early and the late derate wherever two registers' clocks part.

The registers' clocks parted early. The input stage's clock gates each drove up to 512 flops along a whole notch
strip, and the tree below such a gate is as deep as the strip is long. Before repair 1,904 of the fast corner's
hold misses were scan inputs, because chain 8 hopped between flops of different gates, and 1,490 were data
inputs, most of them the ``eq_sample`` pin registers, whose input delay counts from the mean clock arrival with no
credit for the tree that they share.

Fixes
-----

- The clock muxes are held right inside the pins of their own clocks.
- Every clock gate whose flops spread beyond one 40 um square gets a copy for each further square, at the middle
  of its flops (about 225 copies).
- Chain 8 runs through one gate's flops at a time, which took the scan-input misses from 1,904 to 8.
- Input ports get a delay cell (HB4xp67) as their buffer, and hold repair may use the LVT delay cells.
- Hold keeps 3 ps in hand rather than 6, because extraction read the worst hold within 1 ps of the estimate and
  the last 3 ps had cost some 4,000 cells.
- The router's crosstalk cures are off: in global routing they had buffered 10,517 nets into or over the tiles,
  13,024 buffers that no limit asks for.

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - now (``26cba2e``, tile's routed views)
   * - core tree latency at SS
     - 851 to 864 ps
     - 436 ps at the tiles' pins, 681 ps at the registers
   * - hold misses at FF before repair
     - 4,662
     - about 1,300
   * - hold cells at the tree / after global routing
     - 9,193 (cap reached) / \-
     - 3,680 / 4,277
   * - worst hold after repair
     - -40.8 ps
     - +8.9 ps (global routes), +3.7 ps extracted
   * - worst setup after repair
     - +102.2 ps
     - +54.6 ps at the tree, +141.8 ps extracted
   * - cells, taps and fill aside
     - about 36,000
     - 38,862

What is left
------------

About 7,000 delay cells still serve hold, 3,169 of them on the input ports and 1,391 on the results of the
tiles into the gather registers. Their count follows from the derates on some 450 ps of fast-corner latency, and
only a tree with less latency would cut it. The tree's trunk still wanders (its third and fourth levels go 150 um
left of the root and back), which the tree builder's options that were tried (no timing, other buffers, cluster
sizes, distance between buffers, gate copies by the builder) did not change.
