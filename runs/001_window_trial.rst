Run 001: window trial synthesis
===============================

The tile's first synthesis at ``WINDOW`` 24 came out at 48,323 cells, almost twice the statement of work's
estimate of 25,000, so the tile was synthesized at every allowed window to choose ``WINDOW`` from the counts, as
the plan review asked.

``make synth-trials-tile`` (slow corner, LVT ahead of SLVT, 1,205 ps, registers kept by name, no scan), at commit
``f9925c7`` of the RTL:

.. list-table::
   :header-rows: 1

   * - WINDOW
     - cells
     - flops
     - SLVT
     - area (um2)
   * - 22
     - 43,464
     - 7,575
     - 5.4%
     - 6,146
   * - 24
     - 48,323
     - 8,467
     - 7.4%
     - 6,829
   * - 26
     - 53,163
     - 9,391
     - 6.0%
     - 7,525
   * - 28
     - 59,071
     - 10,347
     - 9.0%
     - 8,318

``WINDOW`` 22 comes nearest 25,000 cells, but the reference model's noiseless sweep (``model/README.rst``, Tap
range) found errors at 22 for every nonzero nonlinear table: 29 in 49.2 million grid symbols with ``|nl| <= h0/8``
and 8 with ``h0/16``. Its lead-in of three symbols is too short for the start of the trellis to settle when ``2*h1``
is close to ``h0``. At 24 the same sweep found no error with ``|nl| <= h0/8`` in about 137 million symbols. A
window of 22 would have left the nonlinear correction without use, so ``WINDOW`` stays 24, and the planned sizes in
``doc/plan.rst`` (Size) are corrected to the synthesized figures.

The branch metric stage is the largest part of a tile (about 800 cells a step), then add-compare-select (about 300
a step) and the sample skew (about 2,400 flops). None of it is optional function. What was not tried: an
implementation with the squarer inside the survivor feedback (four branch metrics a step instead of eight), which
would save about 10,000 cells a tile if the stage still met 1.205 ns; the add-compare-select step alone has 239 ps
of slack at 923 ps without wires.
