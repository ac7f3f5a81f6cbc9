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

Budgets
-------

Every budget that follows from the period was derived again for 1.0 ns
(Lazulite-TTE specification, 1 GHz speed grade, Budgets). The own checks
take their bounds per sign-off level from ``checks/bounds.tsv``.

.. list-table::
   :header-rows: 1

   * - budget
     - 800 MHz
     - grade
     - bad input that fails the grade's bound and passes the 800 MHz one
   * - boundary path: top, cluster, kept, spare
     - 600, 300, 300, 50 ps
     - 450, 250, 250, 50 ps
     -
   * - cluster port delay outside
     - 950 ps
     - 750 ps
     -
   * - clock check, boundary and skew
     - 300, 265 ps
     - 250, 215 ps
     - 36.5 kohm before ``u_cluster0/ck_core``: the boundary uses 287.6 ps
   * - lane-to-bank path
     - 110 um
     - 100 um
     - lane 0 105.0 um from bank 4
   * - C0 setup reserve
     - 210 ps
     - none (slack only)
     -
   * - crossing and reset bound
     - 1,250 ps
     - 1,000 ps
     -

The grade's clock case names its net through the SPEF's name map, so it
serves any build of the grade (274.2 ps on run 2, 287.6 ps on run 4). The
locked clock case of the 800 MHz steppings names SPEF nets by number of an
earlier cluster build and no longer changes today's parasitics, so ``make
test-clock-check`` reports it as a miss ("changed nothing") in every build,
runs the other cases and fails at the end. It stays as a listed miss.

Closure runs
------------

Each run rebuilt what its change touched, and the grade's cluster was built
once (run 1) and kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cluster SS setup, FF hold (flat of the cluster)
     - top SS setup, FF hold (flat across the hierarchy)
     - cluster pins' mean pair difference at FF, routed
   * - 1
     - grade RTL, budgets and die, pins aimed at the 800 MHz 7 ps offset
     - +33.8, +5.2 ps
     - +44.1, +4.9 ps
     - -0.6, +5.1, +10.7, +10.1 ps
   * - 2
     - each pin aimed at a target from run 1's routed wires
     - unchanged
     - +44.1, +2.9 ps
     - +0.2, -4.0, -6.1, -3.7 ps
   * - 3
     - the top's M8 and M9 straps at half the pitch
     - unchanged
     - +44.1, +2.7 ps
     - 0.0, -4.1, -6.3, -3.8 ps
   * - 4
     - each pin aimed 5 ps late, with targets from run 3's routed wires
     - unchanged
     - +44.1, +5.1 ps
     - +4.9, +1.2, +6.4, +3.5 ps

Run 1 balanced the pins on the placement estimate to within tolerance of
the 7 ps target (4.3 to 7.7 ps), but the routed means spread from -0.6 to
+10.7 ps. Where the 800 MHz builds' routed wires came out 3 to 17 ps
earlier than the estimate, the grade's came out 0.8 to 3.2 ps later at three
pins and 5.4 ps earlier at one. ``scripts/boundary_targets.py`` took each
pin's own offset (estimate less routed mean) and wrote targets of 5.4, -0.8,
-3.2 and -2.4 ps, for a routed mean of 0 ps, into
``flow/grade_1g/lazulite_tte_boundary.tcl``. Run 2 then came out within
6.3 ps of the aim at every pin.

Run 3 was made for the top's IR drop. At 800 MHz the top dropped 1.82% of
its 2% at the clusters' pins, and the grade draws about a quarter more
current. The M8 and M9 straps carry no signals, so they went to half the
pitch (10.8 um). Placement, the trees and the pins' balance came out as in
run 2. Its sign-off run passed every check, with 1.04% and 1.21% of IR drop,
but its hold at FF came to +0.1 ps on a result port:

::

  slack hold/func/FF 0.000134 ns (at least 0), u_cluster2/res_sum[14] to u_band2.res_sum_out[14]$_DFF_P_/D

With the pins at 0 to -6.3 ps the clusters launch their result ports early
against the band registers. The flow repaired those paths to its 5 ps margin
(19 hold delay cells), and the top's sign-off, which times the clusters
through their views, read them about 5 ps worse than the flat timing
(+5.5 ps). Release 1.3's pins sat at +4.6 to +8.8 ps, where the boundary set
neither level's hold. Run 4 therefore aims each pin 5 ps late, with targets
of 9.8, 7.7, 6.4 and 6.7 ps from run 3's own offsets, and its pins came out
at +1.2 to +6.4 ps. Its flat pair report, from both levels' parasitics of one
build:

::

  boundary            corner  pairs  mean_difference  widest_difference  worst_difference  ocv   common_latency  used  bound
  u_band0-u_cluster0  SS      123    22.1             34.3               34.3              23.7  166.2           92.9  250.0
  u_band1-u_cluster1  SS      123    11.4             23.5               23.5              22.6  166.2           81.1  250.0
  u_band2-u_cluster2  SS      123    22.9             35.3               35.3              23.1  166.2           93.3  250.0
  u_band3-u_cluster3  SS      123    18.1             28.4               28.4              23.6  166.2           87.0  250.0
  u_band0-u_cluster0  FF      123    4.9              18.5               18.5              17.2  118.3           70.7  250.0
  u_band1-u_cluster1  FF      123    1.2              16.5               16.5              15.0  118.3           66.5  250.0
  u_band2-u_cluster2  FF      123    6.4              20.6               20.6              15.4  118.3           71.0  250.0
  u_band3-u_cluster3  FF      123    3.5              14.8               14.8              16.4  118.3           66.2  250.0

The offsets moved by up to 3.5 ps between runs whose placement is the same
(from -0.8 to +2.7 ps at ``u_cluster1``), which is the resolution that one
delay buffer and the routing leave. The top's flat FF hold (+5.1 ps) is set
by the stream inputs again, as in release 1.3.

Hold delay cells
----------------

``make grade-1g-hold-census`` on run 4, beside release 1.3's census (r13):

.. list-table::
   :header-rows: 1

   * - level, class
     - r13 cells
     - grade cells
     - grade worst before repair
     - cause of a growth
   * - cluster, scan input
     - 2
     - 3
     - -23.3 ps
     - one end point more; the need without the clock difference is 2, as
       in r13
   * - cluster, SRAM pins
     - 5
     - 9
     - -13.0 ps
     - the grade's tree reaches the banks later against the lanes' request
       registers (clock share 9.8 ps against 4.7 ps); without the clock
       difference the need is 4
   * - cluster, command port
     - 92
     - 74
     - -24.5 ps
     -
   * - cluster, result port and top flops
     - 3
     - 2
     - -17.7 ps
     -
   * - top, SRAM pins
     - 12
     - 2
     - -7.4 ps
     -
   * - top, cluster to band
     - 0
     - 0
     -
     - (19 in run 3, with the pins at 0 to -6.3 ps)
   * - top, stream inputs
     - 129
     - 188
     - -35.3 ps
     - the grade's top tree (176 buffers, 129 of them BUFx8, against 149
       with 117 BUFx12 and BUFx16f in r13; the cause of the choice was not
       traced) reaches its registers about 46 ps later at FF
       (mean 274.1 ps against 228.2 ps), and the stream registers
       later than the mean that the input delay counts from, so the clock
       share (11.4 against 7.8 ps) and the OCV (30.8 against 25.4 ps) both
       grow
   * - top, register-port inputs
     - 24
     - 27
     - -14.8 ps
     - 23 end points under the margin against 17, on wire from the pins to
       ``u_reg_front``; the need is lower (23 against 34)
   * - top, scan input and result queue
     - 2
     - 1
     - -19.0 ps
     -
   * - total
     - 102, 167
     - 88, 218
     -
     -

Two stream-input end points took cells although the estimate put them
over the margin before repair. The estimate is loose at inputs, so they are
listed and not counted as padding. The input hold gap (``make grade-1g-port-hold-gap-LEVEL``, flow slack
less sign-off's at FF, each input on its own clock) stays within the 5 ps
margin at every input, so the margin stays: -6.76 to +3.77 ps at the top's
``ck_core`` inputs (r13: -1.87 to +3.36 ps), -1.83 to +2.03 ps at its
``ck_reg`` inputs (r13: -1.57 to +1.52 ps) and -0.99 to +2.13 ps at the
cluster's (r13: -0.81 to +1.25 ps).

Crossings
---------

The grade bounds the ``ck_core`` and ``ck_reg`` handshake and the reset
inputs at 1,000 ps in both modes, by the one-period rule of the
specification's crossing section, and the locked limits bound every
``set_max_delay`` of the top to 1.0 ns. The sign-off command's crossing and
SDC checks pass at ``lazulite_tte_1g``, and its timing of the bounded paths
has them at +802.2 ps (``ck_core`` to ``ck_reg``), +821.8 ps (``ck_reg``
to ``ck_core``) and +982.8 ps (the reset inputs) at SS in ``func``.

The 800 MHz steppings
---------------------

Every change of the grade lives in its own constraints, settings,
configurations and bound rows, and the shared scripts read them only when a
grade build names them. Both 800 MHz steppings were rebuilt from main
(commit 58288be) in the ordinary build folder and compared with release
1.3's final layouts:

.. list-table::
   :header-rows: 1

   * - file
     - against release 1.3
   * - ``tte_cluster`` final DEF
     - identical
   * - ``lazulite_tte`` final DEF
     - identical
   * - ``tte_cluster_b`` final DEF
     - identical
   * - ``lazulite_tte_b`` final DEF
     - identical
   * - the B stepping's mask lists, both levels
     - identical (M2 to M6 and V1 to V5)

No new base freeze was needed.

Sign-off of the grade
---------------------

Whole ``--record`` runs of both grade levels (cluster on run 1, top on
run 4) ended in ``SIGNOFF PASS``: 28 checks at ``tte_cluster_1g`` and 29 at
``lazulite_tte_1g``. Lines from the top's report:

::

  slack setup/func/SS 0.14055 ns (at least 0), s_axis_tvalid to u_stream_in.spare_data[9]$_DFFE_PP_/D
  slack hold/func/FF 0.003382 ns (at least 0), s_axis_tvalid to u_stream_in.spare_valid$_DFF_P_/D
  ir drop/VDD 1.0373 % (at most 2), 7.26 mV at u_result_queue.u_ram.u_macro (10.52, 12.96)
  ir drop/VSS 1.2104 % (at most 2), 8.47 mV at u_cluster3 (466.872, 67.38)
  power total 205.1 mW on the run test=workload, mode func, corner TT
  goals sustained_cycles_per_sample_at_4_lanes 74.88 (at most 80)

Every own check of release 1.3 passed on the grade: flat timing in both
modes at SS and FF, scan shift through all five chains, the reset check on
the RTL and the netlists, the clock check, SLVT share, the floorplan check
(starting utilization 46.2% and 45.0%, channels 10.08 um, lane to bank
90.2 um against 100 um), the C0 check (240.1 and 142.7 ps against setup
slack only), the hold census, the input hold gap and the spare list, and
``make grade-1g-equiv`` proved the synthesized, placed, tree-stage and final
netlists of both levels equal to the grade's RTL.

Worst setup path of each class on the routed grade, SS, extracted wires
(``make grade-1g-path-classes-LEVEL PATHS_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - class
     - trial (placement)
     - routed
   * - C0, request register to the bank pins
     - 326.4 ps
     - 240.1 ps
   * - C0, through the grant into a lane
     - 164.5 ps
     - 142.7 ps
   * - C3, record select to the next request
     - 179.8 ps
     - 145.3 ps
   * - class-sum add
     - 99.3 ps
     - 44.1 ps
   * - compare to the direction bit
     - 123.2 ps
     - 50.7 ps
   * - cluster input ports, output ports
     - 117.2, 98.6 ps
     - 33.8, 58.8 ps
   * - top, stream inputs, stream outputs
     - 189.6, 80.8 ps
     - 137.9, 175.1 ps
   * - top, cluster to band, band to cluster
     - 761.5, 661.0 ps
     - 294.2, 578.1 ps

Before and after
----------------

The r13 figures are release 1.3's at 1.25 ns (run r13, base stepping unless
marked B). The grade's are from the runs above, at 1.0 ns. Power and leakage
are the sign-off command's, on the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - r13, 1.25 ns
     - grade, 1.0 ns
   * - setup at SS, cluster and top
     - +88.3, +361.8 ps
     - +36.0, +140.6 ps
   * - setup at SS, flat across the hierarchy
     - +81.0 ps
     - +44.1 ps
   * - hold at FF, cluster and top
     - +5.1, +3.1 ps
     - +3.5, +3.4 ps
   * - hold at FF, flat
     - +5.0 ps
     - +5.1 ps
   * - SLVT share, cluster and whole block
     - 1.33%, 1.44%
     - 1.11%, 1.18%
   * - static IR drop, cluster (VDD, VSS)
     - 0.44%, 0.45%
     - 0.55%, 0.56%
   * - static IR drop, top (VDD, VSS)
     - 1.66%, 1.82%
     - 1.04%, 1.21%
   * - cells, cluster and top
     - 17,015, 24,064
     - 17,487, 24,525
   * - cell area, cluster and top
     - 3,128.1, 3,964.4 um2
     - 3,153.3, 3,985.6 um2
   * - leakage at TT, cluster and top cells
     - 1.064, 0.425 mW
     - 1.064, 0.426 mW
   * - power on the workload at TT
     - 165.33 mW (B 165.35)
     - 205.1 mW
   * - cycles per sample at 4 lanes
     - 74.37 (B 74.88)
     - 74.88
   * - samples per second on the workload
     - 10.76 million (B 10.68)
     - 13.35 million
   * - hold delay cells, cluster and top
     - 102, 167
     - 88, 218
   * - global-route overflow after repair, top
     - 18 tracks
     - 25 tracks

The grade's SS setup is its own period's: at 1.0 ns the cluster keeps
+36.0 ps and the flat hierarchy +44.1 ps, so the grade's layouts run to
about 1.04 GHz at SS. The rate per sample is the B stepping's, and the grade
gives 25% more samples per second than the B stepping at 800 MHz for 24%
more power.

Release run
-----------

A first release run, of commit 7125f55, passed ``make signoff`` (tte_cluster
and lazulite_tte) and the B stepping's cluster, but ``make
grade-1g-signoff``, in a checkout that built only the grade, stopped in its
own checks: the scan shift check looked for the chains' stitch reports in
the 800 MHz build folder (``build/tte_cluster/scan_chains.rpt``). In the
shared build folder of runs 1 to 4 it had read the 800 MHz reports, which
are identical to the grade's (2,551 and 2,551 flops in the cluster, 3,104,
3,105 and 89 in the top), so those runs' verdicts stand; but the check held
the grade against the wrong reference. Commit 35635ba gives the grade's make
its own reports, and the grade's remaining own checks then passed in that
build. The first run's other results are not used below.

A clean checkout of commit 35635ba then ran ``make signoff`` and then ``make
b-stepping-signoff``, and a second clean checkout of the same commit ran
``make grade-1g-signoff`` beside it. The tops' whole sign-off runs were
taken one at a time; a cluster's, which needs about 5 GB, could run beside a
top's.

.. list-table::
   :header-rows: 1

   * - make target
     - configuration
     - verdict at the release bars
     - setup at SS, hold at FF
   * - ``make signoff`` (63 min)
     - ``tte_cluster``
     - ``SIGNOFF PASS``, 28 checks passed
     - +88.3 ps, +5.1 ps at 1.25 ns
   * -
     - ``lazulite_tte``
     - ``SIGNOFF PASS``, 29 checks passed
     - +361.8 ps, +3.1 ps at 1.25 ns
   * - ``make b-stepping-signoff`` (72 min)
     - ``tte_cluster_b``
     - ``SIGNOFF PASS``, 29 checks passed
     - +88.3 ps, +5.1 ps at 1.25 ns
   * -
     - ``lazulite_tte_b``
     - ``SIGNOFF PASS``, 30 checks passed
     - +361.8 ps, +3.1 ps at 1.25 ns
   * - ``make grade-1g-signoff`` (99 min, beside the others)
     - ``tte_cluster_1g``
     - ``SIGNOFF PASS``, 28 checks passed
     - +36.0 ps, +3.5 ps at 1.0 ns
   * -
     - ``lazulite_tte_1g``
     - ``SIGNOFF PASS``, 29 checks passed
     - +140.6 ps, +3.4 ps at 1.0 ns

The checks that were not applicable are ``lock`` (below), ``antenna`` and
``rebuilt`` at every level, ``frozen`` at the full-layer levels, ``levels``
at the clusters and ``faults`` everywhere, as in release 1.3. The grade's
figures equal run 4's: workload power 43.90 mW per cluster and 205.05 mW
for the block, cell area 3,153.3 and 3,985.6 um2, 74.88 cycles per sample.
The verdict lines of the six runs and the three targets' last lines:

::

  SIGNOFF PASS tte_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lazulite_tte: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and every own check passed
  SIGNOFF PASS tte_cluster_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS lazulite_tte_b: 30 passed; not applicable: lock, antenna, rebuilt, faults
  eco: B stepping signed off
  SIGNOFF PASS tte_cluster_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lazulite_tte_1g: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every level and every own check passed
  grade: 1 GHz speed grade signed off

Every own check passed in all three builds. The base and the grade ran scan
shift through every chain against their own stitch reports, the reset check on
the RTL and the netlists, SLVT share, flat timing in both modes at SS and FF,
the clock check, the C0 check, the floorplan check, the hold census and the
input hold gap at both levels. The B stepping ran its own set, as in release
1.3: the frozen-parts check, the clock arrivals against the base, scan shift,
the reset check, SLVT share, flat timing, the clock check and the C0 check.
``make grade-1g-equiv`` proved the grade's synthesized, placed, tree-stage and
final netlists of both levels equal to its RTL. Every hand-off folder was
written and its constraints were checked in fresh sessions.

The release checkouts stand outside the project's folder, where the
sign-off command finds no lock to compare, so its ``lock`` group was not
applicable there. ``signoff run CONFIG --only lock`` on a checkout of
7125f55 inside the project's folder passed at all six configurations, and
commit 35635ba changes no locked file.

Each whole run compares its figures with ``runs/signoff.csv`` at the release
bars (its ``record`` group), and all six passed that comparison. The rows of
the 800 MHz steppings are those that release 1.3's whole ``--record`` runs
wrote, of the same layouts; the grade's rows come from the whole
``--record`` runs of run 4, whose layouts and figures the release run
rebuilt. No further ``--record`` runs were made, since the command refuses
``--record`` together with ``--release`` and the release comparison found
the record current.

Release 1.3 was rebuilt from its commit, f91530f, on the same machine, to
its final layouts and the B stepping's hand-off (``make final-tte_cluster
final-lazulite_tte``, then ``make b-stepping``), and compared with the
release run's:

.. list-table::
   :header-rows: 1

   * - file
     - release run against release 1.3 rebuilt
   * - ``tte_cluster`` and ``lazulite_tte`` final DEFs
     - identical
   * - ``tte_cluster_b`` and ``lazulite_tte_b`` final DEFs
     - identical
   * - the B stepping's hand-off folders, both levels, with the mask lists
     - all 16 checksums of each identical (M2 to M6 and V1 to V5)

No new base freeze was needed.

Fallback
--------

Not needed: the first closure run met 1.0 ns at both levels, and the later
runs changed only the pins' balance and the top's grid.

What was not checked
--------------------

- The pins' balance has the resolution of one delay buffer and the routing:
  the offsets between the placement estimate and the routed wires moved by
  up to 3.5 ps between builds of one placement, and the pins came out at
  +1.2 to +6.4 ps at FF for an aim of +5 ps. No build with other pins'
  targets was made to narrow it.
- Why the tree builder took BUFx8 for most of the grade's top tree, where
  release 1.3's took BUFx12 and BUFx16f, was not traced. The later tree is
  what grows the stream inputs' hold delay cells (188 against 129).
- The top's IR drop was measured with all 47 M9 straps of each net as
  sources. With only the 24 positions of the 800 MHz steppings connected, it
  was not measured; the integration notes ask for every strap.
- The reset check simulates the grade's netlists without delays, at the
  800 MHz steppings' clock period. That the period does not change what a
  simulation without delays shows follows from reasoning and was not run at
  1.0 ns.
- The locked clock case of the 800 MHz steppings changes nothing in today's
  builds and stays a listed miss of ``make test-clock-check``; the grade's own
  clock case is caught.
- The census's slack before repair is an estimate, which undoes only the
  hold delay cells. Two stream-input end points with cells met the margin by
  that estimate and are listed, not explained.
- The grade is signed off at 1.0 ns only. Its flat SS setup slack of
  +44.1 ps suggests about 1.04 GHz, which no run checked.
