r04: the cluster routed and signed off
======================================

The cluster went through clock tree synthesis, global and detailed routing,
fill and GDS, and the sign-off command's whole run on it gave::

    SIGNOFF PASS tte_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of func at SS, TT, FF
     - +60.7 ps (SS)
   * - hold slack, worst
     - +5.1 ps (FF)
   * - clock insertion delay at SS, skew
     - 160 ps, 18.2 ps
   * - clock-pin slew at TT
     - 36.8 ps (limit 60)
   * - port skew
     - 8.4 ps
   * - placed cells, utilization
     - 18,885, 66.4%
   * - power on the workload, of it the banks
     - 35.3 mW, 30.3 mW
   * - static IR drop
     - 0.47% (limit 1%)
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
   * - mutants caught (all, control)
     - 96.7%, 90.0%
   * - coverage (lines, branches)
     - 100%, 100%

The figures went into the run table by ``--record``.

Three causes were found and fixed on the way. The router left six M4
spacing markers where stacked banks abutted, so the banks now stand 0.096 um
apart. The port inputs ``cmd_valid`` and ``res_credit`` reached logic with no
buffer and failed the electrical check, so placement now buffers every port.
The first GDS kept the SRAMs' LEF pins as shapes, which the deck flagged 130
times at the macro pins, so the SRAM cells are now written empty and read as
black boxes.

About 3,300 hold buffers went in, most of them on scan paths between flops
on different leaves of the tree. Re-stitching the chains by clock leaf after
the tree would remove most of them; it is not done.

The first whole run failed only on drc and lvs, because the GDS was older
than the routed database that it was compared with, and on the missing run
table. The GDS was streamed again and the run repeated.

Not checked by this run: the B stepping, and paths through the SRAMs beyond
their typical-only timing views, which the command marks as estimates.
