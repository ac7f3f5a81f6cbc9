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
