Run top_008: a denser bump mesh, tried and not kept
====================================================

The static drop passes sign-off at the workload's mean power (run top_007: 1.10% on VDD, 1.43% on VSS, against the
top's 1.6%), but the project's own check scales it to 1.25 times full load, where it is several times too high. A
trial put twice the M8 and M9 metal of run top_007 on the grid: four pairs of straps every 50 um on each layer in
place of two, each 2.0 um wide (the widest that M8 allows) in place of 1.6 um, with the rest of the flow of
``e10f599`` unchanged (``signoff run`` on a copy of the configuration, ``--only ir,grid,power``).

.. list-table::
   :header-rows: 1

   * - figure
     - run top_007
     - trial
   * - M8 and M9 straps, VDD / VSS
     - 14 / 14 on M8, 27 / 26 on M9
     - 26 / 25 on M8, 53 / 52 on M9
   * - static drop VDD
     - 1.10%, 7.68 mV at (556.5, 146.6) um
     - 0.82%, 5.77 mV at the same place
   * - static drop VSS
     - 1.43%, 10.0 mV at (628.9, 163.1) um
     - 1.15%, 8.04 mV at (325.4, 228.4) um
   * - worst setup / hold, flow's own extracted reading
     - +116.1 / +3.9 ps
     - +94.6 / +4.9 ps
   * - router markers
     - 0
     - 0

More than twice the metal on M8 and M9 took about a quarter off the drop, so these layers carry only a small part
of it. The rest lies in M7 and below, where the top's M7 straps (0.544 um every 10.8 um per rail pair) feed the
tiles' M6 straps and the standard-cell rows. The trial was not kept, and DRC, LVS and timing were not run on it.
