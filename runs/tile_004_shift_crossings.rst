Run tile_004: shift-mode hold between the tile's trees, and the scan enable's slew
===================================================================================

Flat timing of run flat_001 missed hold in shift mode by 72.3 ps at FF, from a tile's core-tree registers to its
ring-side synchronizers, because the top's ring tree reached the tiles 80 to 115 ps after its core tree. The tile
alone is timed with both clock pins in step, so its own hold repair never saw that offset.

First attempt: a budget
-----------------------

The tile's shift constraints gave ``ring_clk`` a source latency of 150 ps, so that hold repair would cover the paths
from the core side into the ring side (commit ``662fda6``). A latency range (0 to 150 ps) was tried first and
dropped at once: the timer keeps the early and late source latency apart on paths inside the ring tree as well,
which asked 150 ps of every ring-side register. With the fixed latency the tile routed and passed its own slack
check (setup +143.8 ps, hold +7.5 ps), but the flat timing of trial g2 (run top_012's layout) missed by 93.4 ps in
the other direction:

.. code-block:: text

   Startpoint: u_tile7/u_config.g_shadow_nl[6].value[4]$_SDFF_PP0_   (ring tree, 909.8 ps at SS)
   Endpoint:   u_tile7/u_config.nl[52]$_DFF_P_                       (core tree, 1083.5 ps at SS)
           -93.4   slack (VIOLATED)

The core tree reaches tile 7 through the top's clock gate of the upper tiles, so there it arrives about 60 ps after
the ring tree, while tiles 0 to 3 see the ring tree later. The offset changes sign from tile to tile and with each
build of the top's trees, so no fixed budget in the tile covers both directions.

The fix: an exception with its proof
------------------------------------

In shift mode ``scan_en`` is high, and every register that ends a path between the trees is a scan flop, which then
takes its scan input. No such register captures its functional input in that mode, so the hold check on that input
does not apply there. ``constraints/mlse_tile.crossings.tcl`` names those registers (the first stages of the three
synchronizers and the active configuration registers that copy the shadows, 169 flops), the tile's shift
constraints lift hold on their ``D`` pins, and flat timing applies the same to each tile instance. The fixed ring
latency was taken out (commit ``a139fa7``).

``make check-crossing-ends-tile`` proves the condition on the netlist: each named register must be an ``SDFH``
scan flop whose ``SE`` pin is driven from ``scan_en`` through buffers and an even number of inverters, and each
name must match a register. It runs in CI on the placed netlist and in ``make signoff`` on the final one, and
``tests/crossings`` shows it failing on a plain flop, an enable from another net, an inverted enable and a name that
matches nothing.

The scan enable's slew
----------------------

The tile's first whole run of this session failed ``electrical``: 14 clock gates' ``SE`` pins at 367 ps against
320 ps at SS, behind one inverter that timing repair had put on ``scan_en``. Repair of slew and load leaves a net
under case analysis alone, and the global-route stage held ``scan_en`` by case analysis in both modes. The stage now
sets the enable free in both modes while it repairs slew and load, before and after the timing repairs (commit
``1116f2e``), as placement already did.

.. list-table::
   :header-rows: 1

   * - figure
     - before (150 ps ring budget)
     - after (exception)
   * - flat hold, shift mode, SS / FF
     - -93.4 / -48.4 ps (trial g2)
     - +12.7 / -3.9 ps, the FF miss on a top path (see run top_013)
   * - tile setup / hold, the flow's extracted reading
     - +136.3 / +8.0 ps
     - +123.1 / +7.4 ps
   * - tile delay cells (``hold*``)
     - 2,999, 241.3 um2
     - 2,812, 221.7 um2
   * - ``electrical``
     - 14 ``SE`` pins over 320 ps
     - pass

Not checked here: capture cycles in shift mode are not specified, so no timing covers a capture with scan_en low
between shifts; the flat check judges each mode as the constraints state it.
