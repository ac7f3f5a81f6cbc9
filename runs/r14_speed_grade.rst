r14: release 1.4, a 1 GHz speed grade of the B stepping
=========================================================

Release 1.3 signs off both steppings at 800 MHz (run r13), with a flat setup
slack of +81.0 ps at SS at 1.25 ns. This run adds a faster speed grade of the
shipping function: the B stepping's RTL (the base RTL with the B patch)
implemented as a full-layer base with ``ck_core`` at 1.0 ns, in the same slot
of the chip, as the levels ``tte_cluster_1g`` and ``lazulite_tte_1g``. The
800 MHz steppings stay as released. The testbench, ``tests/cases``, the RTL
of release 1.3 and its B patch are unchanged.

The grade is built under ``build/grade_1g`` by ``grade/grade_1g.mk``
(``make grade-1g-TARGET`` runs any target of the ordinary build there). It
has its own constraints (``constraints/grade_1g``), its own settings, read
over each level's (``flow/grade_1g``), and its own sign-off configurations
(``signoff/tte_cluster_1g.toml``, ``signoff/lazulite_tte_1g.toml``) with the
locked limits of the same names. Nothing of the 800 MHz steppings reads them.

Trial: synthesis and placement at 1.0 ns
----------------------------------------

Both levels were synthesized and placed at 1.0 ns on release 1.3's die, SLVT
allowed as in 1.3 (LVT gives the registers, SLVT the fast logic, and repair
takes either). The first placement sized the die from the grade's cells, as
the floorplan scripts do, and came out one row of sites wider (93.744 to
94.014 um for the cluster, 515.916 to 517.050 um for the top). The grade's
settings now fix the 1.3 core (``CORE_SIZE`` in the cluster,
``REGION_WIDTH`` in the top), and the figures below are from that second
placement. The cluster was placed first and the top read the placed
cluster's views (``CLUSTER_VIEW_STAGE=3_2_place``: estimated wires, ideal
clocks).

``make path-classes-LEVEL`` (``scripts/path_classes.tcl``) times a stage at
SS in func mode and reports the worst setup path of each class, each with
its start and end; a class whose patterns match nothing stops the report.
Beside the grade at 1.0 ns stands release 1.3's placement at its own
1.25 ns, rebuilt from 77afd84, whose final layout is release 1.3's.

.. list-table:: Cluster, worst setup slack at placement, SS (ps)
   :header-rows: 1

   * - class
     - 1.3 at 1.25 ns
     - grade at 1.0 ns
     - worst path of the grade
   * - C0, request register to the bank pins
     - 603.5
     - 326.4
     - ``request_bank_q[2]`` to ``g_bank[2]`` ``addr_in[1]``
   * - C0, request register through the grant into a lane
     - 350.0
     - 164.5
     - ``request_bank_q[2]`` of lane 2 to ``quiet_reads[1]`` of lane 0
   * - C0, arbiter state
     - 439.0
     - 357.3
     - ``after_last[0]`` to ``quiet_reads[1]``
   * - C1, bank read to the read register
     - 931.0
     - 685.7
     - ``g_bank[7]`` to ``read_data[14]``
   * - C2, return crossbar to the lane
     - 916.7
     - 684.5
     - ``read_data[34]`` of bank 3 to ``c3_pair[34]`` of lane 0
   * - C3, record select to the next request
     - 309.2
     - 179.8
     - ``c3_side`` to ``request_bank_q[3]``
   * - class-sum add
     - 143.9
     - 99.3
     - ``c4_class[0]`` to ``u_sums.sums[7][26]``
   * - compare to the direction bit
     - 354.3
     - 123.2
     - ``c4_feature[3]`` to ``direction[5]``
   * - walk counter
     - 331.2
     - 105.9
     - ``quiet_reads[1]`` to ``scan_out[1]`` (idle in func mode)
   * - input ports
     - 164.3
     - 117.2
     - ``cmd_addr[5]`` to ``u_command_port.addr_q[5]``
   * - output ports
     - 139.7
     - 98.6
     - ``u_result_port.res_sum[27]`` to ``res_sum[27]``
   * - command port
     - 361.4
     - 199.7
     - ``u_command_port.trees[4]`` to ``ready[4]`` of lane 0
   * - all paths
     - 139.7
     - 98.6
     - ``res_sum[27]`` to its port

.. list-table:: Top, worst setup slack at placement, SS (ps)
   :header-rows: 1

   * - class
     - 1.3 at 1.25 ns
     - grade at 1.0 ns
     - worst path of the grade
   * - stream inputs (budget 500 ps in)
     - 406.5
     - 189.6
     - ``s_axis_tvalid`` to ``u_stream_in.spare_data[5]``
   * - stream outputs (budget 550 ps out)
     - 315.3
     - 80.8
     - ``u_core_reset_sync.held`` to ``m_axis_tvalid``
   * - register-port inputs (4 ns on ``ck_reg``)
     - 5540.3
     - 5567.3
     - ``reg_req`` to ``u_reg_front.request``
   * - register-port outputs
     - 5471.3
     - 5491.8
     - ``u_reg_front.reg_rdata[13]`` to its port
   * - reset inputs (bounded at 1,250 and 1,000 ps)
     - 1211.4
     - 968.5
     - ``rst_reg_n`` to its synchronizer
   * - crossing ``ck_core`` to ``ck_reg`` (same bounds)
     - 1057.7
     - 817.2
     - ``u_reg_core.core_err`` to ``u_reg_front.reg_err``
   * - crossing ``ck_reg`` to ``ck_core``
     - 1005.9
     - 822.2
     - ``u_reg_front.request_wdata[8]`` to ``u_reg_core.wdata[8]``
   * - cluster to band stage
     - 1013.9
     - 761.5
     - ``u_cluster0`` to ``u_band0.res_valid_out[0]``
   * - cluster to the top region
     - 666.9
     - 439.1
     - ``u_cluster3`` to ``u_stream_in.main_data[44]`` (scan input)
   * - band stage to cluster
     - 888.7
     - 661.0
     - ``u_band2.cmd_data_out[61]`` to ``u_cluster2`` ``cmd_data[61]``
   * - top to cluster
     - 338.9
     - 80.1
     - ``scan_in[0]`` to ``u_cluster0`` (idle in func mode)
   * - band stages to the top region
     - 684.8
     - 407.6
     - ``u_band0.res_valid_out[1]`` to a result FIFO
   * - sample buffer
     - 450.4
     - 242.7
     - ``u_sample_buffer.write_count[7]`` to ``u_dispatcher.credit[11]``
   * - result path
     - 383.7
     - 175.6
     - ``u_result_path.best[2]`` to ``best[29]``
   * - dispatcher
     - 486.6
     - 234.9
     - ``u_dispatcher.pointer[0]`` to ``credit[11]``
   * - all paths
     - 315.3
     - 80.1
     - ``scan_in[0]`` to ``u_cluster0``

.. list-table:: Cells and area against release 1.3's die
   :header-rows: 1

   * - figure
     - cluster, 1.3
     - cluster, grade
     - top, 1.3
     - top, grade
   * - cell area at the floorplan (um2)
     - 2,935.6
     - 2,947.2 (+0.4%)
     - 3,675.1
     - 3,678.3 (+0.1%)
   * - starting utilization (floorplan check)
     - 46.0%
     - 46.2% (46 +/- 1)
     - 45.0%
     - 45.0% (45 +/- 1, at most 50)
   * - cells after placement
     - 16,752
     - 17,209
     - 23,971
     - 24,166
   * - cell area after placement (um2)
     - 3,087.8
     - 3,109.3 (+0.7%)
     - 3,930.5
     - 3,928.6 (-0.05%)
   * - SLVT share after placement
     - 0.63%
     - 0.34%
     - 
     - 

At 46 +/- 1 the cluster's die allows its synthesized cells up to 47% of the
6,381.9 um2 left after the banks, 2,999.5 um2, so the grade starts with
52 um2 (1.8%) to spare; the top region allows 46%, 3,760 um2, 82 um2 (2.2%)
to spare. Release 1.3's cluster grew by 1.3% from placement to its final
layout (3,087.8 to 3,128.1 um2), which the grade's row utilization of 48.7%
after placement easily holds.

Decisions that the trial took
-----------------------------

These were recorded before the first closure run (commit of this section).

1. **No RTL patch of the grade's own.** Every class meets 1.0 ns at
   placement. The node loop's closest stage is C0's grant into the lanes at
   +164.5 ps, with the B mask in it, then C3 at +179.8 ps; the class-sum add
   at +99.3 ps and the compare at +123.2 ps lie outside the loop. None needs
   a stage or a change, so the grade's RTL is the base RTL with the B patch,
   and the node loop keeps its four cycles and the throughput goal its
   figure. The tree stage costs the cluster about 65 ps of setup in 1.3
   (139.7 ps at placement to 73.2 ps after the tree, with repair then
   stopping at its 20 ps margin), which the grade's +98.6 ps covers.
2. **Release 1.3's die, fixed.** The floorplan scripts take ``CORE_SIZE`` and
   ``REGION_WIDTH`` from the grade's settings; the starting utilization is
   then measured, 46.2% in the cluster and 45.0% in the top region.
3. **Threshold voltage plan unchanged.** LVT registers, SLVT clock trees and
   SLVT logic where synthesis or repair takes it. The trial's SLVT share is
   0.34% of the cluster's cells against 32% allowed, so no path needs a
   forced swap.
4. **Cluster port budgets of 750 ps outside.** The cluster's inputs used
   98 ps of the 1,000 at placement (1,000 - 35 - 750 - 117.2) and its outputs
   116 ps, so 250 ps inside holds them with more than 100 ps to spare. On the
   top's side the band stages meet with +661.0 ps to the clusters and
   +761.5 ps from them at ideal clocks, well inside 450 ps.
5. **No C0 reserve.** The grade's mask is in its RTL, so no reserve is held
   for a mask built from spares; C0 needs only its setup slack.
6. **Boundary balance from the grade's own routed wires.** The first closure
   run aims each cluster clock pin at 1.3's 7 ps estimate offset. Its routed
   pair differences then give each pin its own offset for the next run.

A note on order: a check of the floorplan run for this record rebuilt the
grade's cluster to its final layout, since its top's placement asked for the
routed cluster's views. That layout was not read before this section was
written, and the closure runs below start again from synthesis.
