Run flat_002: flat timing of the signed-off levels
==================================================

``make check-flat-timing`` linked the top's final netlist of run top_013 with the tile's of run tile_005 in all
eight instances, read each level's extracted parasitics from those sign-off runs, sourced the top's constraints of
each mode and, in shift mode, the tile's own exception on the registers that end a path between its trees
(``constraints/mlse_tile.crossings.tcl``, 169 registers in each tile), and timed every mode at SS, TT and FF. Port
paths are shown apart and not judged, as in run flat_001.

.. code-block:: text

   mode       flat setup       tile        top  flat hold       tile        top port setup  port hold  (ps)
   func   SS       132.0      132.5          -       18.0       22.0          -      182.0       29.7
   func   TT       414.7      272.9          -       14.1       13.5          -      298.8        9.1
   func   FF       523.7      311.3          -        5.1        7.0          -      363.5       22.5
   shift  SS      8741.6     3250.5          -       18.0       27.4          -     4426.6       21.7
   shift  TT      9071.6     3458.6          -       14.1       14.1          -     4665.6        8.9
   shift  FF      9256.7     3575.3          -        7.0        7.0          -     4789.7        2.4
   check_flat_timing: pass

.. list-table::
   :header-rows: 1

   * - figure
     - run flat_001
     - this run
   * - worst flat setup
     - +131.9 ps, SS
     - +132.0 ps, SS
   * - worst flat hold, functional mode
     - +1.6 ps, FF
     - +5.1 ps, FF
   * - worst flat hold, shift mode
     - -72.3 ps, FF (missed)
     - +7.0 ps, FF
   * - ``scan_clk`` insertion and skew over both levels, SS
     - 818 to 1,032 ps, 214 ps
     - 776 to 1,027 ps, 251 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 586 to 725 ps, 140 ps
     - 571 to 716 ps, 146 ps

Flat hold in functional mode is 1.9 ps tighter than the tile alone at FF, inside the margin that the closing notes
lead one to leave. In shift mode the paths between the trees no longer bind: the worst hold is a path inside one
tree, equal to the tile's own. The insertion ranges cover every register clock pin of both levels, so the skew
figures include the offset between tiles that the top's tree balances at the tiles' clock pins.
