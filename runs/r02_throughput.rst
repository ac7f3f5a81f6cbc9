r02: sustained throughput of the workload
=========================================

The testbench's workload run (128 trees, 8 classes, paths of 8.0 records on
average, 160 samples back to back, ``m_axis_tready`` held at 1) first gave::

    FIGURE lanes 4
    FIGURE cycles_per_sample 81.95

against the specification's 80 cycles. A monitor kept outside the repository
counted every lane's cycles by state, averaged over the four clusters and over
results 32 to 160.

.. list-table::
   :header-rows: 1

   * - lane state, cycles per sample
     - before
     - after
   * - walking
     - 288.4
     - 290.6
   * - sending its own vector
     - 8.9
     - 0
   * - finished, waiting for older samples
     - 5.0
     - 0
   * - finished, waiting for a result credit
     - 3.8
     - 0
   * - free, no sample
     - 18.7
     - 7.2
   * - loading
     - 2.9
     - 0
   * - total
     - 327.8
     - 297.8

The grant rate was about 0.91 before and after, so arbitration was not the
cause. A finished lane stayed busy until its vector had been sent in sample
order, and then waited for its credit to travel through the band and the
dispatcher and for the four command beats to come back.

The fix, in the cluster alone: a finished lane copies its eight sums into its
own holding registers and is free in the next cycle, and the command port
assembles the next sample in a staging register, so a freed lane is loaded in
one cycle. The cluster sends one extra credit while it is empty, so the top
keeps a sample staged. The rate became 74.45 cycles per sample, 6.9% inside
the target. The cycle-level model, changed to match, gives 74.72.

Not checked here: the rate with ``m_axis`` back-pressure, which the
specification does not bind.
