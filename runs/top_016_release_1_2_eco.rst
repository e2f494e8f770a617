Run top_016: release 1.2's slip counter as an ECO on release 1.1's top
=====================================================================

Release 1.2 adds ``SLIP_COUNT`` at the top's address 0x05 (``doc/plan.rst``, Phase-slip counter) as a scripted ECO
on release 1.1's routed top (``doc/integration.rst``, Release 1.2). The tile is release 1.1's, unchanged. This run
built the ECO three times and signed off the third.

.. image:: images/top_016_eco_marked.png
   :alt: Release 1.2's top with the 335 added cells in red: the counter beside the gearbox in L3, the Gray wires'
         repeaters up through L3 and along the spine, and the synchronizers and read path at the ring node on the
         left edge

The picture is ``scripts/layout_marks.py`` on the final GDS, with every cell that the ECO added marked in red.

Start
-----

The start is ``build/mlse_top/6_final.odb`` of release 1.1, built by make from the sources of commit ``cf2f571``,
whose build inputs are byte for byte those of this commit. Its DEF has the sha256 ``6e458db3...5df19``, the same
as the clean checkouts of ``5ee9d97`` and ``cf2f571`` built in run top_015, and the tile's DEF ``4f5bd459...2df19``
likewise. The patched synthesis (``make synth-eco1``) gave 23,819 cells and 7,708 flops against release 1.1's
23,639 and 7,644.

Three builds
------------

.. list-table::
   :header-rows: 1

   * - build
     - logic carried over
     - result
   * - first
     - 218 cells, from values on 4,096 random patterns
     - the sign-off's equivalence check failed on all 16 bits of the ring node's data register
       (``differs registers u_node.out_data[0]`` and 15 more). Ten nets of the database had matched nets of the
       patched synthesis on every pattern but differ in one or two patterns of 4,096 more, so their cones were
       reused wrongly. The counter's 32 flops hung on their clock gate alone and slewed at 158 ps at TT against
       sign-off's 60 (``clocks``, 11 of 13)
   * - second
     - 229 cells, from values on 16,384 biased patterns checked on a second independent set
     - equivalence and frozen placement passed (``--only frozen,equiv``); clock slew as in the first
   * - third
     - the same, with three leaf buffers under the counter's clock gate
     - SIGNOFF PASS, 30 checks

Each build ran ``make gds-eco1`` in about eight minutes on six threads; the stage itself takes four. The third was
built twice at six threads, in a folder of its own and in ``build/eco1/mlse_top``, and both final DEFs have the
sha256 ``0f40569d7f75...``.

The ECO
-------

``flow/eco1/patch.tcl`` on the third build:

.. code-block:: text

   eco: 190306 fill cells taken out
   eco: core group at 269535 78300, ring group at 5271 250425
   eco: 32 new flops take the clock of clkbuf_leaf_12__09074_ through eco1_clock_leaf_0 (BUFx8_ASAP7_75t_L)
   eco: 230 cells added, 41 start cells removed, 16 pins rewired
   eco: 32 flops stitched into the chain of scan_in[8] after u_gearbox.residue_length\[1\]$_DFFE_PP_
   eco: 32 flops stitched into the chain of scan_in[9] after u_node.out_data\[7\]$_SDFF_PP0_
   eco: 32 flops behind u_slip_counter.u_count_gate.u_icg take 3 leaf buffers
   [INFO RSZ-0038] Inserted 61 buffers in 16 nets.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 335 cells added, 41 removed, 399 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

Of the 335 cells, 64 are scan flops, one the clock gate, 164 the copied logic (incrementer, Gray encoder and
decoder, slip term, read path), 61 repeaters on the 16 Gray wires, 39 hold buffers, four leaf buffers and two
scan buffers. The 41 removed cells are the ring node's old read-data gates (29), their hold buffers (11) and one
repeater, which the new read path replaced; ``build/eco1/mlse_top/eco_changes.txt`` lists every cell and net. The
spine carries 465 routed nets across x = 215 um, 16 more than release 1.1's 449 (``scripts/cut_nets.py``), against
the 480 wires that its 12 um give, and detailed routing ended with no violation. The fill differs from release
1.1's in 767 of 190,306 cells, where new cells landed and the gaps beside them.

Sign-off
--------

``make signoff-eco1``, that is ``signoff run signoff/mlse_top_eco1.toml -j 8 --record`` under
``scripts/peak_memory.py``, at commit ``0764413`` with the third build, took 48 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  slack        36 of 36 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 120 s
   PASS  crossings    8 of 8 items passed, 128 s
   PASS  bench        17 of 17 items passed, 291 s
   PASS  power        5 of 5 items passed, 479 s
   PASS  coverage     4 of 4 items passed, 511 s
   PASS  clocks       13 of 13 items passed, 775 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 1315 s
           note: survivor 107 (control): .../eco1/src/rtl/tile/mlse_tile.sv:88: u_tile6.stage_enable[28] stuck at 1
           note: survivor 109 (control): .../eco1/src/rtl/tile/mlse_delay_line.sv:42: u_tile5.u_trellis.g_bank[10].g_shared.u_bank.enable stuck at 1 ...
   PASS  drc          3 of 3 items passed, 2844 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mlse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   peak_memory: 31.72 GiB at 409 s of 2858 s, exit 0

The frozen check, with ``-v`` (``--only frozen``, same build):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 99 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 41 changes
   figures: cells_added=335 cells_removed=41 cells_resized=0 cells_moved=0 nets_rerouted=505

The goals, set from the patch's estimate before this sign-off run, were at most 400 cells added, 50 removed, 800 nets
routed again and no start cell moved. The first estimate allowed 40 removed, from the first build's wrong patch;
the corrected patch freed 41, and the goal was set to 50 before the run. The check counts fill as no change, so the
table's ``except`` names only the 41 replaced cells.

Worst paths, before and after
-----------------------------

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1 (run top_015)
     - release 1.2 (this run)
   * - worst setup, SS: ``eq_sample[230]`` to ``u_input.pin_lower[230]``
     - +197.9 ps
     - +197.3 ps
   * - worst hold, functional, FF
     - +10.0 ps, ``u_input.word_lower[442]`` to ``u_input.gen_window[3].window[90]``
     - +8.7 ps, ``ring_in_data[6]`` to ``u_node.out_data[6]``, through the new read path
   * - worst hold, shift, FF
     - +10.0 ps, the same register path
     - +8.5 ps, ``scan_in[10]`` to ``u_tile0``
   * - Gray crossing, SS, against its bound of 1,205 ps
     - \-
     - +681.5 ps, ``u_slip_counter.gray[15]`` to ``u_config.u_slip_sync.stage1[15]``
   * - counter, SS
     - \-
     - +509.7 ps, ``count[1]`` to ``gray[15]``

Port budgets count from the mean clock arrival, which the 64 new flops moved by 1.3 ps at SS (944.1 to 945.4 ps),
so the port paths above moved by about that much. The worst functional hold is now on the ring node's data input
from the ring port, whose cone the ECO rebuilt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 (run top_015)
     - release 1.2 (this run)
   * - setup (SS) / hold (FF)
     - +197.9 / +10.0 ps
     - +197.3 / +8.5 ps
   * - power in sign-off's full-load window, TT (tiles 221.13 mW in both)
     - 254.75 mW
     - 254.78 mW
   * - clock power of the top's own cells
     - 8.649 mW
     - 8.654 mW
   * - worst drop at full load (limit 1.6%)
     - 1.32% (9.21 mV)
     - 1.32% (9.21 mV)
   * - placed cells, cell area of the top's own cells
     - 37,790, 5,727.4 um2
     - 38,084, 5,770.3 um2
   * - synthesized cells, registers, crossings
     - 23,631, 7,644, 28
     - 23,811, 7,708, 44
   * - wire length, vias
     - 864,094 um, 411,489
     - 873,616 um, 415,810
   * - clock skew, port skew, clock slew
     - 105.7 ps, 84.8 ps, 24.3 ps
     - 101.5 ps, 77.5 ps, 25.4 ps
   * - coverage, lines / branches; mutants, all / control
     - 100% / 100%; 30 of 30 / 18 of 20
     - 100% / 100%; 30 of 30 / 18 of 20
   * - DRC (sign-off's deck on its windows)
     - 0
     - 0

Peak memory
-----------

The top's sign-off was stopped twice by the out-of-memory killer in run top_015, each time while other runs shared
the machine. ``scripts/peak_memory.py`` sums the resident memory of the run's whole process tree every two seconds:
this run reached 31.72 GiB at 409 s, while the power, drop, LVS and gate-level runs went side by side, and stayed
between 10 and 18 GiB through its DRC. A first full run of this ECO, stopped early, reached 30.3 GiB at 594 s, and
the release run of the ECO's top 33.0 GiB at 407 s. The tile's release run reached 23.1 GiB at 678 s. On a 48 GiB
machine the top's sign-off leaves about 15 GiB, less than the tile's sign-off needs, so ``make signoff`` runs the
top's sign-off with nothing beside it. The tile's sign-off still runs beside the top's flow and the ECO stage, which
take a few GiB.

Release runs and make signoff on a clean checkout
------------------------------------------------

``make release``'s two runs on the same build, each alone on the machine but for light jobs: the tile gave SIGNOFF
PASS with 28 checks (mutants by the top's bench alone 96.7%, survivor 5, as in run tile_008) and release 1.2's top:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 2565 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mlse_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   peak_memory: 32.96 GiB at 407 s of 2571 s, exit 0

``make signoff`` then ran on a clean checkout of commit ``5f738e1``, whose build folder held a copy of this run's
stages (release 1.1's tile and top from the clean checkout of ``cf2f571``, and the ECO's third build) with their
dates moved forward in stage order. Their inputs are equal to that commit's, so make rebuilt no stage; it ran the
tile's sign-off (SIGNOFF PASS, 27 checks, its recorded figures equal to run tile_008's), the router's check of the
ECO's database (0 faults), and the ECO's sign-off. The out-of-memory killer stopped that sign-off at 845 s, with
28.9 GiB of its own, while a run of ``.ci/run`` shared the machine (the continuous-integration run passed, in 11.6
minutes). The top's sign-off and every later step of ``make signoff`` then ran again on the same build, alone, at
the same commit:

.. code-block:: text

   SIGNOFF PASS mlse_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   peak_memory: 25.69 GiB at 373 s of 2863 s, exit 0
   check-targets: failed: none
   7 passed, 0 failed
   check_crossing_ends: 169 registers checked, 0 misses
   unknown_outputs: 2821 core cycles and 340 ring cycles checked, 0 and 0 with an unknown output, 1729 symbols
   scan_shift: the chain lengths are the expected 8343 8343 8343 8343 8343 8343 8343 8343 7605 103 1624
   11 passed, 0 failed

The ECO's final DEF there has the same sha256 as this run's (``0f40569d7f75...``), both sign-off runs wrote figures
equal to the committed rows of ``runs/signoff.csv``, and the target checks printed the figures above to the last
digit (full load 255.105 mW, flat timing +128.6 and +7.1 ps).

What was not run
----------------

- The DRC deck drew its windows as in every run; the router's check of the whole final database is
  ``make check-drc-eco1``.
- Release 1.1's top was not signed off again at this commit; its start database is the one that run top_015 signed
  off, by DEF checksum.
- The counter's checker, bound into the design, does not run in the sign-off's bench, which takes no bind; it runs in
  ``make bench-eco1`` and the counter's unit bench (``doc/verification.rst``, Release 1.2).
