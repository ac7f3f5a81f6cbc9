Lazulite-TTE release 1.2
========================

Release 1.2 hands both steppings of Lazulite-TTE to chip integration again,
with spare cells in the base of both levels, and with the B stepping made as
a metal-only ECO of that base. Its views replace those of both 1.1
steppings. The RTL is that of release 1.1 and nothing in the block's
function changes. Both steppings were built from commit 07fd8e1 and
passed the sign-off command's release bars at both levels (run r12). How to
place and connect the block is in Lazulite-TTE integration notes.

What changed
------------

Each cluster holds 40 groups of spare gates and the top 44, about 2% of each
level's cell area, placed on a coarse grid and more densely where the
control logic sits. A group has an inverter, two buffers, the usual two-input
gates, AO21, OA21, AOI21, OAI21, AO22, OA22, XOR2 and a hold delay cell, with
its own tie cells. ``LEVEL.spares`` in each hand-off folder lists them, and
the integration notes say how a metal-only fix uses them. There is no spare
flip-flop.

The B stepping 1.2 wires 60 of each cluster's spares into the root-request
mask of the bank arbiters. It adds, removes, moves or resizes no cell, keeps
the fill, and routes only its own nets, on M2 to M4, with every other wire
held. The B stepping therefore shares every base layer with the A stepping.
It needs new masks for these layers only, as ``tte_cluster.masks`` and
``lazulite_tte.masks`` in its hand-off list them:

.. list-table::
   :header-rows: 1

   * - masks of the B stepping
     - layers
   * - new
     - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   * - shared with the A stepping
     - every other layer, the base layers, M1 and M7 to M9 among them

The mask now takes 157.4 ps of C0 at SS, within the 210 ps that the base
keeps for a mask built from spares (the specification derives it). The top's
stream inputs no longer get 10 ps of extra hold margin: the layout flow now
chooses each clock's reference register after its parasitics, as sign-off
does, and its input hold agrees with sign-off's within the 5 ps repair margin.

Release 1.1 stays buildable from commit ec708ed and release 1.0 from commit
5535a90. Do not mix views of the releases: the abstract is the same, but the
netlists, layouts and timing views are not.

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

Every folder holds the same 15 files, listed with their checksums in
``SHA256SUMS``: the layout (GDS), the routed database and its DEF, the
abstract (LEF), timing models at SS, TT and FF, the routed netlist, the scan
chain description, the spare list, parasitics by corner and the resolved
constraints of each mode. The B stepping's folders also hold the mask list.
The integration notes describe each file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B stepping
   * - ``ck_core`` setup at SS, cluster and top
     - +85.5 ps, +402.4 ps
     - +85.1 ps, +402.4 ps
   * - hold at FF, cluster and top
     - +8.5 ps, +8.4 ps
     - +8.5 ps, +8.4 ps
   * - C0 setup at SS, to the bank pins and through the grant
     - 561.5 ps, 354.1 ps
     - 404.1 ps, 231.8 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - power on the workload at TT
     - 165.4 mW
     - 165.4 mW
   * - sustained rate on the workload
     - 74.37 cycles per sample
     - 74.88 cycles per sample
   * - cells in the final netlists, spares included
     - 4 x 17,633 + 25,306
     - the same cells
   * - spare groups, and spare gates used
     - 40 per cluster and 44 in the top, none used
     - 60 used in each cluster
   * - hold delay cells per cluster, all and at scan inputs
     - 957 and 76
     - 957 and 76

Release 1.1 had 4 x 16,810 + 23,799 cells, no spare cell, and 802 hold delay
cells per cluster, 87 of them at scan inputs.

Known limitations
-----------------

These are the Open items of the project's README at this release.

- Hold delay cells rose to 957 per cluster (802 in release 1.1) and 1,556
  in the top (815). In the top, the tree clocks the band-stage registers up
  to about 150 ps after each cluster's clock pin, and before repair the
  cluster-to-band paths missed FF hold by up to 21.8 ps (9.4 ps in 1.1); the
  ``ck_reg`` inputs are also timed now as sign-off times them. Power hardly
  moves (165.37 against 165.29 mW) and no limit binds, but the tree's
  balance of the band stages was not improved.
- The B stepping draws new wires on M2 to M4 only, but its M5, M6, V4 and V5
  masks still change, because the old wiring of seven changed nets reached
  them and is taken out whole. Trimming that wiring instead would keep those
  four masks.
- No spare flip-flop (DR-30): a fix that needs state still needs new base
  layers.
- The spare plan is proved by the trial of one fix, the B mask in the
  cluster. No fix has been mapped onto the top's spares.
- The ECO routing releases any held net that a router violation names and
  routes it again (one net in the B stepping). A clock net would be released
  the same way; the sink arrival comparison would then show it.
- The 5 ps hold margin now also covers the gap between the flow's and
  sign-off's input hold (at most 3.39 ps on the 1.2 top). The gap was
  measured by a session that reads the sign-off timer's reports, which is
  not a kept check.
- Global routing of the top leaves 27 tracks over the derated capacity on
  26 gcell edges after repair (40 on 39 in release 1.1), all with free
  tracks. Detailed routing resolves them.
- The top's VSS drop keeps about 1.3 mV of margin (1.82% against 2%).
- The chain description and the scan shift check share one netlist parser
  and tracer. The simulation checks each chain's length and inversion on its
  own, but the order of cells only through that trace.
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
  mean arrival, 1.7 ps apart in late arrival, run r11). Their load check runs at SS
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
