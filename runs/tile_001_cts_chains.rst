Run tile_001: clock tree with chains in placement order
=======================================================

The first clock tree of the tile was built from the placed tile of commit ``6d7b244`` with the step that
restitches the scan chains taken out, so the chains kept the stripe order of the placement stage. Repair ran at
SS and FF in both modes, the shift mode with one clock on both trees.

The tree itself came out as planned: 372 buffers on ``core_clk`` (latency 241 to 256 ps at SS) and 13 on
``ring_clk`` (147 to 157 ps), all LVT, with M5 wire values for the clock nets.

.. code-block:: text

   [INFO CTS-0901]  Latency 241.0 - 255.8 ps, skew 14.8 ps, largest slew at a register 40.0 ps, wire 19171 um
   [INFO RSZ-0046] Found 2798 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5703 hold buffers.

Hold repair then took 5,703 buffers, 5.8% of the cell area. Of the 2,974 endpoints under the 6 ps margin at FF
in shift mode, 2,023 were scan inputs. Neighbours on a chain in placement order mostly hang on different leaf
buffers, so their hold checks get no credit for a common clock path, and the 5% early derate on about 100 ps of
separate tree leaves them 0 to 5 ps short of the margin. Two flops on one leaf keep about 15 ps of hold slack.

The fix orders each chain by the clock net at its flops after the tree is built, and walks each group from the
flop nearest the end of the group before (``order_by_leaf`` and ``restitch_chain`` in ``flow/common/scan.tcl``).

.. list-table::
   :header-rows: 1

   * - figure (flow estimates after the tree)
     - chains in placement order
     - chains by clock leaf
   * - scan inputs under the hold margin at FF
     - 2,024
     - 91
   * - hold buffers
     - 5,728
     - 3,250
   * - cell area
     - 8,197.3 um2
     - 8,008.8 um2
   * - cells (fill and taps aside)
     - 56,471
     - 53,991
   * - setup WNS at SS
     - +140.8 ps
     - +116.5 ps
   * - worst hold
     - +6.1 ps
     - +8.9 ps

The remaining hold buffers sit on data paths: the sample skew and reliability delay lines, whose stages hang on
different clock gates, the window inputs, and in shift mode the shadow-to-active copies, where the ring tree
launches about 60 ps before the core tree at FF. This run stopped at the tree and was not routed.
