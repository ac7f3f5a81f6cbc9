Lazulite-TTE release 1.0
========================

Release 1.0 hands both steppings of Lazulite-TTE to chip integration: the
base design and the B stepping, whose bank arbiters serve mid-walk reads
ahead of new tree roots. Both were built from commit 5535a90 and passed the
sign-off command's release bars at both levels (run r10). How to place and
connect the block is in Lazulite-TTE integration notes.

Contents
--------

Each stepping has a hand-off folder for each level, and you integrate
``lazulite_tte``. The cluster's folder serves flat timing and debug.

.. list-table::
   :header-rows: 1

   * - stepping
     - folder
     - make target
   * - base
     - ``build/handoff/lazulite_tte/``, ``build/handoff/tte_cluster/``
     - ``make signoff`` (or ``make final-lazulite_tte`` and ``make views``)
   * - B stepping
     - ``build/b_stepping/handoff/lazulite_tte/``,
       ``build/b_stepping/handoff/tte_cluster/``
     - ``make b-stepping-signoff`` (or ``make b-stepping``), after the base

Every folder holds the same files, listed with their checksums in
``SHA256SUMS``.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.def``, ``LEVEL.odb``
     - routed database, in DEF and in the layout tool's own format
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models at SS, TT and FF
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, with the port budgets resolved

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B stepping
   * - ``ck_core`` setup at SS, cluster and top
     - +83.5 ps, +351.5 ps
     - +81.8 ps, +351.5 ps
   * - hold at FF, cluster and top
     - +5.8 ps, +6.6 ps
     - +5.8 ps, +6.6 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - power on the workload at TT
     - 165.5 mW
     - 165.5 mW
   * - sustained rate on the workload
     - 74.37 cycles per sample
     - 74.88 cycles per sample
   * - latency on the workload, mean, 99th percentile and maximum
     - 5642.52, 9683, 9692 cycles
     - 5649.70, 9696, 9697 cycles
   * - cells in the final netlists
     - 4 x 18,949 + 25,338
     - 4 x 19,009 + 25,338

The workload run offers samples faster than the engine serves them, so its
latency is mostly time in the sample buffer. The B stepping does not shorten
it on that workload (see Lazulite-TTE specification, Measured throughput).

Known limitations
-----------------

These are the Open items of the project's README at this release.

- About 2,860 hold delay cells in each cluster, 15% of its 18,949 cells. Of
  them 2,439 end at a scan flop's scan input: the chains are stitched by
  location after placement, so neighbouring scan flops often hang on
  different leaves of the clock tree, and the skew between leaves must be
  covered by delay on the shift path. Stitching the chains by clock leaf
  would remove most of them. That is the next job after this release.
- Global routing of the top leaves 31 tracks over the derated capacity on 29
  gcell edges, mostly at the west edges of the band-stage fences, all with
  free tracks. Detailed routing resolves them (run r10 gives the edges and
  the change that would free them).
- The top's VSS drop keeps about 1.3 mV of margin (1.82% against 2%).
- The B stepping does not shorten the latency of the workload run, since
  that run fills the sample buffer and its latency is mostly waiting there.
  Its sustained rate is 0.7% slower than the base's (74.88 against 74.37
  cycles per sample), within the budget.
- Mutants that survive the top-level testbench, although each level passes
  its bars. In the cluster, a clock gate's scan enable inverted and a bank's
  RAM enable held on change only power, and the picker's ready term held at
  1 only delays a request that lost its grant by a cycle, within the bounds.
  At the top, a clock gate's scan enable held at 1 changes only power, and
  the inverted end of a bank arbiter's round only changes the order of
  service. A compare-stage valid bit that leaves reset at 1 writes one
  thread's record side, which is always written again before it is read,
  and a walk-error latch that reads any class of a marked vector cannot
  differ from the design, since every class carries the mark. In the B
  stepping's cluster, one picker thread's ownership test with a bank bit
  inverted also survives. It changes only the order of service, and with
  the stepping's mask the shared rounds stay within their bounds, where the
  base's exceed them. The B stepping's top draw also leaves a bank
  arbiter's choice among the upper lanes with one bit held, which changes
  only the order of service.
- The top-level timing run measures the top's own delays from ``s_axis`` to a
  cluster and from a release to ``m_axis``, which the specification does not
  fix, where no bound can bind. In the B stepping, the finish bound of the
  shared rounds keeps 3 cycles of margin.
- The reset check's RTL run no longer catches a missing reset of
  ``reg_ack``: the reset now acts at the third ``ck_reg`` edge, and at the two
  edges before it the RTL's case statement takes its default arm on the
  unknown state and clears ``reg_ack``, which gates do not. That bad input is
  checked in the netlist run, where it fails.
- The incomplete flags of the node images have no reset and are unknown
  after power-up, as the specification states, so the reset check leaves
  those four bits of ``STATUS`` out.
- For an image that is not well formed, the walk limit is not proved out of
  reach of a walk that ends (the worst case that the model builds stays 28
  reads below it).
- The hand-off constraints are written in the layout tool's timing session.
  Its port budgets take a reference pin of their own choosing, which in the
  base cluster differs from the one OpenSTA chooses on the same files (equal
  mean arrival, 1.7 ps apart in late arrival). Their load check runs at SS
  only, and it removes a ``when`` condition from the kit's clock-gate views,
  without which OpenSTA times no path behind an open clock gate. The routed
  database is readable only by the same layout tool; the DEF is its portable
  copy.
- The cell count lies below the plan's estimate (about 15,300 logic cells
  against 25,000 per cluster) and the top above it (about 21,500 against
  15,000). Nothing was added to reach a size.
- The four reset synchronizer flops have asynchronous resets, which no ASAP7
  scan flop has, so they are on no scan chain.
- Paths through the SRAMs, and their power, rest on typical-only SRAM views
  and are estimates. The deck check samples a part of each die's windows.
