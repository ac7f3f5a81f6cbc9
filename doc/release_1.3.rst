Lazulite-TTE release 1.3
========================

Release 1.3 hands both steppings of Lazulite-TTE to chip integration again,
with far fewer hold delay cells, and its views replace those of both 1.2
steppings. The RTL is that of releases 1.1 and 1.2, nothing in the block's
function changes, and the B stepping is again a metal-only ECO of the base.
Both steppings were built from commit f91530f and passed the sign-off
command's release bars at both levels (run r13). How to place and connect the
block is in Lazulite-TTE integration notes.

What changed
------------

Release 1.2 had 957 hold delay cells in each cluster and 1,556 in the top.
Release 1.3 has 102 and 167. The layout flow changed in five ways, each at a
cause that run r13 found:

- hold repair pads no end point that already meets the 5 ps margin
- only hold repair may use the hold delay cells, not setup or design repair
- hold is repaired on placement estimates and on extracted wires, not on
  global routes, whose clock timing is tens of ps off at the top
- the scan chains step only to clock leaves that are no later
- the top's tree delays each cluster's clock pin with buffers at the pin, so
  that the cluster's port registers and the band registers beside them meet
  at FF (Lazulite-TTE specification, Clock trees)

The spares are now fixed once placed, and the B stepping's ECO keeps each new
via inside its M1 pin and never releases a clock net. The B stepping needs
the same masks as in release 1.2:

.. list-table::
   :header-rows: 1

   * - masks of the B stepping
     - layers
   * - new
     - M2, M3, M4, M5, M6, V1, V2, V3, V4, V5
   * - shared with the A stepping
     - every other layer, the base layers, M1 and M7 to M9 among them

Release 1.2 stays buildable from commit 07fd8e1, release 1.1 from commit
ec708ed and release 1.0 from commit 5535a90. Do not mix views of the
releases: the abstract is the same, but the netlists, layouts and timing
views are not.

Contents
--------

The hand-off folders, their 15 files and ``SHA256SUMS`` are those of
release 1.2:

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B stepping
   * - ``ck_core`` setup at SS, cluster and top
     - +88.3 ps, +361.8 ps
     - +88.3 ps, +361.8 ps
   * - hold at FF, cluster and top
     - +5.1 ps, +3.1 ps
     - +5.1 ps, +3.1 ps
   * - C0 setup at SS, to the bank pins and through the grant
     - 539.5 ps, 312.7 ps
     - 396.5 ps, 172.5 ps
   * - static IR drop, cluster and top
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - power on the workload at TT
     - 165.33 mW
     - 165.35 mW
   * - sustained rate on the workload
     - 74.37 cycles per sample
     - 74.88 cycles per sample
   * - cells in the final netlists, spares included
     - 4 x 17,015 + 24,064
     - the same cells
   * - hold delay cells, per cluster and in the top
     - 102 and 167
     - 102 and 167
   * - hold delay cells at scan inputs, per cluster
     - 2
     - 2

Release 1.2 had 4 x 17,633 + 25,306 cells, 957 hold delay cells per cluster
(76 at scan inputs) and 1,556 in the top.

Known limitations
-----------------

These are the Open items of the project's README at this release.

- The top's tree balances each cluster pin on placement estimates, aimed
  7 ps late for the estimate's offset, which was measured on twelve pins of
  three builds (3 to 17 ps). Once routed the pins land +4.6 to +8.8 ps late
  at FF and +8.9 to +27.2 ps at SS. Another build may land elsewhere; the
  clock check's pair report and the census show it.
- Sign-off's worst FF hold at the top is +3.1 ps, at the stream inputs (8.4
  in release 1.2), since their cells now end at the 5 ps repair margin less
  the timers' gap. The top's SS setup slack is +361.8 ps (402.4).
- The block's largest input hold in its views is about 25 ps larger than
  in release 1.2 (262.2 against 237.2 ps at SS at the stream inputs, 49.9
  against 26.3 ps at the register port), because its input paths now carry
  hold delay cells only to its own 5 ps margin. The port budgets, which
  count from the registers' mean clock arrival, are unchanged.
- Strict leaf order lengthens the cluster's scan wiring by about 40% (14.2
  against 10.1 mm).
- The census's slack before repair is an estimate: it takes the hold delay
  cells' delay off each path but undoes no other change of the repair, and
  at the SRAM pins it read release 1.2's need far above what the pins
  needed.
- The B stepping draws new wires on M2 to M4 only, but its M5, M6, V4 and V5
  masks still change, because the old wiring of four changed nets reached
  them and is taken out whole. Trimming that wiring instead would keep those
  four masks. To keep a via inside its M1 pin, the ECO released 15 held
  signal nets beside one spare's output and routed them again.
- No spare flip-flop (DR-30): a fix that needs state still needs new base
  layers.
- The spare plan is proved by the trial of one fix, the B mask in the
  cluster. No fix has been mapped onto the top's spares.
- Global routing of the top leaves 18 tracks over the derated capacity
  after repair (27 in release 1.2), all with free tracks. Detailed routing
  resolves them.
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
