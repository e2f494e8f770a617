Run top_005: the top's first whole sign-off run
================================================

The first whole sign-off run of the top (``signoff run signoff/mlse_top.toml -j 8 --record``, layout of
``d02665f`` with the tile's routed views and GDS) took 51 minutes and ended in ``SIGNOFF FAIL``: 27 checks passed,
``ir`` could not run and ``levels`` failed.

::

   ERROR ir           0 of 2 items passed, 665 s
           error drop/VDD: power.sources: ['M9', 21.0, 19.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 79.0, 19.0] lies on no wire of VSS
   FAIL  levels       0 of 1 items passed, 0 s
           fail mlse_tile: build/signoff/mlse_tile/report.json says FAIL
   SIGNOFF FAIL mlse_top (not signed off): 27 passed; failed: ir, levels

Causes and fixes
----------------

The grid generator trims every strap at its last via. An M9 strap therefore ended at the first or last M8 strap
that it crosses, 20.2 um from the bottom edge, inside the pads of the bottom bump row, and in the right leg at
121.8 um, inside the pads of its top row. The feed points that the grid stage writes 6 um from each bump centre
lay beyond those ends. The grid stage now keeps the straps whole (``pdngen -skip_trim``) and stops if any feed
point lies on no strap of its rail. No strap reaches into the equalizer's quarter.

``levels`` reads the tile's own whole run, which failed on the tile's mutants (76.7% caught, 85% needed) and on
its missing record. Nothing at the top can mend it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, SS / TT / FF, functional mode
     - +148.3 / +300.4 / +372.1 ps
   * - worst hold slack, FF, both modes
     - +6.8 ps
   * - worst setup slack, shift mode, SS
     - +4,260 ps
   * - clock skew / port skew / clock slew
     - 81 ps / 53 ps / 23.6 ps
   * - core clock latency, SS / FF
     - 634 ps / 390 ps
   * - placed cells / the top's own cell area
     - 38,862 / 5,790.5 um2
   * - wire length / vias / router markers
     - 867 mm / 410,044 / 0
   * - power of the workload (tiles 52.7 mW)
     - 61.4 mW
   * - DRC
     - 0 violations on 463 of 2,312 windows, 157,271 markers in 14 rules that stock blocks break too
   * - bench throughput / latency
     - 128 symbols a cycle / 37 cycles (limit 38)

What was not checked
--------------------

The static drop could not be computed in this run. DRC ran on a fifth of the die's windows, drawn by the sign-off
command. LVS traced the metal to the cells' pins and took each tile as its GDS, without a check inside it.
