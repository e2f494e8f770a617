Tile floorplan
==============

The tile is a rectangle whose core holds its final cell area at 58% utilization. The outline was worked out from
the synthesized netlist of release 1.0 and frozen at its RTL freeze. The floorplan stage still prints the
derivation for the current netlist, but keeps the frozen outline (``frozen_die`` in ``flow/tile/settings.tcl``).
This page gives the derivation and the figures of release 1.0's RTL (``WINDOW`` 24).

Outline
-------

The final cell area is the synthesized area, plus the growth of every flop into its scan twin, plus an
allowance of 10% for the clock tree, hold buffers and timing repair:

.. math::

   A_\mathrm{final} = (A_\mathrm{synth} + n_\mathrm{flop} (a_\mathrm{SDFHx1} - a_\mathrm{DFFHQNx1})) \times 1.10,
   \qquad A_\mathrm{core} = A_\mathrm{final} / 0.58

The aspect comes from the box. Its half width holds three tile columns, two channels of 12 um, the vertical notch
strip of 12 um and a left edge strip of 10 um for the ring, scan and test ports. Its half height must hold the
right leg, which is one tile row plus the bottom strip of 18 um and the horizontal notch strip of 8 um. The left
half needs 4 um less. With the box twice as wide as high, the tile's width and height follow from

.. math::

   3w + 2 \cdot 12 + 12 + 10 = 2 (h + 18 + 8) \quad\Rightarrow\quad 3w = 2h + 6

The core has a margin of 1.08 um (four rows, twenty sites) on every side, for the pins and the row-end caps. The
stage solves the quadratic for the height, rounds the core up to whole rows (0.27 um) and sites (0.054 um), and
sets the width by the aspect.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cell area
     - 6,828.8 um2 (48,323 cells)
   * - flops
     - 8,467
   * - scan growth (0.0729 um2 a flop)
     - 617.2 um2
   * - final cell area, with 10% allowance
     - 8,190.7 um2
   * - core at 58%
     - 14,137 um2 (97.686 by 144.720 um, 536 rows of 1,809 sites)
   * - die
     - 99.846 by 146.880 um
   * - box that follows (W = 2H)
     - about 692 by 346 um

This outline is much larger than the 77 by 110 um of the first estimate, because the synthesized tile has about
6,800 um2 of cells against the 4,900 um2 that an outline of 8,500 um2 at 58% allows. At the placement stage the
tile fills 54.5% of its core.

Release 1.1's delay banks synthesize to 7,048.8 um2 (47,481 cells, 8,546 flops), from which the derivation would
give a die of 101.304 by 149.040 um. The outline stays frozen, and the final utilization must still lie within
55% to 58%: it is 57.93% (run ``tile_006``), because the hold buffers that the banks save make up most of the
allowance that the derivation adds.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - order
   * - ``win_valid``, ``win_sample``
     - top
     - M5
     - ``win_valid`` first, then bit 0 upward from left to right
   * - ``cfg_loaded``, ``dec_valid``, ``dec_bit``, ``dec_rel``
     - bottom
     - M5
     - the two flags, then each ``dec_bit[k]`` beside its four ``dec_rel`` bits, from left to right
   * - ``ring_in_*``
     - left, 60% to 90% of the height
     - M4
     - ``valid``, ``sof``, then data bit 0 upward
   * - ``ring_out_*``
     - right, at the heights of ``ring_in_*``
     - M4
     - as ``ring_in_*``
   * - ``core_clk``, ``ring_clk``
     - left, middle 4%
     - M4
     -
   * - ``core_rst_n``, ``ring_rst_n``, ``scan_en``
     - left, 10% to 25%
     - M4
     -
   * - ``scan_in``
     - left, 30% to 40%
     - M4
     - chain 0, then chain 1
   * - ``scan_out``
     - right, at the heights of ``scan_in``
     - M4
     - as ``scan_in``

The ring and scan pins face each other across the tile, so a chain through the tiles runs from left to right with
short hops in the channels between columns.

Power grid, taps and layers
---------------------------

The rails run on M1 and M2 along the rows. M5 carries vertical straps 0.12 um wide and M6 horizontal straps
0.288 um wide, both at a pitch of 5.4 um for each net, and the M6 straps are the tile's supply pins, so that the
top's vertical M7 straps cross them anywhere. The M5 to M6 vias use a cut pitch of 0.096 by 0.322 um, the spacing
at which the router builds them without breaking the cut spacing rule.

Tap cells stand every 25 um along each row, with a tap cell at both ends of every row, so no cell is more than
about 13 um from a tap, well inside the 30 um that the tap rule allows. Signals route on M2 to M6 and clocks on M4 to M6.

Check
-----

``make check-floorplan-tile`` runs ``scripts/check_floorplan.py`` on the placed DEF and the flow's settings. It
holds the placed utilization between 49.7% and 58% (the placed design lacks the clock tree and timing repair, for
which the outline leaves 10%), every pin on its edge with the clocks within 5% of the middle, signal pins and the
routing layers at M6 or below, supply pins on M6, taps present within 30 um of every cell in its row, no plain
flop left, and both chains traced from ``scan_in`` to ``scan_out`` through every scan flop. It exits with 1 on a
miss.

A patched copy of the placed DEF shows the check failing. ``tests/floorplan/bad_def.py`` moves
``win_sample[0]`` to the left edge, turns one scan flop back into a plain flop and removes every tap cell:

.. code-block:: text

   python3 tests/floorplan/bad_def.py < build/mlse_tile/5_place.def > build/mlse_tile/checks/5_place_bad.def
   python3 scripts/check_floorplan.py --def build/mlse_tile/checks/5_place_bad.def --settings flow/tile/settings.tcl
   MISS  193 pins win_* on the top edge: off it win_sample[0]
   MISS  0 tap cells placed
   MISS  every cell within 30 um of a tap in its row (worst inf um)
   MISS  8466 scan flops and no plain flop: ring_rst_n_pin$_DFF_P_
   MISS  chain scan_in[1] to scan_out[1] runs through 0 scan flops
   MISS  every scan flop lies on a chain (202 off)
   check_floorplan: 6 misses

It exits with 1. The plain flop heads chain 1, so that chain ends at its first flop, which the last two lines show.
