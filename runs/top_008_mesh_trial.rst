Run top_008: denser supply straps, tried and not kept
=====================================================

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
of it. A second trial doubled the M7 straps instead (0.544 um every 5.4 um per rail pair in place of 10.8 um), with
M8 and M9 as in run top_007: the drop fell to 0.88% on VDD and 1.17% on VSS, at (481.9, 162.8) and (634.2, 168.5) um,
with setup at +80.7 ps and hold at +1.9 ps in the flow's own reading and 0 router markers.

Each layer takes a fifth to a quarter of the drop, so no single layer holds the several-fold cut that 1.25 times
full load asks for. Neither trial was kept, and DRC, LVS and sign-off timing were not run on them.
