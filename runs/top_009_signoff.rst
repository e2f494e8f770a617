Run top_009: the top's second whole sign-off run
=================================================

The layout of ``e10f599``, with the doubled bump mesh, the notch straps and the constraints read again on each
stage's parasitics, went through a whole sign-off run (``signoff run signoff/mlse_top.toml -j 8 --record``), with
the tile's own whole run passed on the same GDS and views.

.. image:: images/top_009_signoff.png
   :width: 480

The run took 54 minutes and passed every check that applies:

::

   PASS  ir           2 of 2 items passed, 1174 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt at this run was killed by the kernel ten minutes in, out of memory, while two other sign-off runs
and two mutant syntheses held the rest of the machine. A run of the same layout without ``--record``
(``--out build/signoff/mlse_top.final``, run top_007) then failed only on ``record``, because the committed figures
were those of run top_005.

.. list-table::
   :header-rows: 1

   * - figure
     - run top_005
     - this run
   * - worst setup slack, SS / TT / FF
     - +148.3 / +300.4 / +372.1 ps
     - +123.3 / +290.6 / +365.6 ps
   * - worst hold slack, FF, both modes
     - +6.8 ps
     - +1.6 ps
   * - clock skew / port skew
     - 81 / 53 ps
     - 86 / 54 ps
   * - core clock latency, SS / FF
     - 634 / 390 ps
     - 656 / 402 ps
   * - static drop VDD / VSS (limit 1.6%)
     - not computed
     - 1.10% / 1.43%
   * - power of the workload (tiles 52.7 mW)
     - 61.4 mW
     - 61.5 mW
   * - placed cells / the top's own cell area
     - 38,862 / 5,790.5 um2
     - 39,974 / 5,912.2 um2
   * - wire length / router markers
     - 867 mm / 0
     - 873 mm / 0
   * - DRC
     - 0 on 463 of 2,312 windows
     - 0 on 463 of 2,312 windows, 187,643 markers in 14 rules that stock blocks break too
   * - levels
     - the tile's run failed
     - the tile's run passed

What is weak or unchecked
-------------------------

Hold at the fast corner passes by 1.6 ps, from a pin register to its word register (``u_input.pin_lower[427]`` to
``u_input.word_lower[427]``), and the VSS drop by 0.17 points, at the top of the right leg. About 8,200 of the top's
cells are delay cells for hold, 4,000 of them on the input ports. DRC ran on a fifth of the windows, which the
sign-off command drew. LVS took each tile as its GDS and traced the metal to its pins, and the tile's own run
checked its inside. The drop and the power come from the bench's workload, and the drop at 1.25 times full load is
left to the project's own check.
