r01: trial synthesis and the lane count
=======================================

The cluster was synthesized at the slow corner with 3, 4 and 5 lanes, from
the RTL of commit 79e3510 with a build copy of the constants package for 3
and 5 lanes. Each count was also run through the testbench's workload
(``+test=workload``) to measure the sustained rate.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - worst slack, ideal clocks (ps)
     - cycles per sample
     - normalized to 4 lanes
   * - 3
     - 11,821
     - +19.1
     - 96.38
     - 72.3
   * - 4
     - 15,268
     - +27.4
     - 74.45
     - 74.45
   * - 5
     - 18,816
     - +36.7
     - 63.52
     - 79.4

Five lanes come nearest the planned 25,000 cells a cluster, but leave 0.75%
of throughput margin against the specification's 80 cycles, and the
synthesis layout estimate left them 0 ps of slack. The review allowed 5 lanes
only with a measured margin, and 0.75% is below the 1% it found too thin, so
LANES is 4.

Every count lands far below the plan's estimate of 25,000 cells. The top,
synthesized with the clusters as black boxes, has 21,348 cells against an
estimate of 15,000. Nothing was added to reach either figure.

The worst path at 4 lanes is the lane's class-sum add (a 28-bit ripple of
full adders), read from the holding mux. It is logic, not wire.
