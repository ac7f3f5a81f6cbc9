r08: the B stepping
===================

The B stepping masks each bank arbiter's root requests while a mid-walk
request for its bank waits. Its RTL is the base RTL with
``eco/b_stepping.patch`` applied (three cluster files, and an assertion that
no root request is served while a mid-walk request waits). Its layout is the
base's routed cluster with ``eco/b_stepping.tcl`` applied by the ECO stage::

    eco: 5261 clock tree cells and sinks locked
    eco: 60 cells added, 36 nets of the start rewired
    eco: 18 start cells moved
    5_4_eco: SS setup 77.5 hold 22.0, FF setup 165.9 hold 5.9

The synthesized base keeps every bank arbiter whole, so the script finds the
request nets by the names that the arbiters' ports have in the synthesized
netlist. The netlist after the ECO is proved equal to the changed RTL. The
top's layout is the base's, read with the B clusters' views and merged with
their GDS.

On one build of commit 650b731 the sign-off command's whole runs gave::

    SIGNOFF PASS tte_cluster_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen check passing (pins, pin order, outline, ports and the clock
tree unchanged; 60 cells added, 18 moved, 167 nets routed again) and the
goal of at most 300 cells added or moved met at 78. The top's whole run passed
every check but frozen, which refused a start that is the final layout
itself, since the top's layout is a copy of the base's. Its frozen table now
compares the top's netlist with the base's, which passed alone, and r09 ran
the top whole again. The own checks passed on
the stepping's final netlists: the frozen-parts check (8 macros and all
18,965 supply shapes unchanged), scan shift, the reset check, SLVT share,
flat timing and the clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - base (r07)
     - B stepping
   * - cluster setup at SS, hold at FF
     - +83.5 ps, +5.8 ps
     - +81.8 ps, +5.8 ps
   * - C0 at SS, request to bank
     - 547.5 ps
     - 452.6 ps
   * - C0 at SS, grant return
     - 335.0 ps
     - 235.2 ps
   * - cluster cells, final netlist
     - 18,949
     - 19,009
   * - cluster power on the workload, IR drop
     - 35.45 mW, 0.45%
     - 35.46 mW, 0.45%
   * - workload rate
     - 74.37 cycles per sample
     - 74.88 cycles per sample
   * - mutants caught, all and control
     - 93.3%, 85.0%
     - 93.3%, 90.0%

The mask took 95 ps of the request-to-bank reserve and 100 ps of the grant
return's, against the 100 ps kept for it. The sustained rate of the workload
is 0.7% slower with the mask, since root requests now wait behind mid-walk
ones; it stays within the budget of 76.1 cycles.

The tail of each sample, which the change aims at, was measured afterwards,
once the workload run timed each sample from its last beat on ``s_axis`` to
its result on ``m_axis`` (release run r10, same testbench and seed on each
stepping's RTL):

.. list-table::
   :header-rows: 1

   * - latency in ``ck_core`` cycles
     - base
     - B stepping
   * - mean
     - 5642.52
     - 5649.70
   * - 99th percentile
     - 9683
     - 9696
   * - maximum
     - 9692
     - 9697

The tail is not shorter on this workload. The run offers its 160 samples
back to back, far faster than the engine's 74 cycles a sample, so the
128-sample buffer fills and the last samples wait behind 127 others, about
127 x 74 = 9,400 cycles. The walk itself is about 300 cycles of a sample's
latency, and the stepping's 0.7% lower rate adds more to the wait than the
mask saves in the walk. A probe copy of the testbench (not kept, since it
reads signals inside the design) counted what the mask has to win: under the
workload, a root request was served ahead of a waiting mid-walk request in
1.2% of grants, about three times a lane and sample, and each cost the
mid-walk thread about one cycle. With one sample in the engine at a time the
two steppings gave identical latencies, since a lane alone never meets the
mask. The change stays as specified.

The first whole run of the cluster failed its bench: the patch had been cut
against a copy of the RTL from before the range-check fix of r07, and undid
it. The patch now holds only the cluster files, and building the stepping's
RTL stops on a patch that changes anything outside ``rtl/cluster/``.
