Run flat_004: flat timing of release 1.1, capture cycles included
==================================================================

``make signoff`` on a clean checkout of commit ``5ee9d97`` ran ``make check-targets``, whose flat timing times both
levels' sign-off netlists and parasitics together (runs tile_007 and top_015), and the run at commit ``cf2f571``
(runs tile_008 and top_015) printed every figure again, capture included. The timing runs in three modes at SS,
TT and FF, one session a mode and corner, with the specification's uncertainty and 5% derates:

.. code-block:: text

   python3 scripts/check_flat_timing.py --tile-out build/signoff/mlse_tile --top-out build/signoff/mlse_top \
       --timer "$ROUTER" --jobs 3 --out build/targets/flat_timing

Results
-------

.. code-block:: text

   mode       flat setup       tile        top  flat hold       tile        top port setup  port hold  (ps)
   func   SS       128.6      128.9      197.9       25.1       25.1       25.3      215.4       26.1
   func   TT       439.6      255.6      328.4       13.1       13.1       20.7      338.3       15.1
   func   FF       604.7      296.6      396.9        7.1        7.5       10.0      403.6        7.8
   shift  SS      8743.9     3249.7     4266.9       25.1       25.1       24.3     4144.1        9.1
   shift  TT      9058.6     3460.8     4579.5       13.1       13.1       18.8     4488.9        7.6
   shift  FF      9238.6     3576.1     4756.1        7.5        7.5       10.0     4684.7        3.5
   capture SS      8743.9          -          -     -123.2          -          -     4144.1        9.1
   capture TT      9058.6          -          -      -79.3          -          -     4488.9        7.6
   capture FF      9238.6          -          -      -58.0          -          -     4684.7        3.5
   FIGURE flat_setup_slack_ps 128.6
   FIGURE flat_hold_slack_ps 7.1
   check_flat_timing: pass

The functional and shift modes meet setup and hold at every corner. Beside release 1.0 (run flat_002, repeated in
run flat_003 on a clean checkout of commit ``4189f7a``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (flat_002, flat_003)
     - release 1.1 (this run)
   * - worst flat setup, functional, SS
     - +132.0 ps
     - +128.6 ps
   * - worst flat hold, functional, FF
     - +5.1 ps
     - +7.1 ps
   * - worst flat hold, shift, FF
     - +7.0 ps
     - +7.5 ps
   * - worst port hold, shift, FF
     - +2.4 ps
     - +3.5 ps
   * - capture hold misses, SS / TT / FF
     - 1,328 / not timed / 1,344
     - 1,320 / 1,343 / 1,344
   * - worst capture hold, SS / FF
     - -136.5 / -68.3 ps
     - -123.2 / -58.0 ps
   * - ``scan_en`` lead time, SS / FF
     - 1,486 / 768 ps
     - 1,968 / 1,063 ps
   * - ``scan_en`` hold time, SS / FF
     - 950 / 606 ps
     - 956 / 604 ps

Flat hold in the functional mode at FF (+7.1 ps) lies 0.4 ps below the tile's own sign-off figure (+7.5 ps), within
the margin that a block keeps for flat timing.

Capture cycles
--------------

Every endpoint that misses hold in a capture cycle is again one of the registers that end a path between a tile's
two trees, and every one of them is in the tile's crossing list. No endpoint of the top, no port and no path inside
one tree misses. ``flat_004_capture_hold.csv`` beside this record holds the list, written by the check, one endpoint
a row with its worst start point, both trees and its slack at each corner.

.. code-block:: text

   group                  SS misses    worst TT misses    worst FF misses    worst  in the crossing list
   u_tile0 between trees        165   -103.7       168    -68.6       168    -51.8  168
   u_tile1 between trees        165   -105.0       168    -67.6       168    -50.3  168
   u_tile2 between trees        165   -113.8       168    -75.6       168    -58.0  168
   u_tile3 between trees        165   -123.2       167    -79.3       168    -57.6  168
   u_tile4 between trees        165   -108.5       168    -71.0       168    -53.4  168
   u_tile5 between trees        165   -105.8       168    -71.0       168    -55.0  168
   u_tile6 between trees        165   -109.1       168    -71.0       168    -52.8  168
   u_tile7 between trees        165   -112.7       168    -75.1       168    -57.2  168

Each tile has 168 endpoints that miss at one corner at least, against 169 in release 1.0. The one that now meets
hold at every corner is the second bit of the core-side synchronizer's first stage
(``u_config.u_core_sync.stage1[1]``), whose slack depends on where the placer puts it. It is a synchronizer's first
stage between the two trees, so the mask of the Integration notes (section Capture) keeps it: masking a register
that meets hold costs one unknown bit of the unloaded data and nothing else. The worst path at SS runs, as in
release 1.0, from a tile's commit toggle on the ring tree into the first stage of its core-side synchronizer.

The ``scan_en`` lead time grew by 482 ps at SS. Its worst endpoint is the scan enable of a branch metric register
in tile 5 (``u_trellis.g_branch[21].u_branch.branch_metric[11]``), and the hold time's that of a bank row's register
in tile 0 (``u_trellis.g_bank[13].g_shared.u_bank.g_row[3].value[1]``). Why the enable's slowest path grew was not
traced; it is a figure for the test program, not a limit of the specification. The window that a test program has for ``scan_en`` in a 10 ns
capture period at SS is 10 - 1.968 - 0.956 = 7.08 ns.

What was not run here: no capture cycle was simulated on the netlists, and the coverage that the mask costs is not
known.
