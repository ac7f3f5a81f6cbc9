r12: release 1.2, spare cells and a metal-only B stepping
=========================================================

Release 1.1 (run r11) held no spare cell, so its B stepping, 60 new cells
and 20 moved ones in each cluster, needed a full mask set of its own.
Release 1.2 puts spare gates into the base of both levels and rebuilds the B
stepping as a metal-only ECO of that base. The RTL is unchanged. The run
also finds why the layout tool timed the top's inputs better than the
sign-off timer, and removes the 10 ps margin that covered it.

Spare plan
----------

Each group holds an inverter, x2 and x4 buffers, NAND2, NOR2, AND2, OR2,
AO21, OA21, AOI21, OAI21, AO22, OA22, XOR2 and a hold delay cell, with its
own high and low tie cells: 5.89 um of row and 1.59 um2 (the specification's
Spare cells section gives the mix and its reasons). The groups stand on a
24 um grid over the standard-cell area and, in addition, one for every N
cells of the control logic at the centres of those cells after global
placement:

.. list-table::
   :header-rows: 1

   * - level
     - control cells
     - N
     - groups
     - spare area
   * - ``tte_cluster``
     - 652
     - 20
     - 7 + 33 = 40
     - 63.6 um2, 2.1% of 3,024 um2
   * - ``lazulite_tte``
     - 3,307
     - 100
     - 11 + 33 = 44
     - 69.9 um2, 1.8% of 3,859 um2

The plan took three tries, judged by the trial mapping of the B mask on the
routed cluster (make spare-trial), which must find a spare for every one of
the mask's 60 gate slots within 10 um of the slot's pins:

.. list-table::
   :header-rows: 1

   * - plan
     - groups
     - worst distance
   * - one group on every 5.4 um tile with eight control cells, group with
       both two-pair pairs (AO22/OA22 and AOI22/OAI22)
     - 34, 2.1%
     - 11.5 um, failed
   * - the same on 4.32 um tiles with five control cells
     - 41, 2.6%
     - 12.2 um, failed
   * - one group for every 20 control cells at the centres of those cells,
       group with the AO22/OA22 pair only
     - 40, 2.1%
     - 8.8 um, passed

The tile rules failed for the same reason: the eight arbiters are placed in
overlapping pairs, each pair's 112 cells fill only two or three tiles, and
every arbiter needs two groups (its two mid-walk terms take the groups'
two-pair gates, one each, and its four masks the groups' OA21 and OA22). A
tile rule gives a pair of arbiters two or three groups wherever they stand,
so the last arbiters reached groups 11 to 12 um away. Placing groups in
proportion to the control cells gives each pair about five. The smaller
group, with one pair of two-pair gates, buys 18% more groups for the same
area; the mask then takes an AO22 and a NOR2 for ``idle`` where it took an
AOI22 and an AND2, with the same delay.

The trial's map, in ``build/tte_cluster/6_final.trial.rpt``:

.. code-block:: text

    root_0       spare_g012_buf4        buf4     5.35  drives 16 pins
    pair_0_01    spare_g026_ao22        ao22     2.18
    idle_0       spare_g026_nor2        nor2     0.45
    mask_0_0     spare_g026_oa22        oa22     3.23
    pair_1_23    spare_g036_ao22        ao22     8.83
    ...
    # trial: C0 request to bank slack 569.8 ps before, 419.9 ps with the mask, 149.9 ps taken, reserve 210.0 ps
    # trial: C0 grant return slack 346.5 ps before, 232.9 ps with the mask, 113.6 ps taken, reserve 210.0 ps
    # worst distance 8.83 um, limit 10.0 um

Each bank arbiter uses two groups, with its spares 0.3 to 8.8 um from the
slots' pins; the four root-bit buffers stand 2.2 to 5.4 um from the root
registers and each drives 16 pins.

No spare flop was placed, for the reasons that the specification gives; a
fix that needs state still needs base layers.

C0 reserve
----------

The mask built from spares keeps the three gate levels of release 1.1's
(50 ps of gates for ``idle`` either way at SS), and adds wire: every spare
within 10 um of its slot adds up to 20 um to each connection, and the
``idle`` net reaches four masks. With the drive of each level, that adds up
to 91 ps to the 112.0 ps that the mask of new cells took in r11, 203 ps in
all, and the cluster now keeps 210 ps of C0 at SS from placement on. The
routed base keeps 561.5 and 354.1 ps, the trial's mask took 149.9 and 113.6 ps on
placement estimates, and the B stepping's took 157.4 and 122.3 ps on the
extracted wires.

Metal-only B stepping
---------------------

The ECO wires the 60 mapped spares. The database refuses to connect a pin of
a dont_touch cell or net, so the script lifts the flag on the 60 spares and
the 40 tie nets that they leave and sets it back once they are wired. No
cell is added, removed, moved or resized, the fill stays and drained groups
keep their tie cells, which the unloaded-cell check exempts by their name.

The router rips and moves neighbours and clock wires whatever their wire
type, so the changed nets are routed in a session of their own, read from
the patched DEF, in which every other net with wiring, clock nets first, is
made special with its shapes as special wires (17,599 nets, 408,891 shapes).
The first round left three spacing violations between a new wire and a held
one beside a spare's output pin::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_05649_ net:eco_idle_2
        bbox = (37.3550, 72.7020) - (37.3810, 72.7200) on Layer M2

A held net named in a violation is released and routed again with the
changed nets, and the second round ended clean::

    eco route: round 1, 3 violations, 1 held nets among them
    eco route: round 2, 0 violations, 0 held nets among them
    eco route: 137 nets routed on M2 to M4, 1 of them released from the held wiring

The wiring of the 137 nets is then spliced into the patched DEF, net by net,
with each net's connections checked against both files.

.. list-table::
   :header-rows: 1

   * - figure
     - B 1.1
     - B 1.2
   * - cells added, moved
     - 60, 20
     - 0, 0 (60 spares wired: 16 AO22, 16 OA21, 16 OA22, 8 NOR2, 4 BUFx4)
   * - distance of the mask's gates from their slots
     - at the arbiter's centre
     - 0.3 to 8.8 um, 181.4 um in all
   * - nets routed again
     - 169, 60 of them new
     - 137, 60 of them new, one neighbour released
   * - wire of those nets, before and after
     - 903.1 and 1,279.9 um, 376.8 um added
     - 552.1 and 1,174.7 um, 622.6 um added
   * - layers routed
     - M2 to M6
     - M2 to M4
   * - C0 slack taken at SS, to the banks and through the grant
     - 108.6 and 112.0 ps
     - 157.4 and 122.3 ps
   * - largest change of a sink's clock arrival at FF
     - not measured
     - 0.35 ps
   * - masks that differ from the base
     - 19: Active, GCut, LIG, LISD, LVT, SDT, SLVT, V0, M1 to M6, V1 to V5
     - 10: M2 to M6, V1 to V5

The B 1.1 figures come from a rebuild of commit dfe227e, and its masks from
the mask list run on the r11 build of both 1.1 steppings. The mask list
(``tte_cluster.masks`` in the B hand-off) counts, for the cluster::

    M2     drawing  20/0  metal  1721  2225  ...  new
    ...
    M6     drawing  60/0  metal  6     0     ...  new
    masks needed: M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
    same mask from other polygons: M1 drawing 19/0 (336 only in base, 397 only in ECO)
    result: pass

New wires stay on M2 to M4, but M5, M6, V4 and V5 still change, because
seven of the changed nets (three root-bit nets, three request nets and the
released neighbour) had wiring up there, which is taken out with the rest.
Keeping those layers would need the old wiring trimmed rather than removed,
which the ECO does not do; this is listed as open. The sign-off command's
frozen-parts check keeps placement and base layers and, under ``layers``,
V6 to M9, which the cluster does not use.

Stream-input hold at FF
-----------------------

Release 1.1 repaired the top's stream inputs to 10 ps more hold margin,
because the layout tool's FF clock arrivals came out about 9 ps below the
sign-off timer's. Timed on the r11 layout, the cause is when each port's
reference pin is chosen, not the arrivals themselves. The constraints take
the register nearest the mean clock arrival as the reference, and each flow
stage read them right after loading the database, before any parasitics, so
the choice rested on cell delays alone. For ``ck_core`` it fell on
``u_tag_fifo.tags[106][8]``, 0.06 ps from the FF mean without wires and
11.89 ps after it once the extracted wires count. Sign-off reads its
parasitics first, and its choice sits 0.01 ps from its mean. So every
``ck_core`` input launched about 12 ps late in the flow, and its hold looked
that much better (``s_axis_tdata[0]``: 24.56 ps in the flow, 12.73 ps at
sign-off). The 9 ps lower arrivals are real and come from the flow's
extraction, but they move the reference and the capturing register together
and cancel for an input to within -3.4 to +4.0 ps. Timed by the layout tool
on sign-off's own parasitics, with the constraints read after them, every
input agreed with sign-off within 0.31 ps, which rules out the helper's
layout-tool branch, the port driving cell and the cluster views.

Each stage that times a built tree now reads the constraints again after its
parasitics are estimated, extracted or read, and the 10 ps margin is gone.
With the change, the flow's FF hold at every input end point, each port on
its own clock, lay at most 3.96 ps above sign-off's on ``ck_core`` and 3.37
ps on ``ck_reg`` (183 pairs, on the r11 layout). On the 1.2 top, against
the sign-off run of this record, the gap is -1.11 to +3.39 ps over the 69
``ck_core`` inputs and -1.56 to +2.92 ps over the 45 ``ck_reg`` inputs. The
repair's 5 ps hold margin covers it, so that margin stays, now derived from
this gap, and nothing else is added. The gap was measured by a layout-tool
session that reads the sign-off timer's FF hold paths from its report
folder; since it reads the command's own files it is a measurement, not a
check, and is not kept in the repository.

Result
------

Cells, area and power, from the whole sign-off runs of r11 and r12 (power on
the workload at TT; the top's own figure leaves the clusters out). The r12
counts include the spares:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster r11
     - cluster r12
     - top r11
     - top r12
   * - cells in the final netlist
     - 16,810
     - 17,633 (680 spare)
     - 23,799
     - 25,306 (748 spare)
   * - cell area
     - 3,090.0 um2
     - 3,160.8 um2 (63.6 spare)
     - 3,914.9 um2
     - 4,032.2 um2 (69.9 spare)
   * - hold delay cells, spares left out
     - 802
     - 957
     - 815
     - 1,556
   * - leakage at TT
     - 1.065 mW
     - 1.065 mW
     - 0.424 mW
     - 0.426 mW
   * - power on the workload at TT
     - 35.40 mW
     - 35.40 mW
     - 23.70 mW own, 165.29 mW in all
     - 23.77 mW own, 165.37 mW in all

The spares add 2.1% and 1.8% of cell area and almost no power, since their
inputs are tied. The hold delay cells rose in both levels. In the cluster
most of the rise is at flop data inputs and in logic (546 and 233, against
518 and 114), which move with the placement. In the top, the tree clocks the
band-stage registers up to about 150 ps after each cluster's clock pin, and
before the global-route repair the paths from the clusters to the band
registers missed FF hold by up to 21.8 ps (9.4 ps in r11)::

    u_cluster2/ck_core (tte_cluster)                     190.4
    u_cluster2/res_sum[0] (tte_cluster)                  320.4
    u_band2.res_sum_out[0]$_DFF_P_/CLK (SDFHx1)          347.0
    slack (VIOLATED)                                     -21.8

That repair found 134 end points short and inserted 889 hold buffers,
against 15 and 289 in r11. The ``ck_reg`` register inputs (``reg_wdata`` to
``u_reg_front.request_wdata``) now also need repair, since their budgets are
timed as sign-off times them. The hold cells at scan inputs fell from 87 to
76 per cluster, against the target of 487.

Every target of the specification, with r11's value beside r12's (hold and
setup slack by the sign-off timer, with the specification's uncertainty and
5% OCV; flat figures by the project's flat timing):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r11
     - r12
   * - ``ck_core`` setup at SS, cluster, top, flat
     - not negative
     - +86.4, +390.8, +99.3 ps
     - +85.5, +402.4, +85.4 ps
   * - hold at SS and FF, cluster, top, flat (worst, at FF)
     - not negative
     - +8.8, +7.8, +6.9 ps
     - +8.5, +8.4, +8.8 ps
   * - C0 setup at SS, to the bank pins and through the grant
     - at least 100 ps (r11), 210 ps (r12)
     - 561.6, 345.5 ps
     - 561.5, 354.1 ps
   * - clock skew inside a level
     - at most 265 ps
     - at most 71.4 ps
     - at most 79.4 ps
   * - boundary clock arrival, with uncertainty and OCV
     - at most 300 ps
     - at most 79.8 ps
     - at most 84.7 ps
   * - static IR drop, cluster, top
     - 1%, 2%
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - SLVT share, cluster, whole block
     - at most 32%
     - 1.65%, 1.61%
     - 1.29%, 1.40%
   * - channels between clusters
     - at most 12 um
     - 10.08 um
     - 10.08 um
   * - starting utilization, cluster and top region
     - 46%, 45%
     - 46.0%, 45.0%
     - 46.0%, 45.0% (47.0% and 45.8% with the spares)
   * - outline, cluster and top
     - 10,130 and 64,650 um2
     - 10,124.4 and 64,634 um2
     - 10,124.4 and 64,634 um2
   * - sustained rate, base and B stepping
     - at most 80 cycles per sample
     - 74.37, 74.88
     - 74.37, 74.88
   * - hold delay cells at scan inputs, per cluster
     - at most 487
     - 87
     - 76

The SLVT share fell because the spares and the added hold cells are LVT. The
top's skew and boundary figures moved with its clock tree, and the cluster's
views changed a little with the spares.

The B stepping, against B 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - B 1.1 (r11)
     - B 1.2 (r12)
   * - ``ck_core`` setup at SS, cluster and top
     - +86.3, +390.8 ps
     - +85.1, +402.4 ps
   * - hold at FF, cluster and top
     - +8.8, +7.8 ps
     - +8.5, +8.4 ps
   * - C0 setup at SS, to the bank pins and through the grant
     - 453.0, 233.5 ps
     - 404.1, 231.8 ps
   * - power on the workload at TT, cluster
     - 35.40 mW
     - 35.41 mW
   * - cells added, moved, resized, removed
     - 60, 20, 0, 0
     - 0, 0, 0, 0

Release run
-----------

Whole runs of all four configurations renewed ``runs/signoff.csv`` with
``--record`` at the ordinary bars first (commit 07fd8e1), and each passed:
tte_cluster with 28 checks, lazulite_tte 29, tte_cluster_b 29 and
lazulite_tte_b 30. A clean checkout of commit 07fd8e1 then ran ``make
signoff`` and ``make b-stepping-signoff`` at the release bars. ``make
signoff`` took 62 minutes and ended::

    SIGNOFF PASS tte_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and every own check passed

``make b-stepping-signoff`` then took 60 minutes and ended::

    SIGNOFF PASS tte_cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte_b: 31 passed; not applicable: antenna, rebuilt, faults
    eco: B stepping signed off

Its own checks passed on the B stepping's final netlists, among them the
frozen-parts check against the 1.2 base with no cell change allowed, the
clock arrival comparison (largest change +0.349 ps) and the C0 check (404.1
and 231.8 ps left).

The top-level testbench alone caught 29 of the cluster's 30 drawn mutants,
28 of the top's, 28 of the B cluster's and 27 of the B top's, and 18 of 20
in control logic at every level, with the same survivors as in r11. The record check passed at every level. The final
DEFs of both levels and of the B cluster have the same checksums as the
builds measured above. Continuous integration (``.ci/run`` on a fresh clone with an empty
HOME) passed on commit 07fd8e1 in 14 minutes, with the release run beside it
on the same machine.

Release 1.1 stays buildable from its own commit: a checkout of dfe227e
(release 1.1 with its documents) rebuilt the 1.1 cluster and its B stepping,
whose netlist was proved equal to the changed RTL again, for the B 1.1
figures above. The 1.1 top was not rebuilt in this run.

What went unchecked
-------------------

- The spare plan is proved by the trial of one fix, the B mask in the
  cluster. No fix was mapped onto the top's spares, and no other fix was
  tried on the cluster's.
- The C0 reserve's derivation takes the library's drive slopes at one input
  slew and the flow's wire capacitance estimate. The mask as built took
  157.4 ps, under the derived 203 ps, but the derivation is not a bound on
  every placement of the spares.
- The free spares' tie levels and outputs are not simulated: nothing reads
  them. The wired spares are checked by the equivalence proof of the B
  stepping and by its gate-level simulation in the sign-off run.
- The hold delay cells that the top gained were not taken back. The tree's
  balance of the band stages against the clusters' outputs was read from
  the paths but not changed.
- The gap between the flow's and sign-off's input hold was measured on the
  r11 and r12 tops by a layout-tool session that reads the sign-off timer's
  reports. It is not kept as a check.
- The B 1.1 figures in the ECO table (nets and wire) come from a rebuild of
  commit dfe227e, and the B 1.1 masks from the mask list run on the r11
  builds. The other r11 figures are those of run r11.
