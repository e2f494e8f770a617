Run flat_001: flat timing and clock trees across both levels
============================================================

``make check-flat-timing`` (``scripts/check_flat_timing.py`` and ``scripts/flat_timing.tcl``, at commit
``4fb0390``) links the top's final netlist with the tile's in all eight instances, reads each level's extracted
parasitics from its sign-off run (the tile's of run tile_003, the top's from the whole run of its layout of commit
``e10f599``, which was still in progress), sources the top's
constraints of each mode, and times every mode at SS, TT and FF. Port paths are shown apart and not judged, since
each level's own sign-off judges its ports against the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup (ps)
     - tile alone
     - flat hold (ps)
     - tile alone
   * - func
     - SS
     - +131.9
     - +133.4
     - +24.0
     - +27.1
   * - func
     - TT
     - +435.5
     - +272.3
     - +13.9
     - +14.3
   * - func
     - FF
     - +538.2
     - +311.1
     - +1.6
     - +7.8
   * - shift
     - SS
     - +8,773
     - +3,259
     - -39.1
     - +27.1
   * - shift
     - TT
     - +9,101
     - +3,465
     - -59.4
     - +14.3
   * - shift
     - FF
     - +9,290
     - +3,578
     - -72.3
     - +7.8

Functional mode closes in the flat view, with hold 6 ps tighter than in the tile alone at FF, as the closing notes
lead one to expect. Shift mode misses hold by up to 72 ps. The worst path starts at a tile's acknowledge toggle on
the core tree and ends at the first stage of its ring-side synchronizer:

.. code-block:: text

   Startpoint: u_tile3/u_config.commit_ack$_DFF_P_
   Endpoint: u_tile3/u_config.u_ack_sync.stage1$_DFF_P_
           -72.3   slack (VIOLATED)

In shift mode both trees carry ``scan_clk``, and the top does not balance its ring tree against its core tree, so a
tile's ring registers are clocked about 80 to 115 ps after its core registers. The tile alone, with both clock pins
in step, passes. With ``scan_en`` high no flop captures its functional input, so the path matters only in a
capture cycle, which neither mode of the specification holds; still, it is an unmet check, listed in
``signoff/pending``. The fixes to weigh next are balancing the two trees at the tiles in shift mode, or a hold
exception on the synchronizers' first stages in shift mode with that reason written above it.

The same sessions record each clock's insertion delay and skew over the registers of both levels (rising edges):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - SS insertion (ps)
     - SS skew
     - FF insertion (ps)
     - FF skew
   * - ``core_clk``
     - func
     - 586 to 725
     - 140
     - 361 to 452
     - 90
   * - ``ring_clk``
     - func
     - 644 to 795
     - 151
     - 410 to 528
     - 118
   * - ``scan_clk``
     - shift
     - 818 to 1,032
     - 214
     - 530 to 664
     - 134

Within each level the sign-off runs measured the skew at port registers: the tile's within 4.4 ps of the mean, the
top's 53 ps (``port_skew_ns``), both inside the limit.
