r13: release 1.3, hold delay cells by cause
============================================

Release 1.2 (run r12) signed off with 957 hold delay cells in each cluster
and 1,556 in the top, against 802 and 815 in release 1.1, with no change to
the RTL. This run counts the cells by the end point that each one serves,
sets a bar for each class from its own paths, and then fixes the causes in
the flow and the clock trees. The RTL and the testbench are unchanged.

Census of release 1.2
---------------------

``make hold-census`` (``scripts/hold_census.tcl`` and
``scripts/hold_census.py``) reads a level's final database with its FF
parasitics. Every cell of a hold delay master (``HB1xp67`` to ``HB4xp67``)
serves the end point of its fanout with the worst FF hold slack, whatever its
name. Free spares are left out by their anchored name. The slack before
repair is an estimate: the least, over the ten worst hold paths of the end
point, of the path slack less the delay of the hold delay cells on the path.
At the top, a path that starts or ends at a cluster pin gets the cluster's own
FF latency to the register behind that pin (from the cluster's view step) on
its clock side, so that the clock difference is the flat one and not the
cluster's tree.

The census was taken on a rebuild of commit 07fd8e1, which is release 1.2.
At the top it fails, as it must, on one cell: ``input1539``, an ``HB1xp67``
that setup repair made the input buffer of ``rst_core_n``. Its only loads are
the reset pins of ``u_core_reset_sync``, which have a recovery check and no
hold check, so the cell serves no hold end point. The figures below leave it
out.

.. list-table:: Cluster, release 1.2, FF (ps)
   :header-rows: 1

   * - class
     - cells
     - end points
     - worst before repair
     - cells serving end points that met
     - clock, OCV, uncertainty (share)
     - need now
     - need without clock (bar)
   * - scan input
     - 76
     - 60
     - -32.3
     - 34
     - 23%, 37%, 39%
     - 31
     - 8
   * - SRAM pins
     - 134
     - 111
     - -12.2
     - 114
     - 28%, 41%, 31%
     - 17
     - 5
   * - flop D, ``u_command_port``
     - 236
     - 105
     - -30.5
     - 15
     - 17%, 45%, 38%
     - 180
     - 179
   * - flop D, ``u_lane``
     - 487
     - 446
     - +8.0
     - 487
     - 31%, 34%, 35%
     - 0
     - 0
   * - flop D, ``u_result_port``
     - 22
     - 7
     - -19.3
     - 16
     - 16%, 44%, 40%
     - 2
     - 2
   * - flop D, top level
     - 2
     - 1
     - -29.5
     - 0
     - 15%, 46%, 39%
     - 2
     - 2
   * - total
     - 957
     - 730
     - -32.3
     - 666
     - 28%, 37%, 35%
     - 232
     - 196

.. list-table:: Top, release 1.2, FF (ps)
   :header-rows: 1

   * - class
     - cells
     - end points
     - worst before repair
     - cells serving end points that met
     - clock, OCV, uncertainty (share)
     - need now
     - need without clock (bar)
   * - scan input
     - 27
     - 18
     - -14.1
     - 13
     - 18%, 42%, 40%
     - 6
     - 3
   * - SRAM pins
     - 444
     - 439
     - -8.2
     - 95
     - -49%, 25%, 26%
     - 346
     - 346
   * - cluster to band
     - 459
     - 118
     - -12.5
     - 41
     - 39%, 41%, 20%
     - 106
     - 0
   * - band to cluster
     - 3
     - 3
     - +89.8
     - 3
     - 20%, 48%, 31%
     - 0
     - 0
   * - ``u_band0`` into the top region
     - 0
     - 0
     - --
     - --
     - --
     - 0
     - 0
   * - stream inputs
     - 280
     - 127
     - -29.6
     - 1
     - 13%, 63%, 24%
     - 295
     - 195
   * - register-port inputs
     - 36
     - 19
     - -14.8
     - 0
     - 2%, 40%, 58%
     - 38
     - 37
   * - flop D, ``u_band``
     - 96
     - 56
     - -6.2
     - 69
     - 48%, 35%, 17%
     - 12
     - 0
   * - flop D, ``u_result_queue``
     - 21
     - 19
     - -24.3
     - 17
     - 3%, 36%, 61%
     - 3
     - 3
   * - flop D, six other units
     - 184
     - 133
     - +19.7
     - 184
     - 0% to 26%, 20% to 54%, 29% to 80%
     - 0
     - 0
   * - other (``reg_rdata`` outputs)
     - 5
     - 5
     - +74.0
     - 5
     - 3%, 44%, 53%
     - 0
     - 0
   * - total
     - 1,555
     - 937
     - -29.6
     - 428
     - -14%, 49%, 38%
     - 806
     - 584

A class's need counts cells of the class's own mean delay (13.7 to 46.2 ps at
FF) that bring each of its end points to the 5 ps repair margin. The need
without clock takes each end point's positive clock difference away first.

Bars
----

The bars were set from these tables before any fix was run. Each class's bar
is its need without clock: what its paths need once the clock difference
that reaches them is removed, with the 10 ps uncertainty, the 5% OCV and the
5 ps repair margin kept. Release 1.1's totals (802 and 815) are context only.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - bar
   * - cluster
     - scan input
     - 8
   * - cluster
     - SRAM pins
     - 5
   * - cluster
     - flop D, ``u_command_port``
     - 179
   * - cluster
     - flop D, ``u_lane``
     - 0
   * - cluster
     - flop D, ``u_result_port``
     - 2
   * - cluster
     - flop D, top level
     - 2
   * - cluster
     - any other class
     - 0
   * - cluster
     - total
     - 196, and below 957
   * - top
     - scan input
     - 3
   * - top
     - SRAM pins
     - 346
   * - top
     - cluster to band, band to cluster, ``u_band0`` into the top region
     - 0 each
   * - top
     - stream inputs
     - 195
   * - top
     - register-port inputs
     - 37
   * - top
     - flop D, ``u_result_queue``
     - 3
   * - top
     - any other class
     - 0
   * - top
     - total
     - 584, and below 1,556

Causes
------

The census and the stage logs of release 1.2 give four causes, none of them
in the RTL.

*Padding at global route.* The router's hold repair also pads end points
that meet the 5 ps margin narrowly, for coupling and variation that no
sign-off limit asks for. In the cluster's global-route stage no end point
missed the margin (``No hold violations found``), yet 562 cells went in for
713 end points. The census finds 666 of the cluster's 957 cells serving end
points that met the margin before repair, all 487 of the lanes' flop-D cells
among them. This, not the spares, is why the cluster's flop-D cells rose in
1.2: the spares went in at the arbiters' and request registers' centres, and
the lanes' registers were padded at global route.

*Hold delay cells as small buffers.* The stages freed the hold delay cells
for the whole stage, so setup and design repair took them as buffers: 197 of
the cluster's cells (``input*`` on the command inputs and ``rebuffer*``) and
291 of the top's. One of these, the input buffer of ``rst_core_n``, serves no
hold end point at all.

*Hold repaired on global routes.* At global route the top's clock is timed 40
to 55 ps late at FF against the extracted wires, and the band branches, which
are deeper, by up to 24 ps more than the cluster pins. The boundaries' mean
pair difference read -10.6 to -36.0 ps at FF on the global routes, against
-2.1 to -19.1 ps once routed, and the top's global-route repair put 904
cells in: the cluster-to-band end points came out
with a median final hold slack of 67.8 ps at FF, and the 444 cells at the
sample buffer's and result queue's SRAM inputs were nearly all unneeded (in
attempt 1 below, with no cell at them, those inputs met FF hold by 7.8 ps,
and r13 has 12). The census's estimate of the slack before repair is
therefore low at these pins; it undoes no change of the repair other than
the cells' own delay.

*Cluster pins early at FF.* The top's tree takes one latency for each
cluster pin from the cluster's slow view, the latest of all the cluster's
sinks, the banks among them, while the boundary's registers sit about 20 ps
sooner at SS. The pins therefore came early for the cluster's port registers,
and by more at FF. The flat pair differences (cluster minus band) of r12:

.. list-table::
   :header-rows: 1

   * - boundary
     - SS mean (range)
     - FF mean (range)
   * - ``u_band0``-``u_cluster0``
     - +3.5 (-14.6 to +12.2)
     - -1.7 (-20.0 to +8.7)
   * - ``u_band1``-``u_cluster1``
     - -9.1 (-24.5 to -4.7)
     - -16.2 (-32.4 to -11.9)
   * - ``u_band2``-``u_cluster2``
     - -14.8 (-19.7 to -8.3)
     - -18.3 (-22.5 to -12.7)
   * - ``u_band3``-``u_cluster3``
     - -9.3 (-14.7 to -2.5)
     - -13.4 (-16.8 to -8.5)

Over the cluster-to-band hold paths of r12 the clock difference was 39% of
what the data path had to cover, OCV 41% and the uncertainty 20%.

Three candidates were ruled out. Leaf clustering made none of the lanes'
cells: every one of them served an end point that met the margin before
repair, so the padding, not a leaf, put them in. The cluster's tree is
balanced by branch: in r12 at FF every lane's gated branches, the command
port's gate and the ungated registers lie within 4 ps of the registers'
mean, with the banks 0.4 ps after it (``make clock-branches-tte_cluster``;
in r13 the branches lie from 7.1 ps before to 3.9 ps after it, the banks
4.6 ps before). The spares' displacement made no hold delay cells either,
though it was real: in r12, 22 of the cluster's 680 spare cells and 43 of
the top's 748 moved between placement and sign-off. In r13 none moves, and
the trial mapping is the same in every attempt below.

The scan-input cells of both levels came from the restitch, which ordered
leaves whose estimated arrivals lay within 3 ps of each other by location.
Once routed, 31 of the cluster's chain steps reached a leaf 5 to 9 ps later.

Attempts
--------

Every attempt rebuilt, from the floorplan on, each level whose flow it
changed (attempts 3 and 4 the top alone), and ran the B stepping's trial
mapping (``make spare-trial``) on its cluster.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - cluster cells
     - top cells
     - boundary at FF, mean
     - trial
   * - 1
     - padding off, hold delay cells for hold repair alone, no hold repair on
       global routes, spares fixed; pins balanced at FF to zero with buffers
       at the leaf driver
     - 132 (scan input 33)
     - 315 (cluster to band 108)
     - -5.6, -18.7, -15.6, -12.7
     - 8.83 um, C0 taken 127.7 and 114.5 ps
   * - 2
     - scan steps only to no later leaves in the cluster; balancing buffers
       at the pin, SLVT
     - 102 (scan input 2)
     - 225 (cluster to band 23, scan input 4)
     - +7.9, -5.4, +2.2, -4.4
     - 8.83 um, C0 taken 134.9 and 132.6 ps
   * - 3
     - the same at the top's scan; balancing buffers in the band's fence,
       timed once legalized
     - 102
     - 211 (cluster to band 32)
     - -5.3, -12.0, -4.7, -6.8
     - as attempt 2
   * - 4
     - balance aimed 7 ps late for the placement estimate's offset
     - 102
     - 167 (cluster to band 0)
     - +8.8, +4.6, +5.4, +6.2
     - as attempt 2

In attempt 1 the buffers stood at the leaf driver, 38 um from the pin, and
the placement estimate overstated that wire by 7 ps, so the pins landed early
once routed. In attempt 2 the legalizer put the pin buffers 28 um away,
outside the band's fence, which happened to help. Attempt 3 kept them in the
fence, and showed that the placement estimate places a pin 3 to 17 ps later
against its band registers than the routed wires do (mean 7 ps over twelve
pins of r12 and attempts 2 and 3). Attempt 4 aims for that. The C0 slack of
the base cluster is 344.1 ps in attempt 1 and 312.7 ps from attempt 2 on,
against the 210 ps reserve.

Every class of both levels is within its bar after attempt 4, so no class
is released under the fallback.

Census of release 1.3
---------------------

.. list-table:: Hold delay cells by class at FF, r12 beside r13
   :header-rows: 1

   * - level
     - class
     - r12
     - bar
     - r13
     - r13 worst before repair
   * - cluster
     - scan input
     - 76
     - 8
     - 2
     - -26.9 ps
   * - cluster
     - SRAM pins
     - 134
     - 5
     - 5
     - -16.9 ps
   * - cluster
     - flop D, ``u_command_port``
     - 236
     - 179
     - 92
     - -19.6 ps
   * - cluster
     - flop D, ``u_lane``
     - 487
     - 0
     - 0
     - --
   * - cluster
     - flop D, ``u_result_port`` and top level
     - 24
     - 4
     - 3
     - -18.5 ps
   * - cluster
     - total (cell area)
     - 957 (59.76 um2)
     - 196
     - 102 (9.52 um2)
     -
   * - top
     - scan input
     - 27
     - 3
     - 1
     - -14.6 ps
   * - top
     - SRAM pins
     - 444
     - 346
     - 12
     - -7.1 ps
   * - top
     - cluster to band
     - 459
     - 0
     - 0
     - --
   * - top
     - band to cluster, ``u_band0`` into the top region
     - 3
     - 0
     - 0
     - --
   * - top
     - stream inputs
     - 280
     - 195
     - 129
     - -28.5 ps
   * - top
     - register-port inputs
     - 36
     - 37
     - 24
     - -17.7 ps
   * - top
     - flop D, ``u_result_queue``
     - 21
     - 3
     - 1
     - -10.1 ps
   * - top
     - flop D of other units, other end points
     - 285
     - 0
     - 0
     - --
   * - top
     - total (cell area)
     - 1,556 (98.65 um2 without ``input1539``)
     - 584
     - 167 (10.99 um2)
     -

Every r13 hold delay cell serves an end point that missed the 5 ps margin
before repair, and the census of both levels passes with no cell left
unclassified. The cluster's remaining cells are nearly all at the command
port's inputs, whose budgets count from the registers' mean clock arrival,
and the top's at its stream and register-port inputs for the same reason:
they are what these short input paths need.

The boundary
------------

The flat clock check of r13 pairs each cluster's port registers with its band
registers as in r12 (``make clock-check``, ``LEVEL_func_CORNER.pairs`` in
its folder):

.. list-table::
   :header-rows: 1

   * - boundary
     - SS mean (range)
     - FF mean (range)
     - worst pair's use of the 300 ps, SS and FF
   * - ``u_band0``-``u_cluster0``
     - +27.2 (+17.2 to +34.9)
     - +8.8 (+1.3 to +18.3)
     - 87.7, 64.8
   * - ``u_band1``-``u_cluster1``
     - +15.3 (+9.2 to +20.9)
     - +4.6 (-3.0 to +9.3)
     - 78.0, 59.3
   * - ``u_band2``-``u_cluster2``
     - +16.1 (+11.4 to +20.2)
     - +5.4 (0.0 to +10.4)
     - 78.6, 58.1
   * - ``u_band3``-``u_cluster3``
     - +8.9 (+3.4 to +14.8)
     - +6.2 (+2.7 to +10.2)
     - 68.7, 57.9

The pins now come slightly late at FF and later at SS, where the SLVT delay
buffers and the cluster's tree scale more than the top's trunk. Neither
direction of the boundary needs a hold delay cell, and setup and hold at SS
stay met, flat across the hierarchy too (setup +81.0 ps, hold +24.2 ps at SS;
hold +5.0 ps at FF).

The ports' reference registers and the input hold gap after the change, as
``make port-hold-gap-LEVEL`` reports them against the sign-off timer's
tables (each input on its own clock):

.. list-table::
   :header-rows: 1

   * - level, clock
     - flow's reference register
     - sign-off's reference register
     - gap, flow less sign-off
   * - top, ``ck_core``
     - ``u_tag_fifo.tags[109][9]``
     - ``u_tag_fifo.tags[92][10]``
     - -1.87 to +3.36 ps
   * - top, ``ck_reg``
     - ``u_reg_front.u_ack_sync.q``
     - ``u_reg_front.reg_rdata[29]``
     - -1.57 to +1.52 ps
   * - cluster, ``ck_core``
     - ``g_lane[0].u_lane.u_sums.sums[1][27]``
     - ``g_lane[2].u_lane.root[2]``
     - -0.81 to +1.25 ps

Each gap stays within the 5 ps repair margin, which therefore stays. The two
timers pick different reference registers, each the one nearest the mean
arrival in its own timing, 0.5 ps apart or less in sign-off's timing.

B stepping 1.3
--------------

The B stepping is again a metal-only ECO, now on the 1.3 base. The trial
mapped the mask's 60 slots onto the same spares as in 1.2 (worst 8.83 um),
since the spares stand where they did. On this base the router first reached
the output of ``spare_g017_nor2`` through a via whose M1 enclosure overhung
the pin by 11 nm, which made M1 a new mask. The ECO's routing now checks every
via of its nets against the pins' M1: the overhanging via's cut was blocked
twice, which left the pin with no access, and the 15 held nets with M2 wiring
within 0.3 um of the blocks were released and routed with the changed nets.

.. list-table::
   :header-rows: 1

   * - figure
     - B 1.2
     - B 1.3
   * - nets routed again, of them released held nets
     - 137, 1
     - 151, 15
   * - new masks
     - M2 to M6, V1 to V5
     - M2 to M6, V1 to V5
   * - largest change of a sink's FF clock arrival
     - 0.35 ps
     - 0.27 ps
   * - C0 at SS, to the bank pins and through the grant
     - 404.1, 231.8 ps
     - 396.5, 172.5 ps
   * - C0 taken by the mask
     - 157.4, 122.3 ps
     - 143.0, 140.2 ps

Before and after
----------------

The r13 figures come from the release run of commit f91530f, the
r12 figures from run r12. Power and leakage are the sign-off command's, on
the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - hold delay cells, cluster and top
     - 957, 1,556
     - 102, 167
   * - their area, cluster and top
     - 59.8, 98.7 um2
     - 9.5, 11.0 um2
   * - their power on the workload, cluster and top cells
     - 0.058, 0.027 mW
     - 0.006, 0.003 mW
   * - hold delay cells at scan inputs, per cluster (at most 487)
     - 76
     - 2
   * - cells in the final netlists
     - 4 x 17,633 + 25,306
     - 4 x 17,015 + 24,064
   * - cell area, cluster and top
     - 3,160.8, 4,032.2 um2
     - 3,128.1, 3,964.4 um2
   * - leakage at TT, cluster and top cells
     - 1.065, 0.426 mW
     - 1.064, 0.425 mW
   * - power on the workload at TT
     - 165.37 mW
     - 165.33 mW
   * - setup at SS, cluster, top and flat
     - +85.5, +402.4, +85.4 ps
     - +88.3, +361.8, +81.0 ps
   * - hold at FF, cluster, top and flat
     - +8.5, +8.4, +8.8 ps
     - +5.1, +3.1, +5.0 ps
   * - skew inside a level, most (bound 265 ps)
     - 79.4 ps
     - 65.6 ps
   * - boundary clock arrival, most used (bound 300 ps)
     - 84.7 ps
     - 87.7 ps
   * - C0 at SS, to the bank pins and through the grant (reserve 210 ps)
     - 561.5, 354.1 ps
     - 539.5, 312.7 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - SLVT share, cluster and whole block
     - 1.29%, 1.40%
     - 1.33%, 1.44%
   * - starting utilization, with the spares beside it
     - 46.0% (47.0%), 45.0% (45.8%)
     - the same
   * - channels, outline, sustained rate
     - 10.08 um, 10,124.4 and 64,634 um2, 74.37 cycles per sample
     - the same
   * - global-route overflow at the top after repair
     - 27 tracks
     - 18 tracks

Power hardly moves, since 850 fewer small cells per cluster carry little
switching. The hold margin at sign-off is thinner, because no end point is
padded beyond the 5 ps repair margin now: the top's worst FF hold, +3.1 ps,
is at the stream inputs, where the repair ends at 5 ps in the flow and the
timers differ by up to 3.4 ps.

What was not checked
--------------------

- The census's slack before repair is an estimate. It takes the hold delay
  cells' delay off each path and undoes no other change of the repair. At
  the top's SRAM pins it gave release 1.2 a need of 346 cells, where attempt
  1 needed none. The bars of those classes are therefore loose.
- The pin balance rests on an offset of the placement estimate measured on
  twelve pins of three builds. Only the four pins of r13 were checked
  routed with it.
- The attempts were judged on the flow's own timing, the census and the
  flat clock check. The sign-off command ran on the final attempt only.
- The B stepping was rebuilt and checked on attempt 4 only. The trial ran on
  every attempt.
