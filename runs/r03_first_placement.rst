r03: first placement of both levels
===================================

Both levels went through floorplan, power grid, scan insertion and detailed
placement at commit 5c6fcc6, with the RTL of r02 (4 lanes).

.. list-table::
   :header-rows: 1

   * - figure
     - tte_cluster
     - lazulite_tte
   * - die (um)
     - 92.72 x 108.00
     - 504.68 x 125.28
   * - placed cells, taps aside
     - 15,866
     - 25,310
   * - flops
     - 5,050
     - 6,288
   * - utilization
     - 46.0% of the core left after the banks
     - top region 89.2 um wide at 50%
   * - WNS, TNS (ps)
     - +139.7, 0
     - +247.3, 0
   * - scan chains (flops)
     - 2,521 and 2,521
     - 3,095 and 3,095 through the clusters, 87 on ck_reg

The floorplan check passed on both::

    check_floorplan: ok utilization: 46.0% of the core left after macros (setting 46%, target 46 +/- 1)
    check_floorplan: ok lane to bank: 4 lanes, 8 banks, longest 87.4 um (lane 1 to g_bank[0].u_bank.u_ram.u_macro), bound 110 um
    check_floorplan: ok channels: 3 channels between tte_cluster, 10.10, 10.05, 10.10 um (at most 12)
    check_floorplan: ok pin edge: 224 signal pins on the west edge

Two placement aids were needed. Without them, the lanes' request registers
landed up to 112 um from a bank, so they are held in a thin strip at the
middle of the bank columns, and the top's result path spread along the band,
so it is held in the south of the top region. Global placement alone left the
top at -702 ps on the tag FIFO's read path, and a timing repair in the
placement stage closed it.

The cluster's worst path is its output port budget, then the class-sum add.
Both levels' placed netlists were proved equal to the RTL, and early sign-off
was run on both placed layouts.

Not run: clock tree, routing, hold, IR drop. The reset synchronizers' four
flops have asynchronous resets, which no ASAP7 scan flop has, so they are left
off the chains. The cluster's views for the top are written from this placed
cluster and are estimates.

.. image:: tte_cluster_place.png
.. image:: lazulite_tte_place.png
