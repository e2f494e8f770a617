Runs
====

Every flow run that decided something has a record beside this page. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 36 ps of setup uncertainty, hold at the fast corner, in ps. Overflow counts global
route gcell edges over capacity, and DRC the router's markers. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - tile
     - ``f9925c7``
     - synthesis at WINDOW 22 to 28
     - -174 (estimate)
     - \-
     - \-
     - \-
     - \-
     - 6,829 at 24
     - ``001_window_trial.rst``
   * - 002
     - tile
     - ``fbd690c``
     - placement
     - +105.2
     - 0
     - met (ideal clocks)
     - \-
     - \-
     - 7,699
     - ``002_tile_place.rst``
   * - 003
     - top
     - ``03b4b11``
     - global route
     - +181 (core paths)
     - \-
     - -12 (ideal clocks)
     - 665
     - \-
     - 122,304 with the tiles
     - ``003_top_groute.rst``
