Run flat_003: hold in capture cycles
====================================

Until this run flat timing knew two modes, ``func`` and ``shift``. A capture cycle (``test_mode`` 1, ``scan_en`` 0,
one edge of ``scan_clk`` on both trees) was not timed. The shift constraints lift hold on the 169 registers in each
tile that end a path between its core and ring trees, because with ``scan_en`` high they take their scan input. In
a capture cycle they take their functional input, so that reason no longer holds.

Method
------

``constraints/mlse_top.capture.sdc`` is the shift constraints with ``scan_en`` held at 0 by case analysis:
``scan_clk`` at 100 MHz on both trees, the functional ports and the scan pins at the scan pins' budget, and no
exception beyond the reset ports'. Flat timing in capture mode applies no tile exception. It lists every endpoint
whose worst hold path has negative slack, names the tree of each side by the clock mux that its clock path passes
(a port has none), and marks the endpoints that the tile's crossing list names. It then times ``scan_en`` itself
from the pin with zero input delay, which gives the test program its window.

``scripts/check_flat_timing.py`` runs capture as a third mode and prints the misses by group, with the worst
endpoint of each group, and writes the whole list to ``capture_hold.csv`` in its output folder. Capture slack is
reported and does not fail the check, because a capture cycle is not a mode of the specification. The check fails
when a capture session does not run through, leaves no list or no ``scan_en`` timing, or finds a register path that
passes neither clock mux. The pass criteria of ``func`` and ``shift`` are unchanged.

The run used release 1.0 rebuilt from a clean checkout of commit ``4189f7a``: the layouts and parasitics of that
checkout's sign-off runs of both levels, whose tile netlist is identical to run tile_005's. The scripts and
constraints were those of this change. ``$ROUTER`` is the router command of the tools' make include, with one
thread a session.

.. code-block:: text

   python3 scripts/check_flat_timing.py --tile-out build/signoff/mlse_tile --top-out build/signoff/mlse_top \
       --timer "$ROUTER" --jobs 2 --modes func shift capture --corners SS FF --out build/targets/flat_capture

The six sessions took 4.4 minutes on two threads.

Results
-------

.. code-block:: text

   mode       flat setup       tile        top  flat hold       tile        top port setup  port hold  (ps)
   func   SS       132.0      132.5          -       18.0       22.0          -      182.0       29.7
   func   FF       523.7      311.3          -        5.1        7.0          -      363.5       22.5
   shift  SS      8741.6     3250.5          -       18.0       27.4          -     4426.6       21.7
   shift  FF      9256.7     3575.3          -        7.0        7.0          -     4789.7        2.4
   capture SS      8741.6          -          -     -136.5          -          -     4425.8       21.7
   capture FF      9256.7          -          -      -68.3          -          -     4789.7        2.4
   FIGURE capture_scan_en_lead_SS_ps 1485.8
   FIGURE capture_scan_en_wait_SS_ps 950.2
   FIGURE capture_scan_en_lead_FF_ps 768.0
   FIGURE capture_scan_en_wait_FF_ps 606.1
   FIGURE capture_hold_misses_SS 1328
   FIGURE capture_hold_slack_SS_ps -136.5
   FIGURE capture_hold_misses_FF 1344
   FIGURE capture_hold_slack_FF_ps -68.3
   check_flat_timing: pass

Every endpoint that misses hold in capture is one of the 169 registers that end a path between a tile's trees, in
all eight tiles. Each of the 1,352 misses at one corner at least. No endpoint of the top, no port and no path inside
one tree misses. ``flat_003_capture_hold.csv`` beside this record holds the list, one endpoint a row with its worst
start point, both trees and its slack at each corner, where a dash marks a corner at which it meets hold.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - SS misses
     - SS worst (ps)
     - FF misses
     - FF worst (ps)
   * - ``u_tile0`` between trees
     - 169
     - 166
     - -93.2
     - 168
     - -45.5
   * - ``u_tile1`` between trees
     - 169
     - 166
     - -136.5
     - 169
     - -68.3
   * - ``u_tile2`` between trees
     - 169
     - 166
     - -121.0
     - 169
     - -55.3
   * - ``u_tile3`` between trees
     - 169
     - 166
     - -89.9
     - 162
     - -55.5
   * - ``u_tile4`` between trees
     - 169
     - 166
     - -121.0
     - 169
     - -62.7
   * - ``u_tile5`` between trees
     - 169
     - 166
     - -125.2
     - 169
     - -58.6
   * - ``u_tile6`` between trees
     - 169
     - 166
     - -124.9
     - 169
     - -56.8
   * - ``u_tile7`` between trees
     - 169
     - 166
     - -116.1
     - 169
     - -48.2
   * - all others
     - 0
     - 0
     - \-
     - 0
     - \-
   * - total
     - 1,352
     - 1,328
     - -136.5
     - 1,344
     - -68.3

By kind of register, over all eight tiles:

.. list-table::
   :header-rows: 1

   * - registers
     - launched on
     - endpoints
     - SS misses, worst (ps)
     - FF misses, worst (ps)
   * - active configuration registers
     - ring tree
     - 1,312
     - 1,312, -136.1
     - 1,306, -68.3
   * - core-side synchronizers' first stages
     - ring tree
     - 16
     - 16, -136.5
     - 14, -64.4
   * - ring-side synchronizers' first stages
     - core tree
     - 24
     - 0
     - 24, -55.5

The worst path at SS starts at a tile's commit toggle on the ring tree and ends at the first stage of its core-side
synchronizer:

.. code-block:: text

   Startpoint: u_tile1/u_config.commit_toggle$_DFF_P_
   Endpoint: u_tile1/u_config.u_core_sync.stage1[0]$_DFF_P_
     23.8  212.6 ^ u_ring_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      0.1  777.2 ^ u_tile1/u_config.commit_toggle$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2  857.0 v u_tile1/u_config.u_core_sync.stage1[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     32.4  382.8 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
      0.4 1001.6 ^ u_tile1/u_config.u_core_sync.stage1[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -20.5  989.0   clock reconvergence pessimism
           -136.5   slack (VIOLATED)

Diagnosis
---------

The two trees part at the ``scan_clk`` input buffers, before the clock muxes, so a path between them shares little
of its clock path. Only 20.5 ps of pessimism is removed on the path above, and the 5% derates act on the rest of
both insertion delays (777 and 1,002 ps). The data paths are short: a register straight into a synchronizer, or a
shadow register through one gate into an active register. Both directions therefore miss. Paths from
the ring tree into the core tree miss at both corners, all but eight of them. The three ring-side synchronizer
stages of each tile, fed from the core tree, meet hold at SS and miss at FF.

The layouts stay as they are. A capture cycle is not a mode of the specification, and the functional mode times
these paths as crossings without hold, so the test program masks the registers instead. The Integration notes,
section Capture, give the order of a capture cycle, the ``scan_en`` window and the mask.

.. list-table::
   :header-rows: 1

   * - figure
     - run flat_002
     - this run
   * - capture cycles
     - not timed
     - timed at SS and FF, misses listed
   * - worst flat setup, SS
     - +132.0 ps
     - +132.0 ps
   * - worst flat hold, functional mode, FF
     - +5.1 ps
     - +5.1 ps
   * - worst flat hold, shift mode, FF
     - +7.0 ps
     - +7.0 ps
   * - worst flat hold, capture
     - \-
     - -136.5 ps at SS, -68.3 ps at FF
   * - capture endpoints that miss hold
     - \-
     - 1,352 (1,328 at SS, 1,344 at FF), all in the tiles' crossing lists
   * - ``scan_en`` before a capture edge, after an edge
     - \-
     - 1,486 and 950 ps at SS, 768 and 606 ps at FF

The capture check was seen to fail on a bad input: a copy of a development layout of the top, netlist and
parasitics, with both clock muxes renamed, gave exit 1 with this line:

.. code-block:: text

   MISS  capture at FF: 1322 register paths pass neither clock mux, so their trees are unknown, first u_tile4/u_config.u_ack_sync.stage1$_DFF_P_/D

Not run
-------

- Capture at TT, and ``make check-flat-timing`` itself, which runs all three modes at SS, TT and FF. The
  functional and shift figures at TT stand in run flat_002.
- Release 1.1's layouts. The list must be made again on them.
- A gate-level simulation of a capture cycle, pattern generation, and the fault coverage lost to the mask.
- ``scan_en`` was timed with zero delay at its pin, without the tester's own skew.
- The top's own sign-off had no ``report.json`` yet, so its own slack is not shown beside the flat figures.
