Design review
=============

The architecture of Lazulite-TTE was reviewed against its requirements
before design work started, by working concrete cases through its data flow,
budgets, floorplan, clocking and resets. Twelve faults were shown, each with a
failing case, and each is fixed in Lazulite-TTE specification. The change of
the top floorplan after its first global routing (DR-13) was reviewed in the
same way, which gave DR-14 to DR-17. A second review of the plan, made by
reading it against the requirements after both levels had reached GDS, gave
DR-18 to DR-22. The plan for release 1.1, which stitches the scan chains
again by clock-tree leaf, was read against release 1.0 as built (run r10)
and gave DR-23 to DR-26. The plan for release 1.2, which puts spare cells
into both levels and makes the B stepping a metal-only ECO, was read against
release 1.1 as built (run r11) and gave DR-27 to DR-31. The plan for release
1.3, which fixes the hold delay cells at their causes, was read against release
1.2 as built (run r12) and gave DR-32 to DR-36. The plan for release 1.4, a 1 GHz
speed grade of the B stepping, was read against release 1.3 as built (run
r13) and gave DR-37 to DR-41. The test names below are
testbench runs selected by their ``test=`` plusarg.

At this revision both levels and the B stepping are routed. Every testbench
run named below passes, and the README gives the state of each sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A 3-class boosted model with class sums of -1,200, -340 and -2,100
       leaves classes 3 to 7 at 0, so an argmax over all eight classes
       returns class 3 with score 0 instead of class 1.
     - serious
     - ``CLASSES`` register (1 to 8), and the argmax takes only the classes
       below it.
     - ``test=classes``, with a 3-class model whose sums are all negative and
       a 1-class model
     - passes
   * - DR-2
     - 400 trees of depth 3 (6,000 records) fit the node memory, but the
       plan allowed 64 trees per cluster and 22-bit lane sums, and
       100 x 32,767 = 3.28 M overflows 2^21.
     - serious
     - ``TREES0`` to ``TREES3`` (1 to 2,048 each), root pair k at bank k mod 8
       and word k div 8, 28-bit lane sums and 30-bit scores, and a builder
       that keeps every cluster within 2,048 records.
     - ``test=fullcluster``, with 2,048 single-leaf trees in one cluster at
       full-scale scores of one sign, and a case of a few hundred small trees
     - passes
   * - DR-3
     - Nothing in the base design read a per-thread root flag, so synthesis
       would remove it and the B-stepping ECO would need new flops on a
       frozen clock tree.
     - serious
     - Every request carries a root bit from C0 to C2, where it selects the
       record side. The ECO only wires the bit to the arbiters and adds the
       masks.
     - equivalence run of the base netlist (``make equiv-synth``), then the
       B-stepping sign-off run with its ``[frozen]`` table
     - equivalence passes, B-stepping run planned
   * - DR-4
     - A ``ck_core`` reset after beat 300 of a 1,000-beat node packet, with the
       source going on at beat 301, makes the parser take a pair word as a
       header and overwrite another cluster's image. A sample packet with
       ``tlast`` on its third payload beat shifts every later packet.
     - serious
     - Header marker and length checked against ``tlast``. A packet that fails
       is dropped up to its ``tlast`` and sets an error flag.
     - ``test=packets`` (short, long and bad-marker packets) and
       ``test=reset_core`` (reset in mid-packet), each followed by checked
       traffic
     - passes
   * - DR-5
     - With the reset registered on both sides of the boundary, a pulse
       shorter than a cycle resets the top at edges 1 and 2 and the clusters
       at edges 3 and 4. Stale credits and sums then reach a top that is out
       of reset, and a sample is lost or the results shift by one.
     - serious
     - Reset sequencer that stretches every ``ck_core`` reset to at least
       16 cycles and releases the clusters' reset 4 cycles before the top's,
       and band stages that clear their pulses with the reset that passes
       them. Credits start at ``LANES``, and a cluster owes them only for
       lanes that become free and for a staging register that holds a
       sample.
     - ``test=reset_core``, with a single-cycle reset pulse in mid-traffic
       followed by checked traffic
     - passes
   * - DR-6
     - ``s_axis_tready`` comes from a flop with a synchronous reset, so a beat
       offered at the edge where the reset asserts is accepted and then lost.
     - minor
     - ``s_axis_tready`` gated by the reset synchronizer output.
     - ``test=reset_core``, with a reset asserted while ``s_axis_tvalid`` is
       high and an assertion on the port
     - passes
   * - DR-7
     - Dealt round robin in boosting order (tree t = 8 x round + class),
       cluster 0 gets only classes 0 and 4. At 9 records per path for those
       classes it needs 288 reads per lane and sample, which gives 85 cycles
       per sample.
     - serious
     - The node-image builder deals each class's trees evenly over the
       clusters and balances the expected reads per sample.
     - ``test=workload``, on an image built by the node-image builder with
       depths that differ by class
     - passes, 74.45 cycles per sample
   * - DR-8
     - A short model of the owner-first scheme granted 92% at 4 lanes but 86%
       at 5, so 5 lanes give (256 / 0.86 + 20) / 5 = 63.5 cycles against a
       target of 64.
     - minor
     - 5 lanes is taken only with a margin measured by the cycle-level model.
     - cycle-level model (``model/cycle_model.py``) at the chosen ``LANES``,
       and the ``FIGURE cycles_per_sample`` of ``test=workload``
     - measured, 0.75% at 5 lanes, so ``LANES`` is 4
   * - DR-9
     - Global trees 0 and 1 go to different clusters, so they cannot share
       a root pair.
     - minor
     - Trees are numbered within their cluster.
     - the specification's Node memory section, and the node-image builder
     - exists
   * - DR-10
     - 1.25 - 0.035 - 0.85 - 0.35 leaves 15 ps for skew and OCV on a
       boundary path, while the easternmost cluster's clock pin is about
       456 um down the trunk and 5% OCV on 0.5 ns of unshared latency costs
       50 ps.
     - serious
     - One register stage beside each cluster on its trunk tap, and a split
       of 0.6 ns for the top, 0.3 ns for the cluster and 0.3 ns for
       uncertainty, skew and OCV.
     - flat timing script across the hierarchy at SS and FF, and the clock
       check of the boundary arrival
     - passes at both corners in both modes (worst boundary path +389.6 ps
       setup, +44.3 ps hold; boundary arrival uses at most 79.2 of 300 ps)
   * - DR-11
     - At 0.149 um2 a cell, the top's 15,000 cells need 2,235 um2, which is
       59% of a 65 x 124 um region after its SRAMs and the band.
     - minor
     - A top region of about 74 um at most 50% utilization.
     - floorplan check script, which holds the top region to at most 50%
     - passes: 45.0% of a 95.86 um region (the top has about 25,000 cells)
   * - DR-12
     - With the bank pin edges 64.6 um apart and the control pins spread over
       64.8 um, no lane can be within 60 um of every bank, although C2 closes
       at about 110 um.
     - minor
     - A lane-to-bank bound of about 110 um, derived from the C0 and C2 slack
       at SS.
     - the floorplan check script's lane-to-bank bound, and routed timing
     - bound passes (89.7 um against 110 um), and the routed cluster signs
       off with +60.7 ps of setup slack
   * - DR-13
     - Global routing of the top overflowed up to twice the capacity in the
       corridor under the two sample-buffer SRAMs stacked on the east side of
       the top region, where all traffic between the band and the result path
       passed beside the unfenced tag FIFO.
     - serious
     - The SRAMs stand on the north edge facing each other, the result queue
       in the south-west corner facing east, and the result path and tag FIFO
       get fences sized from their area.
     - global and detailed routing of the top
     - detailed routing clean; global routing leaves 58 tracks over the
       derated capacity at the band-stage fence edges
   * - DR-14
     - The top's IR drop check counted the clusters at 0 W. With each
       cluster's 35.3 mW, the drop reads 2.41% against the top's share of
       2%, most of it in the clusters' M6 between their centre line, where
       their current is fed, and the nearest M7 strap.
     - serious
     - M7 straps placed so that a supply pair crosses every cluster's centre
       line, and the top judged with the clusters' power.
     - the top's sign-off IR check with each cluster's own power
     - open until the top is judged again
   * - DR-15
     - The figures recorded for the top's routing came from a database
       older than the committed floorplan scripts, and its parasitics no
       longer matched it.
     - minor
     - Every figure is taken again from a build of the committed scripts,
       and each record names its run.
     - the run records
     - figures of r05 are from the committed build
   * - DR-16
     - The floorplan check held only the cluster to its targets, so a top
       region at 60% or an SRAM without its pin halo would have passed.
     - minor
     - The check holds the top region's utilization, the three SRAMs' halos
       and orientation, and every fenced cell inside its fence.
     - floorplan check script and its bad inputs
     - passes, and four bad inputs fail
   * - DR-17
     - The specification still described the stacked SRAMs, a 74 um top
       region and a 515 um strip.
     - minor
     - The floorplan section describes the top region as built, with the
       built sizes.
     - this specification
     - done
   * - DR-18
     - A node image declares 512 words from pair 0 and ends after 300. Its
       words are written as they arrive, so the dropped packet leaves new
       pairs 0 to 299 beside old ones, and a new pair that points to an old
       one can close a loop. The next sample's walk never ends, the engine
       never goes idle, and the repairing image waits for it forever. A
       ``ck_core`` reset in mid-image leaves the same mixed image, since node
       memory is kept.
     - serious
     - Words already written stay. An ``incomplete`` flag for each cluster,
       without a reset, is set by every node image and cleared only by one
       of exactly its declared length, and samples are dropped with
       ``ERRORS.IMAGE`` while a flag is set. Each lane ends a sample's walks
       after 16,384 reads without a leaf, and the sample's result carries
       ``walk_error``.
     - ``test=packets`` (short, long and reset-cut images), ``test=loop``,
       the cluster bench's loop run, the stream-input unit bench
     - fixed: passes, and fails on the RTL before the fix
   * - DR-19
     - ``rst_core_n`` falls 100 ps before a ``ck_core`` edge while samples
       flow. The synchronizer output falls at once and gated
       ``s_axis_tready`` inside the source's setup window, and reached
       synchronous resets untimed, so some flops could reset at this edge and
       others at the next.
     - serious
     - The synchronizer output drives only two plain flops of its domain,
       whose output is the domain's reset and the ready and valid gate.
     - a check in every testbench run that no output moves between edges of
       its clock, a ``test=reset_core`` reset 100 ps ahead of an edge, and
       the reset unit bench's sweep of the reset's phase
     - fixed: passes, and fails on the RTL before the fix
   * - DR-20
     - The B-stepping mask adds gate levels in C0 ahead of the arbiter, after
       macros, clock tree and pins are frozen, and the C0 row left out the
       grant's return to the lane. A base design that closes C0 with little
       slack would fail setup on the B stepping.
     - moderate
     - C0 is two paths, to the SRAM pins and through the grant back to the
       lane, and both keep 100 ps of setup reserve at SS, checked at every
       layout stage from placement and on the routed cluster.
     - the layout's stage check and the C0 reserve check with its two bad
       inputs
     - passes: 335.0 ps of grant return in the base, and 235.2 ps after
       the B-stepping ECO
   * - DR-21
     - A ``ck_core`` reset falls just after the acknowledge of a read has
       reached the front end's first synchronizer flop. If the read data
       were reset, the read would return 0 without ``reg_err``. A write
       raised just before a short reset could be served after the release
       while the controller is told ``reg_err``.
     - moderate
     - The answer registers have no reset, and the request synchronizer on
       the ``ck_core`` side resets to 1 and serves only after it has seen
       the request low. Both were in the RTL before this review.
     - the register crossing unit bench's sweep of the reset's start over
       two ``ck_reg`` periods, for a read and for a write
     - passes, and fails on copies with the answer registers reset
   * - DR-22
     - Samples 0 to 3 fill the lanes of every cluster. Lane 1 finishes first
       in cluster 0 and lane 2 in cluster 1, and sample 4 goes to both in
       shared beats. If a beat named a lane, no one number would fit both,
       and a lane that had finished could still hold sums that wait for
       in-order return.
     - moderate
     - A sample beat names no lane, and each cluster copies the sample into
       its own lowest free lane. A lane is free, and its credit owed, only
       once its sums are in its holding registers. Both were in the RTL
       before this review.
     - ``test=lanes`` on a case whose walk lengths differ by cluster, and the
       cluster bench's lane-order run
     - passes, on the RTL before and after this review
   * - DR-23
     - The B stepping's frozen-parts check compares it with the base's routed
       cluster as now built. After a restitch of the base, a B stepping
       rebuilt on it would pass while differing from the released 1.0 base
       by about 2,000 removed cells and every rerouted scan net.
     - serious
     - Release 1.1 is a new base freeze that replaces the views of both 1.0
       steppings, and the B stepping 1.1 is the same ECO on the 1.1 base.
       Release 1.0 stays buildable from its commit.
     - the frozen-parts check against the 1.1 base, and the release note of
       1.1, which names both commits
     - passes: 60 cells added and 20 moved of the 300 allowed (run r11)
   * - DR-24
     - The clock-tree stage repairs hold right after the tree is built, and
       routing repairs it again. A stitch after them moves only the scan
       inputs, so the delay cells placed for the old pairs stay behind with
       unloaded outputs, and cells, area and leakage do not fall.
     - serious
     - The chains are stitched again after the tree is built and before any
       hold repair, and every stage fails on a cell whose outputs drive
       nothing.
     - the stage check on a placed cluster with an unloaded hold delay cell
       (a case in ``tests/flow_cases``), and the hold cells by end point in
       run r11
     - passes, and the check fails on its bad input
   * - DR-25
     - Each ``ck_core`` chain runs from its port through clusters 0 to 3 and
       then through the top's own flops, but the 1.0 specification and
       integration notes gave the top's flops first. A chain description
       written from the netlist would contradict both.
     - serious
     - The order is kept as built and both documents are corrected. Each
       hand-off folder holds a chain description written from the final
       netlist.
     - the chain description's generator, and the scan shift check, which
       holds the netlist's order against the description cell by cell, with
       five bad inputs
     - fixed in release 1.1
   * - DR-26
     - Hold is repaired to a 5 ps margin and every figure moves with a new
       route, so removing about 2,000 delay cells can leave the worst hold
       anywhere above that margin and cost a few ps of setup. A rule of
       "unchanged or better" would fail the job with every limit met.
     - serious
     - Each figure is judged against the specification's limit and stated
       reserves, and reported before and after.
     - the before-and-after table of run r11
     - passes at every limit (run r11)
   * - DR-27
     - A spare group of plain gates needs two spares for each of the 32
       ``request & (~root | idle)`` gates, about 11 per arbiter. At about 2%
       of the cluster's cell area, a greedy nearest-free mapping hands the
       last arbiters groups two or three pitches away, and each root bit must
       still drive 16 pins.
     - serious
     - Each group holds AO21/OA21, AO22/OA22 and an x4 buffer. The groups
       follow the control logic at one for every 20 of its cells, and the B
       mask is mapped onto the base's placed spares as a trial, assigned by
       least worst distance and failing beyond 10 um.
     - the trial mapping's report in run r12
     - passes: worst spare 8.8 um from its slot (runs r12 and r13)
   * - DR-28
     - The 100 ps C0 reserve was derived for new cells at the arbiter. Spares
       add weaker drive and detours, so a base with 180 ps of C0 passes its
       check and its B stepping then misses setup with only rerouting
       allowed.
     - serious
     - The specification derives the reserve for a mask built from spares,
       203 ps, and the base holds 210 ps from placement on. The trial times
       its mapped mask at SS.
     - the C0 slack of the trial mapping and of B 1.2 at SS
     - passes: the mask takes 143.0 and 140.2 ps (run r13)
   * - DR-29
     - The router moves neighbours and clock trunks whatever their wire type,
       and the frozen clock tree counts cells, places and sinks, not wires.
       One moved leaf wire fails many hold checks at FF at once, with only
       spare delay cells to fix them.
     - serious
     - Only the changed nets are routed, in a session from the DEF where
       every other net is held as special wiring, clock nets first, and the
       result is spliced back. The frozen table names the layers left
       unchanged, and each sink's FF clock arrival is compared between A and
       B.
     - the clock arrival comparison (with a bad input) and the FF hold of
       B 1.2
     - passes: largest change 0.27 ps (run r13)
   * - DR-30
     - A dont_touch spare flop stops the tree builder, a clocked one is put
       on a chain, an unclocked scan flop fails the floorplan scan check and
       an unread register fails the equivalence proofs.
     - serious
     - No spare flops in release 1.2, with the reasons in the specification
       and the missing flops listed as open.
     - the spare list of each level
     - open by design: a fix that needs state still needs base layers
   * - DR-31
     - The database refuses to rewire a dont_touch spare, and a drained
       group's tie cell drives nothing, which stops the unloaded-cell check,
       while removing it breaks the frozen placement. The top already has
       live registers named ``u_stream_in.spare_valid`` and ``spare_data``.
     - serious
     - The ECO lifts dont_touch only on the spares and tie nets that it uses
       and sets it back. Spare and tie cells carry an anchored prefix, are
       exempt from the check and stay in place.
     - the unloaded-cell check on B 1.2, and two bad inputs where a cell
       that is no spare is unloaded
     - passes, and the check fails on its bad inputs
   * - DR-32
     - In r12's worst FF hold path the cluster pin sees the clock at
       190.4 ps and the band register at 347.0 ps, but about 100 ps of the
       difference is the cluster's own tree to its port registers, which
       the top's tree credits from the cluster's view. Retargeting the band
       stages by anything near 150 ps would fail about 360 band-to-cluster
       end points at FF.
     - serious
     - The cause is stated from the flat difference of every cluster and
       band register pair at SS and FF, with both levels' parasitics from
       one build, and the OCV and uncertainty shares of the hold paths. The
       correction is sized to that difference: r12's mean pair difference
       at FF was -1.7 to -18.3 ps.
     - the clock check's pair report (``make clock-check``) at SS and FF,
       r12 beside r13, and the census's clock, OCV and uncertainty shares
     - passes: mean pair difference +4.6 to +8.8 ps at FF (run r13)
   * - DR-33
     - The band stages form one pipeline that meets the top region at
       ``u_band0``, and they are 748 of the top's 6,214 ``ck_core`` flops.
       Moving their clock moves about 250 short paths into the top region and
       the ports' mean-arrival reference register by about an eighth of the
       shift.
     - serious
     - The correction goes on the branch that feeds each cluster's clock
       pin: delay buffers at the pin, inside the band's fence. The band
       registers' clock is left alone, and both boundary directions and
       ``u_band0``'s paths into the top region are barred together.
     - the census's cluster-to-band, band-to-cluster and top-region classes,
       r12 beside r13, and the input hold gap (``make port-hold-gap-*``)
     - passes: 0, 0 and 0 cells (run r13)
   * - DR-34
     - Release 1.1's totals rest on other constraints (the 10 ps stream
       margin, the untimed register-port inputs) and on placement noise, so
       bars of 802 and 815 can be met or missed by accident. Every spare
       group's free hold delay cell serves no end point, so a census that
       fails on an unclassified cell fails on every real netlist.
     - serious
     - The census runs first on a rebuild of r12, sets each class's bar from
       its own paths, and records the bars in run r13 before any fix. Free
       spares are left out by their anchored name.
     - ``make hold-census`` with its bad input (``make test-hold-census``),
       and run r13's census of r12 beside r13
     - passes: every class within its bar (run r13)
   * - DR-35
     - The tree stage reads SS first and takes one figure per cluster pin
       from the slow view, the latest of all cluster sinks with the banks
       among them. The trunk scales differently from the cluster to FF, so a
       balance made at SS leaves 8 to 12 ps at FF, and a figure typed in from
       one build goes stale when the cluster changes.
     - serious
     - Each build writes the final cluster's FF latency to the register
       behind every port, and the tree stage balances each pin to it at FF,
       after the band stages' leaf buffers are moved into their fences. Setup
       and hold are then verified at SS.
     - the clock check's pair report at SS and FF, and the flat timing at SS
       and FF, from views of the same build
     - passes (run r13)
   * - DR-36
     - The spares are placed, not fixed, so every later legalization may push
       them off the places that the B trial mapped, and the trial passed at
       8.8 um against 10 um with no fallback for a miss.
     - serious
     - The spares are fixed once placed, and every attempt of the release
       runs the trial (distance and C0) and counts a miss as a failed
       attempt.
     - the trial report of each attempt in run r13
     - passes: 8.83 um and at most 134.9 ps of C0 in every attempt (run r13)
   * - DR-37
     - The floorplan scripts size each core from its synthesized cells at 46%
       starting utilization, so the grade's netlist, 0.4% larger, gets a die
       one row of sites wider (94.014 against 93.744 um for the cluster,
       517.050 against 515.916 um for the top), which leaves release 1.3's
       slot. At the grade's power the 1.3 top grid, which dropped 1.82% of
       the 2% allowed, would pass 2%.
     - serious
     - The grade's settings fix 1.3's core (``CORE_SIZE``) and top region
       (``REGION_WIDTH``), and its starting utilization is measured (46.2%
       and 45.0%). The grade's top has its M8 and M9 straps at half the
       pitch.
     - the floorplan check on both grade levels, and the sign-off command's
       die goal and IR check at ``tte_cluster_1g`` and ``lazulite_tte_1g``
     - passes: die 10,124 and 64,634 um2, IR drop at most 0.56% and 1.21% (run r14)
   * - DR-38
     - The grade shares the flow scripts, the level settings and the make
       rules with the 800 MHz steppings, so a change made for 1 GHz (period,
       budgets, grid, pin balance) can change the released layouts unseen.
     - serious
     - Every change of the grade lives in its own constraints, settings,
       sign-off configurations and bound rows. The shared scripts take them
       only through variables (``SDC_DIR``, ``LEVEL_SETTINGS_DIR``,
       ``SIGNOFF_SUFFIX``, ``CORE_SIZE``, ``REGION_WIDTH``,
       ``BOUNDARY_TARGETS``) that the 800 MHz builds leave unset.
     - a rebuild of both 800 MHz steppings from main, compared with release
       1.3's final DEFs and the B stepping's mask lists
     - passes: all four DEFs and both mask lists identical (run r14)
   * - DR-39
     - A grade that changes the RTL for timing without a path that calls for
       it, or whose netlists drift from its RTL, ships a function that the
       locked testbench never ran, and a fifth node-loop stage would break
       the walk's 4-cycle limit for every thread.
     - serious
     - The grade's RTL is the base RTL, the B patch and a patch of the
       grade's own only where a trial path calls for one. The trial called
       for none. Every netlist of the grade is proved equal to its RTL, and
       the locked testbench runs on that RTL and its netlists at the release
       bars.
     - ``make grade-1g-equiv`` (synthesized, placed, tree-stage and final
       netlists), the sign-off command's bench, coverage, mutants and gate
       simulation at both grade levels, and the cluster's arbitration bench
     - passes (run r14)
   * - DR-40
     - The register handshake and the reset inputs are bounded at one
       ``ck_core`` period so that data has settled when the second
       synchronizer flop uses it. Kept at 1,250 ps in the grade, the bound
       lets data arrive 250 ps after that flop has sampled it.
     - serious
     - Both modes of the grade bound them at 1,000 ps, from the one-period
       rule of Clock-domain crossing.
     - the sign-off command's crossings and SDC checks and the grade's timing
       at SS and FF
     - passes: +802.2, +821.8 and +982.8 ps at SS (run r14)
   * - DR-41
     - Every budget that follows from the 1.25 ns period is wrong at 1.0 ns.
       With 950 ps outside each cluster port, a boundary path leaves the
       cluster 1,000 - 950 - 35 = 15 ps, and the clock check and the
       floorplan check would hold the grade to bounds derived for 1.25 ns.
     - serious
     - The boundary split (450 ps top, 250 ps cluster, 250 ps kept, 50 ps
       spare), the cluster's port budgets (750 ps outside), the clock check's
       bounds (250 ps boundary, 215 ps skew), the lane-to-bank bound (100 um)
       and the C0 budget are derived again for the grade (Lazulite-TTE
       specification, 1 GHz speed grade), and each check takes its bound per
       level from one table.
     - bad inputs that fail the grade's bound and pass the 800 MHz bound:
       a lane 105 um from a bank (``make test-check-floorplan``) and a
       cluster clock pin that uses 287.6 ps of a boundary (``make
       grade-1g-test-clock-check``)
     - passes (run r14)
