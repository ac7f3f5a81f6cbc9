Lazulite-TTE release 1.1
========================

Release 1.1 hands both steppings of Lazulite-TTE to chip integration again,
with most of the hold delay cells of release 1.0 removed. Its views replace
those of both 1.0 steppings. The RTL is that of release 1.0 and nothing in the
block's function changes. Both steppings were built from commit ec708ed
and passed the sign-off command's release bars at both levels (run r11). How
to place and connect the block is in Lazulite-TTE integration notes.

What changed
------------

The layout now stitches the scan chains a second time, by clock-tree leaf,
once the clock tree is built and before any hold repair. In release 1.0 the
chains were stitched by location only, so neighbouring scan flops hung on
different leaves, and hold repair padded almost every shift path. Each
cluster now has 802 hold delay cells instead of 2,860, and 87 instead of
2,439 of them end at a scan input. The top's stream inputs are also repaired
to 10 ps more hold margin, because the layout tool's fast-corner clock
arrivals come out below the sign-off timer's. Run r11 gives the cause, the
fix and every figure before and after.

The B stepping 1.1 is the same ECO as in release 1.0, applied to the routed
1.1 base: 60 cells added and 20 moved in each cluster, of the 300 allowed,
with macros, grid, clock tree and pins frozen against the 1.1 base.

Each hand-off folder now also holds ``LEVEL.scan``, the scan chains in shift
order, cell by cell, written from the final netlist. The scan shift check
reads the same description.

Corrections to the 1.0 documents
--------------------------------

The specification's Scan table and the integration notes of release 1.0 said
that each ``ck_core`` chain of the top passes the top's own flops first. That
was wrong. The chains run from ``scan_in`` through clusters 0, 1, 2 and 3 and
then through the top's flops to ``scan_out``, in release 1.0 as in 1.1. Both
documents now give that order.

The integration notes of release 1.0 left out the hold that ``scan_en``
needs, which at SS is the largest of any input (259.4 ps on ``ck_core`` in
the 1.0 views, 269.5 ps in 1.1). The notes now give it beside the largest
hold of a functional input.

Release 1.0 stays buildable from commit 5535a90. Do not mix views of the two
releases: the abstract is the same, but the netlists, layouts and timing
views are not.

Contents
--------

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

Every folder holds the same 14 files, listed with their checksums in
``SHA256SUMS``: the layout (GDS), the routed database and its DEF, the
abstract (LEF), timing models at SS, TT and FF, the routed netlist, the scan
chain description, parasitics by corner and the resolved constraints of each
mode. The integration notes describe each file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B stepping
   * - ``ck_core`` setup at SS, cluster and top
     - +86.4 ps, +390.8 ps
     - +86.3 ps, +390.8 ps
   * - hold at FF, cluster and top
     - +8.8 ps, +7.8 ps
     - +8.8 ps, +7.8 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - power on the workload at TT
     - 165.3 mW
     - 165.3 mW
   * - sustained rate on the workload
     - 74.37 cycles per sample
     - 74.88 cycles per sample
   * - latency on the workload, mean, 99th percentile and maximum
     - 5642.52, 9683, 9692 cycles
     - 5649.70, 9696, 9697 cycles
   * - cells in the final netlists
     - 4 x 16,810 + 23,799
     - 4 x 16,870 + 23,799
   * - hold delay cells per cluster, all and at scan inputs
     - 802 and 87
     - 802 and 87

Release 1.0 had 4 x 18,949 + 25,338 cells in the base, and 2,860 hold delay
cells per cluster, 2,439 of them at scan inputs.

Known limitations
-----------------

These are the Open items of the project's README at this release.

- The cluster still has 802 hold delay cells: 87 at scan inputs, at the
  steps between leaves whose clocks differ most, and 518 at flop data
  inputs, which are functional paths whose count moves with the placement.
  The restitch orders leaves by their mean clock arrival and does not
  shorten its longest steps (up to 116 um in the cluster and 490 um at the
  top).
- The hold cells that went were small, so power falls by only 0.2 mW
  (165.29 against 165.49 mW) and leakage hardly moves. The gain is area:
  10% fewer cells in the whole block.
- The layout tool's clock arrivals at FF come out up to about 9 ps below the
  sign-off timer's. The top's stream inputs are therefore repaired to 10 ps
  more hold margin on the routed wires, a margin that covers the gap seen
  on the worst path (about 6 ps) but is not a derived bound.
- The B-stepping mask takes up to 112.0 ps of C0 slack on the 1.1 base, more
  than the 100 ps reserve, so the reserve alone no longer guarantees that
  the B stepping closes. It closes with 233.5 ps because the base keeps
  345.5 ps.
- The chain description and the scan shift check share one netlist parser
  and tracer. The simulation checks each chain's length and inversion on its
  own, but the order of cells only through that trace.
- ``make check`` proves the clock-tree stage's netlist of the cluster only.
  The top's is proved by ``make equiv-cts-lazulite_tte`` and, in its final
  netlist, by the sign-off command.
- Global routing of the top leaves 40 tracks over the derated capacity on
  39 gcell edges (31 on 29 in release 1.0), mostly at the west edges of the
  band-stage fences, all with free tracks. Detailed routing resolves them
  (run r10 gives the edges and the change that would free them).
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
