r10: release 1.0, both steppings at the release bars
=====================================================

Release 1.0 asks every level of both steppings to pass the sign-off
command's release bars, where nothing may stay open and only the design's own
testbench counts for coverage and mutants. A whole release run of the
cluster on a new build of the design of r09 showed where it stood: every check passed but
two. The top-level testbench alone caught 25 of the cluster's 30 drawn
mutants, against a bar of 26, and the record lacked the new latency figures::

    fail all: 83.333 % (at least 85), 25 of 30 caught
    fail listed: 3 figures are not in runs/signoff.csv (--record writes them)

The survivors were lane 3's walk-limit counter, which restarted wrong after
a leaf, and three faults in the thread pickers of lanes 1 and 2, which stop
a lane from preferring the banks it owns. The cluster's testbench catches all
four, but at a release it does not count. The top-level testbench got a
timing run that brings both checks to the block's ports. A sample that loops
in one cluster holds up the result path, so that the other clusters park
their lower lanes, and a looping sample then walks alone in each lane in
turn. A leaf at tree 0's root must move its result by exactly 4 cycles. The
same run sends four copies of a sample into an idle engine and holds their
results to the specification's spread and finish bounds. The run catches all
four survivors, and the top-level testbench alone now catches 29 of 30.

A clean checkout of commit 5535a90 then ran ``make signoff`` and ``make
b-stepping-signoff``, which pass ``--release`` to the command. ``make
signoff`` took 57 minutes and ended::

    SIGNOFF PASS tte_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and every own check passed

``make b-stepping-signoff`` then took 59 minutes and ended::

    SIGNOFF PASS tte_cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte_b: 31 passed; not applicable: antenna, rebuilt, faults
    eco: B stepping signed off

Both runs wrote their levels' hand-off folders, 13 files each with their
checksums, and every hand-off SDC loaded in a fresh OpenSTA session with no
error or warning, while each of the four bad copies failed the same check.
The record check passed at every level against ``runs/signoff.csv``, to which
the workload's latency figures had been added before this run. The own
checks passed on each stepping's final netlists: flat timing, the clock
check, the C0 reserve (base), scan shift, the reset check, SLVT share, the
floorplan check and the B stepping's frozen-parts check.

From the base's own checks::

    flat: lazulite_tte func SS setup WNS 100.6 ps, TNS 0.0 ps, 0 failing endpoints
    flat: lazulite_tte func SS hold WNS 22.0 ps, TNS 0.0 ps, 0 failing endpoints
    flat: lazulite_tte func FF setup WNS 494.7 ps, TNS 0.0 ps, 0 failing endpoints
    flat: lazulite_tte func FF hold WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
    c0: tte_cluster func SS, worst request to bank slack 547.5 ps, reserve 100.0 ps, g_lane[0].u_lane.request_bank_q[7]$_SDFFE_PP0P_/QN to g_bank[7].u_bank.u_ram.u_macro/addr_in[2]
    c0: tte_cluster func SS, worst grant return slack 335.0 ps, reserve 100.0 ps, g_lane[0].u_lane.request_bank_q[3]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.quiet_reads[4]$_SDFFE_PP0P_/D
    handoff sdc: lazulite_tte func, clocks ck_core ck_reg, worst setup slack 350.21 ps, worst hold slack 24.50 ps
    PASS handoff_sdc lazulite_tte func

and from the B stepping's frozen-parts check::

    eco_frozen: 60 cells added, 18 moved, 0 resized, 0 removed
    eco_frozen: 78 cells added, moved, resized or removed, limit 300

.. list-table::
   :header-rows: 1

   * - mutants caught at the release bars (all, control)
     - by the top-level testbench alone
   * - tte_cluster
     - 29 of 30, 18 of 20
   * - lazulite_tte
     - 28 of 30, 18 of 20
   * - tte_cluster_b
     - 28 of 30, 18 of 20
   * - lazulite_tte_b
     - 27 of 30, 18 of 20

Global routing of the top
-------------------------

The top's global route ends 31 tracks over the derated capacity on 29 gcell
edges, all horizontal and all with free tracks (GRT-9010). Every edge lies in
the routing band under the clusters, between y = 7.4 and 14.3 um:

.. list-table::
   :header-rows: 1

   * - place
     - edges
     - tracks over
   * - west edge of band stage 0 (x = 127.1 um)
     - 9
     - 15
   * - west edge of band stage 1 (x = 230.8 to 231.4 um)
     - 7
     - 7
   * - west edge of band stage 3 (x = 438.3 um)
     - 4
     - 4
   * - elsewhere in the band (x = 141.9, 182.4, 334.6, 359.7 um)
     - 4
     - 4

The band carries the command and result buses east and west under the
clusters. Each band stage's registers are held in a fence over the middle 60%
of its cluster, so the buses enter the fence through its west edge, where the
fence's cells stand densest. Each of those edges is one to three tracks over
the capacity that global routing takes after its 25% derating, and each has
spare tracks in the raw capacity and free tracks in the next gcells. Detailed
routing uses them, and ends with no violation. If a later ECO needed those
tracks, the next change would be to widen the band-stage fences to the
clusters' full width (``BAND_REGION_SHARE``), which spreads the stage cells
along the bus and takes the density off the fences' west edges.

Hold buffers
------------

Each cluster's final netlist has 2,860 hold delay cells (``HB1`` to ``HB4``),
15% of its cells. Following each one's output through any further delay
cells, 2,439 end at a scan flop's scan input, 164 at a data input and the
rest at logic. The chains are stitched by location after placement, so
neighbouring scan flops often sit on different clock-tree leaves, and the
shift path between them needs delay to cover the skew between the leaves.
Stitching by leaf is the next job after this release.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - bars of the whole runs
     - ordinary
     - release
   * - cluster mutants caught by the top-level testbench alone
     - 25 of 30
     - 29 of 30 (28 in the B stepping)
   * - testbench runs, and their simulation time in the cluster's check
     - 11, 2.6 s
     - 12, 4.5 s
   * - workload latency, mean, 99th percentile, maximum (cycles)
     - not measured
     - 5642.52, 9683, 9692; B stepping 5649.70, 9696, 9697
   * - files in each hand-off folder
     - 11
     - 13 (routed database and DEF added, constraints resolved)
   * - outline against the locked goal
     - not a goal
     - 10,124.4 of 10,130 um2 (cluster), 64,634 of 64,650 um2 (top)
   * - timing, power, IR drop, cells, C0 reserve, skew
     - as r07 and r08
     - unchanged, every figure equal to r09's

The layout scripts and the RTL did not change between r09 and r10, so every
layout figure repeated exactly.

Not checked here: the deck check samples a part of each die's windows, paths
through the SRAMs rest on typical-only views, and the hand-off constraints'
load check runs at SS only.
