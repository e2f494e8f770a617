Run top_006: static drop and the ports' hold
=============================================

With the straps kept whole (run top_005), the drop analysis ran and failed on VSS, and the rebuilt layout missed
hold by 3.7 ps in the shift mode
(``signoff run ... --only ir,grid,lvs,routing,parasitics,slack,power``):

::

   fail drop/VSS: 1.8177 % (at most 1.6), 12.7 mV at clkbuf_leaf_53__09075_ (628.884, 163.08)
   fail hold/shift/FF: -0.003736 ns (at least 0), eq_sample[60] to u_input.pin_lower[60]$_DFF_P_/D

Drop
----

The worst VSS drop lay along the top of the right leg, 9 to 13 mV against 3 to 9 mV elsewhere. The leg's bump
rows stand at y = 25, 75 and 125 um, and the next row, at 175 um, would stand across the notch, so the leg's top
40 um were fed over M7 alone, 34 um from the nearest VSS M8 strap. One more M8 pair under the notch edge, VDD at
161.6 um and VSS at 165.6 um, ties the M9 straps together there. The grid check lets this pair through as the only
M8 straps that tap no bump.

Hold
----

The input delays count from the register closest to the mean clock arrival, and the constraints pick that register
while they are read. The stages read them before any wire was estimated, and the final report even before the
extracted parasitics, so the pick, and with it every input's hold, came from a clock without wires. A larger hold
margin did not help: 12 ps on the global routes still left -2.1 ps in the flow's own extracted reading. Each stage
now reads the constraints again once its wires are estimated or extracted. The final report also had the shift
mode's scenes made only after the parasitics were read, so they had none, which showed as -57 ps of false hold
misses until the modes came first.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (``d2026cc``)
   * - static drop VDD / VSS
     - 1.40% / 1.82%
     - 1.24% / 1.58% (limit 1.6%)
   * - worst hold, FF, shift mode
     - -3.7 ps
     - +6.6 ps
   * - worst setup, SS
     - +149.3 ps
     - +103.4 ps
   * - clock skew / port skew
     - 81 ps / 53 ps
     - 91 ps / 58 ps
   * - placed cells
     - not counted
     - 38,964

The VSS drop passes by 0.02 points of the supply, and its worst place is still at the top of the right leg, where
the leg's VSS M9 straps reach their bumps only from y = 75 um. Setup lost 46 ps against run top_005, most of it when
the stages began to read the constraints again: the flow's own extracted reading went from +130 ps to +96 ps with
that change alone, on paths from the ``eq_sample`` ports.
