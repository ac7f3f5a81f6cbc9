Lazulite-TTE specification
==========================

Lazulite-TTE classifies sensor samples of 32 signed 8-bit features with a
boosted or random-forest ensemble of up to 8,192 node records and 8 classes.
It is built in ASAP7 at 800 MHz as two levels, and a 1 GHz speed grade of
its B stepping is built from the same RTL (see 1 GHz speed grade). The top level,
``lazulite_tte``, parses the input stream, buffers samples and results, and
adds the class scores. Four copies of the hardened cluster ``tte_cluster``
hold the trees and walk them. What you can see at the block's ports is
specified in Lazulite-TTE interface, and the signals between the two levels
in Cluster boundary. This page gives the design behind them.

The evaluation is the one described in 52.5 TOPS/W 1.7GHz Reconfigurable
XGBoost Inference Accelerator based on Modular-Unit-Tree with Dynamic Data
and Compute Gating (Song et al., the description of Fig. 1), referred to
below as the modular-unit-tree paper. Every tree gives one leaf, the leaf
scores are summed per class, and the class with the largest sum is the
result. Tree weights are folded into the 16-bit leaf scores when the node
image is built, and the engine has no multiplier.

Data flow
---------

The stream input checks the header of every packet on ``s_axis`` and drops a
packet whose marker, type or length is wrong up to and including its last
beat (see Lazulite-TTE interface, Packet checks). The four payload beats of a
sample are assembled into one 256-bit word and written to the sample buffer,
and the tag goes to a tag FIFO.

The dispatcher keeps one read pointer and one lane credit count for each
cluster. It sends each sample as four 64-bit beats on the shared command bus
to every cluster that holds a credit and has that sample next. One beat can be
taken by several clusters in the same cycle. A sample leaves the buffer once
all four clusters have taken it.

A cluster assembles each sample in a 256-bit staging register and copies it
whole into its lowest-numbered free lane. The command bus names no lane: a
sample beat carries only its beat number, and each cluster chooses its own
lane, so the lanes that serve one sample may differ between clusters (DR-22). The lane holds the features in flops
and walks every tree of its cluster for that sample, adding each leaf score to
a 28-bit sum for the leaf's class. When the walk is done, the lane copies its
eight sums into its own holding registers and is free for the next sample in
the following cycle. The cluster sends the sums from the holding registers in
sample order. The result path keeps up to two sum vectors from each cluster,
adds the heads of all four for each class, picks the largest of the classes
below ``CLASSES`` (the lowest index on a tie), and writes class, score and tag
to the result queue. The queue drains to ``m_axis`` in the order in which the
samples arrived.

A node image packet names a cluster and a start pair address. The node loader
waits until no sample is in flight and then writes one pair word per beat over
the command bus into that cluster's banks. An image therefore applies to every
sample behind it on the stream and to none ahead of it. Node memory keeps its
contents over a reset of either domain.

No buffer could hold a node image until its ``tlast``, so a node image whose
length turns out wrong, or that a ``ck_core`` reset cuts off, has already
written part of its payload, and those words stay. The stream input keeps an
``incomplete`` flag for each cluster, set by every node image that passes its
header checks and cleared only by one that ends on exactly its declared
length. The flags have no reset, like the memory whose state they describe.
While any flag is set, sample packets are dropped with ``ERRORS.IMAGE``, so the
engine stays empty for the repairing image (DR-18). A flag does not record
which pairs were cut, and a whole image clears it whatever pairs it covers.
Samples are therefore kept off a mixed image only when the image that clears
the flag covers the cut pairs, as the cut image sent again whole does.
Independently, each lane bounds its walks (see The node loop), so an image
that holds a loop, whatever its origin, cannot hang the engine.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - stream input
     - ``s_axis`` skid buffer, header marker and length check against
       ``tlast``, sample assembly from four beats to 256 bits, tag FIFO
   * - node loader
     - node packet writes over the command bus, one pair word per beat
   * - sample buffer
     - two ``fakeram7_64x256`` macros holding 128 samples, even samples in
       one and odd samples in the other. A write goes ahead of a read that
       meets it on one macro.
   * - dispatcher
     - lane credits and read pointers for each cluster, in-order dispatch of
       every sample to all four clusters
   * - result path
     - a two-entry sum FIFO for each cluster, adder tree over the four
       clusters, argmax over the configured classes
   * - result queue
     - one ``fakeram7_128x64`` holding 128 results, drained to ``m_axis``
   * - register block
     - ``ck_reg`` front end (port flops, ``ID``, ``RESET_STATUS``) and
       ``ck_core`` registers (control, configuration, counters, error flags),
       joined by one request/acknowledge crossing
   * - reset and test
     - one reset synchronizer for each domain, the ``ck_core`` reset
       sequencer, pipelined synchronous reset to each cluster, scan ports

Cluster units
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - contents
   * - command port
     - registered command bus input, 256-bit staging register, lane load,
       bank write for node packets
   * - lane (``LANES`` copies)
     - 256 feature flops, eight thread contexts, thread picker, record select
       and compare, eight class sums and their holding registers, clock gates
   * - bank arbiter (8 copies)
     - owner first, then round robin among the other lanes, and node writes
       while the engine is idle
   * - bank (8 copies)
     - ``fakeram7_128x64`` behind the ``tte_ram_128x64`` wrapper, read data
       registered beside the bank
   * - return crossbar
     - 64 bits wide, 8 banks to ``LANES`` lanes, registered at the lane
   * - result port
     - arrival order of up to 2 x ``LANES`` samples, vectors of eight beats
       read from the holding registers, result credits and lane credits

An idle lane has its clock gated off. This follows the shape-based disabling
of unused units in the modular-unit-tree paper (the description of Fig. 2),
applied here to whole lanes.

Node memory
-----------

A record follows the node of the modular-unit-tree paper (the description of
Fig. 2). A node holds a feature index, a threshold and a reference to its
children, and a leaf holds an output score. The paper places nodes in fixed
hardware units. Here the records sit in SRAM, and any tree shape fits as long
as the cluster's records do. Two sibling records share one 64-bit pair word,
one read returns both children, and a node's child pointer names a pair
rather than a record. The field layout is given in Lazulite-TTE interface,
Node memory. Features and thresholds are 8-bit, as in the paper's fixed-point
evaluation (the description of Fig. 5).

The sizes follow from the eight ``fakeram7_128x64`` banks of each cluster.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - quantity
     - derivation
     - value
   * - pair words per cluster
     - 8 banks x 128 words
     - 1,024
   * - records per cluster
     - 1,024 x 2
     - 2,048
   * - records in the engine
     - 4 clusters x 2,048
     - 8,192
   * - pair address, child pointer
     - 3 bits of bank, 7 bits of word
     - 10 bits
   * - feature index
     - 32 features
     - 5 bits
   * - tree count per cluster
     - 1 to 2,048
     - 12 bits
   * - feature flops per lane
     - 32 x 8 bits
     - 256
   * - sample buffer
     - 2 macros x 64 words of 256 bits
     - 128 samples
   * - result queue
     - 128 words of 64 bits
     - 128 results

Trees are numbered within their cluster. The roots of trees 2k and 2k+1 share
pair word k, which lies in bank k mod 8 at word k div 8. Consecutive root
pairs therefore lie in different banks, and no root table is needed. Global
tree numbers cannot be used for this because consecutive global trees go to
different clusters (DR-9).

The node-image builder in the model packs the trees into clusters so that
none holds more than 2,048 records. Boosting libraries list trees round by
round, one tree per class. Dealing them round robin would give some
clusters only a few classes and uneven read counts (DR-7). The builder deals
each class's trees evenly over the clusters and balances the expected reads
per sample.

Sum widths
~~~~~~~~~~

A leaf score is a signed 16-bit value, at most 2^15 in magnitude. A cluster
holds at most 2,048 records, and one sample's walks in one cluster reach at
most 2,048 leaves (2,048 single-leaf trees). A lane's class sum stays within
2,048 x 2^15 = 2^26 in magnitude and needs 27 bits with its sign. The lane
sums are 28 bits, which keeps one spare bit. The final score adds four
cluster sums and needs two more bits than a lane sum, which gives 28 + 2 = 30
bits. Neither can overflow for any image that fits the node memory.

The node loop
-------------

A thread's next request must follow its last by at most 4 cycles. Every lane
issues at most one request a cycle, and the loop is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - C0
     - lane request register to the bank arbiter, grant, address mux, SRAM
       address and enable pins
   * - C1
     - SRAM read (218 ps from the macro model plus 10% derate, 240 ps), read
       data registered beside the bank
   * - C2
     - return crossbar to the lane's return register, record side chosen
       for that register
   * - C3
     - record select from the pair, then either the node's child pointer
       issued as the thread's next request or the leaf passed on to its add

The loop closes in C3 because the child-pair address does not depend on the
comparison. The child pointer is issued at once, and the node's feature
index, threshold and default direction are registered for one more cycle. In
that cycle, which is the child's C0, the feature mux (32 to 1, 8 bits wide)
and the compare write the thread's direction bit, or a leaf's score is added
to its class sum. The child's C2 reads the direction bit two cycles later.

Every request carries a root bit from C0 to C2. In C2 it selects the record
side, the tree's parity for a root fetch and the thread's direction bit
otherwise, and the side is registered into C3 beside the returned pair. C3
then holds only a 2-to-1 record select ahead of the child pointer.

No stage can be added to this loop. Four stages already take the whole
4-cycle limit, and a fifth would break it for every thread. The compare and
the leaf add lie outside it. Extra pipelining cannot absorb the wire between
a lane and a far bank either, so the floorplan holds every lane-to-bank path
to the length that C0 and C2 allow at the slow corner (see Floorplan).

The grant returns to the lane in C0 as well: a request that loses stays in
the request register and a request that wins lets the register take the next
one at the same edge. C0 is therefore two paths from the request register, one
through the arbiter to the SRAM's address and enable pins and one through the
arbiter's grant back into the lane's registers. The B-stepping mask adds a few
gate levels to both (see B stepping), so both keep a setup reserve at the
slow corner from the first placement on (210 ps from release 1.2 on, see
Spare cells), checked at every layout stage and on the routed cluster
(DR-20).

A lane counts the reads granted to it after the cycle in which it last
selected a leaf record (its C3), so the leaf's own read and the reads granted
while that leaf was in flight are not counted. At 16,384 it ends the sample's
walks: it issues no further request and
starts no further tree, lets its threads in flight return without issuing
again, and moves a mark (every class sum at -2^27, a value that no walk can
sum to) into its holding registers in place of its sums. The result path
turns a vector that holds the mark into a result with ``walk_error`` set. The
limit lies at twice the count that a well-formed image can reach (see
Lazulite-TTE interface, Ensemble evaluation). The counter lies outside the
loop, and its top bit, a register output, gates the request and the start of
trees (DR-18). A lane that walks alone is granted one read a cycle, so a leaf
at tree 0's root of an otherwise looping image delays the end of its walks by
exactly 4 cycles, which the testbench's timing run checks in every lane.

Each lane runs eight threads, which cover the 4-cycle loop twice. A lane
therefore still finds a ready thread after a lost grant. Trees start one a
cycle on the lowest idle thread. A thread is idle after its leaf's C3, and the
root of the next tree can reach C0 three cycles later. A lane has finished
once every tree has started, no thread is busy and the last leaf's add is
done.

The walk itself is node by node, the sequential evaluation that the
modular-unit-tree paper sets out to shorten (the description of Fig. 1). The
paper evaluates several levels at once in parallel units, while this design
hides the latency of each walk behind the other threads and lanes.

Throughput
----------

With 128 trees, each cluster holds 32. At an average path of 8 records, a
lane makes 32 x 8 = 256 reads per sample, at most one a cycle, so four lanes
give one sample per 64 cycles when no request is refused. The specification
requires one sample per 80 cycles sustained.

Random requests from 4 lanes to 8 banks would be granted only
8 x (1 - (7/8)^4) / 4 = 83% of the time. To raise the rate, bank b is owned in
each cycle by lane (b + cycle) mod ``LANES``. The thread picker prefers a
ready thread whose bank the lane owns next, and the arbiter serves its owner
first. Each cluster is fed on its own and can run ahead of the slowest by as
many samples as it holds: one in its staging register, ``LANES`` in its lanes,
``LANES`` in its holding registers and the two vectors that the result path
keeps for it. That is 2 x ``LANES`` + 3 samples, 11 at 4 lanes. The rate is
therefore set by the slowest cluster's average, not by the slowest cluster of
each sample.

The budget takes 90% of requests as granted and 20 cycles of tail and sample
load per lane and sample.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - term
     - value
   * - reads per lane and sample
     - 256
   * - cycles at 90% grants
     - 256 / 0.9 = 284.4
   * - tail and load
     - 20
   * - cycles per sample at 4 lanes
     - (284.4 + 20) / 4 = 76.1
   * - target
     - 80, a margin of 4.9%

The target scales with the lane count as 80 x 4 / ``LANES`` cycles per sample.
A short model of the owner-first scheme granted 92% at 4 lanes and 86% at 5
(DR-8). At 3 lanes the 4-lane budget of 90% is used, because fewer lanes
contend less.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - target
     - grants
     - budget
     - margin
   * - 3
     - 106.7
     - 90%
     - (284.4 + 20) / 3 = 101.5
     - 4.9%
   * - 4
     - 80.0
     - 90%
     - (284.4 + 20) / 4 = 76.1
     - 4.9%
   * - 5
     - 64.0
     - 86%
     - (297.7 + 20) / 5 = 63.5
     - 0.7%

Measured throughput
~~~~~~~~~~~~~~~~~~~

The testbench workload run (``test=workload``) uses 128 trees, 8 classes and
an average path of 8 records, with depths that differ by class. It sends 160
samples, takes the rate from result 32 to result 160 and prints ``FIGURE
cycles_per_sample`` and ``FIGURE lanes``. Sign-off holds cycles per sample x
``LANES`` / 4 to at most 80. The testbench fails the run above the budget of
(256 / 0.9 + 20) / ``LANES`` cycles (76.1 at 4 lanes) as well, so that a lane
that loses its share of grants, through its picker or an arbiter, is seen
before the target is missed. One lane a cluster that ignores bank ownership
gives 77.4 cycles, for example.

The same run measures each sample's latency, in ``ck_core`` cycles from the
edge at which the last beat of its packet is taken on ``s_axis`` to the edge
at which its result beat is taken on ``m_axis``. Samples and results are
matched by the tag. Every sample of the run counts, and the run prints the
mean, the 99th percentile (nearest rank) and the maximum as ``FIGURE
latency_mean_cycles``, ``latency_p99_cycles`` and ``latency_max_cycles``. The
run offers its 160 samples faster than the engine serves them, so the sample
buffer fills and a late sample waits behind up to 127 others. Its latency is
therefore mostly time in the sample buffer, about 127 x 74 cycles at the tail,
and not the walk. The run fails if an accepted sample has no latency at its
end.

The holding and staging registers were added after the first workload runs.
Before them, a lane kept its sums until its own vector had been sent, and it
took its sample beat by beat from the command bus only after its credit had
reached the top and the sample had come back. The table splits each lane's
cycles in the workload run at 4 lanes, per sample and cluster.

.. list-table::
   :header-rows: 1

   * - lane-cycles per sample and cluster
     - without holding and staging registers
     - as built
   * - walking
     - 288.4
     - 290.6
   * - sending its own vector
     - 8.9
     - 0
   * - waiting for older samples to be sent
     - 5.0
     - 0
   * - waiting for a result credit
     - 3.8
     - 0
   * - free
     - 18.7
     - 7.2
   * - loading
     - 2.9
     - 0
   * - total
     - 327.8
     - 297.8
   * - cycles per sample (total / 4)
     - 81.95
     - 74.45

A lane now takes its sample from the staging register in one cycle, while it
is still free, and it never waits for a vector to leave. The grant rate is
about 0.91 in both runs. About 21 of the walking lane-cycles fall in the tail
of a sample, when 3 threads or fewer are still busy.

The cycle-level model (``python3 model/cycle_model.py``) follows the RTL
cycle by cycle: the thread picker, owner-first arbitration, the node loop, the
staging and holding registers, both kinds of credit and the band delay of
each cluster. It runs the workload case as the testbench does. It leaves out
the sample buffer's write-over-read conflicts, which delay a read by one
cycle.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - testbench workload run
     - cycle-level model
     - difference
   * - 3
     - 96.38
     - 96.29
     - -0.1%
   * - 4
     - 74.45
     - 74.72
     - +0.4%
   * - 5
     - 63.52
     - 63.30
     - -0.3%

The runs at 3 and 5 lanes had ``LANES`` changed in the constants package.
Each reports one error, the testbench's check that ``ID`` gives 4 lanes, and
passes otherwise.

Arbitration bounds
~~~~~~~~~~~~~~~~~~

Bank ownership rotates, so no lane is favoured and every lane keeps its own
share of grants. Four lanes given the same sample back to back must be
released within 32 cycles of one another, counted from the first to the last
``credit_valid`` pulse of their releases. The samples reach their lanes 4
cycles apart, which accounts for 12 of these cycles, and the other 20 are the
budget's tail allowance. The last of the four must be released at most
R / 0.9 + 20 + 12 cycles after the first sample's beat 0, where R is the number
of reads a lane makes. This is the budget above with the same start spread.

A sample alone in the cluster meets no other requests. Its lane issues one
read a cycle and its longest walk needs 4 cycles a read, so its first result
beat must follow its last beat by at most R + 4 x L + 20 cycles, where L is
the number of reads in its longest walk.

The cluster-level testbench checks these bounds at the cluster's ports. In its
shared runs, three of the 48 trees of each lane take 31 reads and the others
take 2. Every step of a walk moves three banks on, so the lane owns a thread's
next bank one cycle after the thread is ready again. In its alone runs, 16
trees of 8 reads read one bank below the root, once for each bank.

=============================  ===  ==  =====  ==========
bound                          R    L   limit  measured
=============================  ===  ==  =====  ==========
spread of four releases        183  31     32  13 to 19
last of four releases          183  31    236  218 to 223
held sample alone              183  31    327  195 to 200
one bank alone                 128   8    180  145 to 155
=============================  ===  ==  =====  ==========

The top-level testbench's timing run checks the first two bounds at the
block's ports, with these trees in every cluster. There the copies reach
their lanes as fast as ``s_axis`` takes them, 18 cycles from the first to the
fourth, and that spread takes the place of the 12 cycles in both bounds. The
top adds its delays from ``s_axis`` to a cluster and from a release to
``m_axis``, and its result path keeps a spacing between results. Neither is
fixed here, so the run measures them where no bound can bind: the delays on a
looping sample alone in an idle engine (at most 47 cycles), and the spacing
on results held up behind a sample that loops in one cluster (at most 16
cycles).

Lane count
~~~~~~~~~~

The lane count was chosen from trial synthesis of this RTL at the slow corner
(cells, and worst slack with ideal clocks, not placed) and from the workload
run. Normalized cycles per sample are cycles per sample x ``LANES`` / 4, which
compares every lane count with the target of 80.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cluster cells
     - worst slack
     - cycles per sample
     - normalized
     - margin
   * - 3
     - 11,821
     - +19.1 ps
     - 96.38
     - 72.3
     - 9.6%
   * - 4
     - 15,268
     - +27.4 ps
     - 74.45
     - 74.45
     - 6.9%
   * - 5
     - 18,816
     - +36.7 ps
     - 63.52
     - 79.4
     - 0.75%

At 5 lanes, the synthesis layout estimate leaves 0 ps of slack where ideal
clocks leave 36.7 ps. Five lanes come nearest the estimate of 25,000 cells per
cluster, but DR-8 allowed them only with a margin measured on the design, and
the measured margin of 0.75% is under 1%. The B stepping's mask also costs
about 0.7% of the rate (74.88 against 74.37 cycles per sample at 4 lanes), so
5 lanes would keep under 0.1% of margin in the B stepping. ``LANES`` is
therefore 4.

Every lane count synthesizes far below the estimate of 25,000 cells per
cluster on which the floorplan was sized, and the top, at about 21,000 cells
(21,354 in the same trial synthesis), lies well above its estimate of 15,000.
As built at 4 lanes, the design has about 101,000 placed cells (4 x 18,949 in
the clusters and 25,338 at the top, in the final netlists of run r07), against the
original estimate of about 115,000.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``ck_core``
     - 1.25 ns
     - 10 ns
     - everything except the register port front end
   * - ``ck_reg``
     - 10 ns
     - 10 ns
     - register port front end, ``ID`` and ``RESET_STATUS``

The two clocks are asynchronous to each other in both modes. In ``shift``,
``scan_en`` and ``scan_mode`` are 1. The clusters have ``ck_core`` alone.

Clock trees
~~~~~~~~~~~

Each level's trees are built from SLVT buffers after placement. The
cluster's tree reaches its registers through the lanes' and the command
port's clock gates. At FF the mean arrival of every gated branch and of the
ungated registers lies between 7.1 ps before and 3.9 ps after the registers'
mean, with the banks 4.6 ps before it (run r13, ``make
clock-branches-tte_cluster``).

The top's tree takes each cluster's ``ck_core`` pin as one sink, with the
latency that the cluster's slow view gives it. That figure is the latest of
all the cluster's sinks, the banks among them, while a boundary path starts
or ends at the registers behind the cluster's ports, which the tree reaches
sooner:

.. list-table::
   :header-rows: 1

   * - corner
     - pin to the port registers, mean (range)
     - the view's latest clock-tree path, rise, over its input slews
   * - SS
     - 124.8 ps (121.5 to 127.6)
     - 144.9 to 166.8 ps
   * - TT
     - 98.2 ps (95.8 to 100.1)
     - 111.5 to 126.8 ps
   * - FF
     - 84.1 ps (81.7 to 85.6)
     - 93.8 to 105.4 ps

The tree stage therefore balances each cluster pin again at FF, where the
boundary's hold is decided, once the band stages' leaf buffers stand in their
fences. The cluster's view step writes its latency to the register behind
each port (``tte_cluster_ff.ports``), and the tree stage delays each pin by
SLVT buffers placed at the pin, inside the band's fence, until the mean
arrival difference of the pin's register pairs (cluster minus band) reaches
the pin's target. The placement estimate puts a pin 1 to 17 ps later against
its band registers than the routed wires do, and differently at each pin, so
each pin's target is the routed mean that is wanted (7 ps) plus that pin's
own difference between the estimate and its routed mean, measured on a
routed top (``make boundary-targets``). Once routed, the mean pair
difference at FF is +6.5 to +13.1 ps and at SS -6.2 to +27.9 ps (run r15),
well inside the 265 ps that the boundary keeps for skew and OCV.

Hold repair
~~~~~~~~~~~

Hold is repaired to a 5 ps margin at both corners, in the tree stage on
placement estimates and in the routed stage on extracted wires. Global routes
are not used for it, because they time the top's clock 40 to 55 ps late at FF
and the band branches later than the cluster pins, which made the repair
overshoot at the boundary. Only end points that miss the margin get hold
delay cells (``HB1xp67`` to ``HB4xp67``), and only hold repair may use these
cells. Each level's hold delay cells are counted by the end point that they
serve (``make hold-census``):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - cells, release 1.2
     - bar
     - cells, release 1.3
     - cells, release 1.5
   * - cluster
     - scan input
     - 76
     - 8
     - 2
     - 2
   * - cluster
     - SRAM pins
     - 134
     - 5
     - 5
     - 5
   * - cluster
     - flop D (command port, result port, lanes, top level)
     - 747
     - 183
     - 95
     - 95
   * - top
     - scan input
     - 27
     - 3
     - 1
     - 0
   * - top
     - SRAM pins
     - 444
     - 346
     - 12
     - 0
   * - top
     - cluster to band, band to cluster
     - 462
     - 0
     - 0
     - 0
   * - top
     - stream and register-port inputs
     - 316
     - 232
     - 153
     - 116
   * - top
     - flop D and other end points
     - 306
     - 3
     - 1
     - 1

The cluster's command port needs most of its cells for its input budgets,
which count from the registers' mean clock arrival. The bars come from release
1.2's own paths (run r13). Release 1.5's cells are run r15's, and its clusters
are release 1.3's.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low and
independent. Each goes to a synchronizer on its own clock that asserts
asynchronously and releases synchronously. The synchronizer flops are the only
flops with an asynchronous reset, because the ASAP7 scan flop has none. Every
other flop that needs a reset has a synchronous one, and every flop but the
reset synchronizers is scanned.

The synchronizer's output falls at the moment the pin falls, which can be
just ahead of a clock edge, and no timing analysis covers that edge. It
therefore drives nothing but two plain flops of its own domain, which take
the assertion to a clock edge as the synchronizer takes the release. The
second flop's output is the domain's reset: it drives the ``ck_core``
sequencer, the ``ck_reg`` front end's synchronous reset and the gates of
``s_axis_tready`` and ``m_axis_tvalid``. Every reset path that leaves these
flops is an ordinary timed path, and every output changes only at an edge of
its clock (DR-19). The reset acts two edges later than the pin would have it
alone, and is released two edges later.

The ``ck_core`` reset sequencer stretches every reset to at least 16 cycles,
however short the pulse on the pin, and releases the clusters' reset 4 cycles
before the top's own. Cluster k receives it through k + 1 band stages and its
own reset register, so clusters 0 and 1 leave reset 2 cycles and 1 cycle
before the top's logic, cluster 2 with it and cluster 3 one cycle after it.
Nothing that a cluster sent before or during its reset reaches the top after
the top's own, because a cluster sends nothing while its reset is 1 and each
band stage clears its pulses with the reset that passes it. A command from
the top reaches cluster k through the same k + 1 band stages and the
cluster's boundary register, so the first command after a reset reaches
every cluster at least 4 cycles after it has left reset (DR-5).

The top's credit counters start at ``LANES`` at reset. A cluster owes a
credit for every lane that becomes free, and one more for its staging
register while it holds any sample (see Cluster boundary). The top can then
send ``LANES`` + 1 samples to an empty cluster, and the counter never rises
above ``LANES``.

``s_axis_tready`` is gated by the domain's reset, from the second plain flop,
so that no beat is taken at an edge where the parser is reset (DR-6). Beats
taken at the two edges before that are lost with their packet, as any beat of
a packet that the reset cuts off. The stream parser starts at a
header after every reset, and the header marker and length check limit the
damage of a packet cut off by the reset to that packet (DR-4).

A ``ck_reg`` reset alone clears the register port front end, and the engine
goes on. The front end marks a request as answered in a flop without reset,
which is cleared while ``reg_req`` is 0, so that after a ``ck_reg`` reset it
serves a raised request only if that request was still waiting for its
answer. After power-up the mark is unknown until ``reg_req`` has been 0 at a
``ck_reg`` edge. What each reset does at the ports, and what ``reg_req``
must do during the reset that follows power-up, is given in Lazulite-TTE
interface, Resets.

Clock-domain crossing
---------------------

One request/acknowledge pair joins the ``ck_reg`` front end to the ``ck_core``
registers. The request and the acknowledge each pass a two-flop synchronizer.
The address, write data and read data are held stable from before the request
rises until the acknowledge has been seen, and they cross without
synchronizers. The ``ck_core`` reset state is a level that the front end takes
through its own two-flop synchronizer, for ``RESET_STATUS`` and to answer an
access to a ``ck_core`` register with ``reg_err`` while that domain is in
reset.

A ``ck_core`` reset can fall between the acknowledge and the front end's use
of the read data. The ``ck_core`` answer registers (read data and error)
therefore have no reset and keep their value until the next access is served,
so a read that the front end sees acknowledged returns what was read. The
``ck_core`` side's request synchronizer resets to 1, and it serves a request
only after it has seen the request low, so a request that was raised before a
reset is never served after it, whatever the length of the reset and the delay
of the front end's reset synchronizer (DR-21).

Every crossing path is bounded by ``set_max_delay`` of one ``ck_core`` period
(1.25 ns) rather than cut. The first synchronizer flop can sample the
request just after it is launched and the second one period later, so data
that arrives within one ``ck_core`` period has settled when it is used.

Scan
----

Scan flops (ASAP7 ``SDFH``, with a ``QN`` output only) are swapped in after
the floorplan. The plain ASAP7 flops that they replace (``DFFHQN``) also have
only ``QN``. The swap therefore keeps every functional connection, and every
chain stage inverts the data it shifts. The scan shift simulation must allow
for that inversion.

The chains are stitched twice. The first stitch runs by location after a
first placement, so that placement sees the scan nets. Once the clock tree is
built, and before any hold repair, the chains are stitched again by clock-tree
leaf. Each clock's flops are taken leaf by leaf, latest leaf first, on the
tree stage's estimated arrivals. Neighbours in a chain then mostly share a
leaf, and a step between leaves goes to an earlier or equally late clock, so
few shift paths need hold delay cells. Each chain starts at the flop
nearest its entry. It ends on the flop nearest its ``scan_out`` port among
the flops that have a synchronous reset and are not a synchronizer's first
stage. The chains of a clock differ in length by one flop at most, and every
chain keeps its clock.

Releases 1.1 and 1.2 ordered leaves whose arrivals lay within 3 ps of each
other by location instead, and once routed 31 of the cluster's steps reached
a leaf 5 to 9 ps later, each with a hold delay cell. Strict order costs about
40% more scan wire in the cluster (14.2 mm against 10.1 mm).

.. list-table::
   :header-rows: 1

   * - top chain
     - clock
     - contents
   * - 0
     - ``ck_core``
     - chain 0 of clusters 0 to 3, then top flops
   * - 1
     - ``ck_core``
     - chain 1 of clusters 0 to 3, then top flops
   * - 2
     - ``ck_reg``
     - register port front end

Every cluster has two chains, and the top's two ``ck_core`` chains run through
them. The ``ck_reg`` flops stay on a chain of their own, and no chain mixes
clocks. All scan ports enter and leave on the west edge.

The hand-off of each level holds a description of its chains, written from
the final netlist. It gives each chain's ports, clock, length and inversion,
and lists its cells in shift order (see Lazulite-TTE integration notes,
Scan).

Floorplan
---------

The block is a strip about four times as long as it is high, between the
audio DSP to the north and the application cores to the south. From west to
east it holds the top region, with its logic and SRAMs, and the four clusters
in a row with channels of at most 12 um between them. All signal pins are on
the west edge.

Above the clusters the top has only M7, which runs north to south, so no
top-level signal can cross a cluster. A routing band about 12 um high
therefore runs along the whole south edge. It carries the command bus, result
beats, credits, resets, scan and the ``ck_core`` trunk on M2 to M6, with the
top's repeaters in its rows, and every cluster pin faces it. The command and
result buses have one register stage beside each cluster, clocked from the
trunk tap that feeds that cluster. No boundary path is then longer than about
120 um.

The sizes below rest on the estimated cell counts (25,000 per cluster and
15,000 in the top) and on an average of 0.149 um2 a cell, and are estimates
until RTL freeze fixes the strip from the synthesized areas (see Lane count
for the trial synthesis).

Cluster
~~~~~~~

The eight banks stand in two columns of four on the west and east edges of the
cluster. A bank (16.72 x 21.6 um) has its pins on one 21.6 um edge, about
0.14 um apart on M4. The east column is placed unmirrored with its pins facing
west, and the west column is mirrored so that its pins face east. Every pin
edge then faces the centre column of lanes, arbiters and crossbar. A placement
halo of a few um is kept in front of every pin edge for escape routing.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - cluster outline, 98 x 112 um
     - 10,976 um2
   * - eight banks, 8 x 16.72 x 21.6 um
     - 2,889 um2
   * - area left for cells
     - 8,087 um2
   * - cells, 25,000 x 0.149 um2
     - 3,725 um2
   * - starting utilization
     - 3,725 / 8,087 = 46%

The columns take 4 x 21.6 = 86.4 um of the 112 um height, and the pin edges
stand 98 - 2 x 16.72 = 64.6 um apart. Each um of halo along both pin columns
takes 2 x 86.4 = 173 um2 and raises the utilization by about one point.

Top region
~~~~~~~~~~

The two 64x256 SRAMs (33.25 x 46.8 um each) stand on the north edge of the
top region and face each other, the west one mirrored, so that the sample
write bus and the read mux sit in the 29 um channel between them. The result
queue sits in the south-west corner, mirrored,
with its pins facing east toward the result path. The result path is held in
a fence along the south of the region, next to the band that brings the sum
vectors, and the tag FIFO in a fence west of the middle, between the stream
input and the result path. Along the west edge, ``s_axis`` comes in at the north
end beside the SRAMs, the register port in the middle, and ``m_axis`` south of
the clocks beside the result queue.

The plan first stacked the two SRAMs against the east side of the region with
their pins facing west. Global routing then overflowed, up to twice the
capacity, in the corridor under the stack, where all traffic between the band
and the result path passed next to the tag FIFO (DR-13).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 65 um wide
     - 74 um wide
   * - region above the band, width x 112 um
     - 7,280 um2
     - 8,288 um2
   * - two 64x256 SRAMs and the result queue
     - 3,473 um2
     - 3,473 um2
   * - area left for cells
     - 3,807 um2
     - 4,815 um2
   * - utilization of 15,000 x 0.149 = 2,235 um2
     - 59%
     - 46%

A 65 um region would run at 59% (DR-11). At 74 um the top runs at 46%, and at
most 50% leaves about 345 um2 for halos and keep-outs.

Strip
~~~~~

At the estimated sizes, with a channel of 12 um west of each cluster, the
strip is 74 + 4 x 98 + 4 x 12 = 514 um long, taken as about 515 um, and
112 + 12 = 124 um high with the band, a ratio of about 4.2 to 1. The strip as
built is given below.

As built
~~~~~~~~

The outline follows from the synthesized areas of the RTL as frozen, which
lie below the estimates (see Lane count).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - cluster die, core
     - 93.74 x 108.00 um, 89.42 x 103.68 um
   * - cluster starting utilization
     - 46.0% of the core left after the banks
   * - top region width, utilization
     - 96.28 um, 45%
   * - strip die
     - 515.92 x 125.28 um (10,124 um2 a cluster, 64,634 um2 in all), 4.12 to 1
   * - channels between clusters
     - 10.08 um

The top region is wider than the plan's 74 um because the top has about
25,000 placed cells against the estimate of 15,000, and its fences need room
at 45%.

Lane-to-bank paths
~~~~~~~~~~~~~~~~~~

C0 and C2 each carry the wire between a lane and a bank. From their slack at
the slow corner, at the estimated sizes, a lane-to-bank path may be about 110
um long (Manhattan). A lane at the middle of the centre column is about 32 um
from either pin edge and about 32 um along the 64.8 um spread of the banks'
control pins, about 65 um in all from the farthest bank. A lane in a corner of
the column would be up to 64.6 + 64.8 = 129 um away, so the lanes must be kept
toward the middle. The floorplan check script holds every lane-to-bank path to
the bound, and placed timing confirms it (DR-12).

The bound of 110 um was first derived without the grant's return to the lane
and without the B-stepping mask (DR-20). Both are now held by slack rather
than by length: every path from a lane's request register to the banks'
address and enable pins, and every path from it through a grant back into
the lane, keeps a setup reserve at the slow corner at every layout stage
from placement on, and the routed cluster is checked for it with its extracted
wires. The reserve was 100 ps for a mask built from new cells, and is 210 ps
from release 1.2 on, for a mask built from spare cells (see Spare cells).

Boundary timing
~~~~~~~~~~~~~~~

Of every 1.25 ns boundary path, the top owns 0.6 ns, the cluster 0.3 ns, and
0.3 ns is kept for uncertainty, skew and OCV between the two clock trees.

.. list-table::
   :header-rows: 1

   * - share
     - ns
   * - top
     - 0.600
   * - cluster
     - 0.300
   * - setup uncertainty
     - 0.035
   * - skew and OCV
     - 0.265
   * - not assigned
     - 0.050

An earlier split gave the top 0.85 ns and the cluster 0.35 ns, which left
1.25 - 0.035 - 0.85 - 0.35 = 0.015 ns for skew and OCV (DR-10). The
easternmost cluster's clock pin is about 456 um down the trunk, about 0.3 ns
of buffered M6, and 5% OCV on 0.5 ns of unshared latency at both ends of a
path costs 50 ps. The register stage beside each cluster, on the same trunk
tap as the cluster, removes the trunk from the unshared latency, and the
0.265 ns left now covers the skew and OCV of the local branches.

Power
-----

The clusters have M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top adds M7, M8 and M9 straps and joins the clusters' M6 through
M7. In a hierarchy the drops of the levels add, so the specification's static
IR-drop limit of 3% per rail is shared out as follows.

.. list-table::
   :header-rows: 1

   * - level
     - static drop
   * - inside a cluster
     - 1%
   * - top grid
     - 2%

The grid analysis takes 1.5 mW for each 128x64 macro and 3 mW for each 64x256
macro. These figures are estimates, and the SRAM models are typical-only.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro power
   * - one cluster
     - 8 x 1.5 mW
     - 12.0 mW
   * - four clusters
     - 4 x 12 mW
     - 48.0 mW
   * - top
     - 2 x 3 mW + 1 x 1.5 mW
     - 7.5 mW
   * - block
     - 35 macros
     - 55.5 mW

The logic power is taken from the activity of the workload run once the
netlist exists.

Targets
-------

These are the specification's targets. Setup is checked at SS (0.63 V,
100 C), and hold at SS and at FF.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - target
   * - ``ck_core``
     - 800 MHz (1.25 ns) in ``func``, 100 MHz in ``shift``; 1 GHz (1.0 ns)
       in ``func`` for the 1 GHz speed grade
   * - ``ck_reg``
     - 100 MHz (10 ns), asynchronous to ``ck_core``
   * - setup uncertainty
     - 35 ps on ``ck_core``, 300 ps on ``ck_reg``
   * - hold uncertainty
     - 10 ps
   * - stream ports (``s_axis_*``, ``m_axis_*``)
     - input delay 500 ps, output delay 550 ps, on ``ck_core``
   * - register port (``reg_*``)
     - 4 ns input and output delay, on ``ck_reg``
   * - modes
     - ``func``, and ``shift`` at 100 MHz
   * - threshold voltage mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - cluster starting utilization
     - 46%
   * - channels between clusters
     - at most 12 um
   * - static IR drop
     - at most 3% per rail (1% cluster, 2% top)
   * - sustained throughput
     - at most 80 x 4 / ``LANES`` cycles per sample
   * - B-stepping ECO
     - metal only from release 1.2: no cell added, removed, moved or resized
       (at most 300 cells added or moved for an ECO on all layers)
   * - spare cells
     - about 2% of each level's cell area

RTL freeze
----------

The RTL is frozen at commit 4263736, after the first full pass took both
levels to GDS. The testbench covers 100% of its lines and branches at both
levels, and coverage runs in continuous integration from then on. A later
change to the RTL needs a reason from a report, a review or a failing test,
and is listed here with that reason.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the command port's assertion that no beat arrives while a full sample
       waits in staging is removed
     - the top's gate-level simulation from a random start (sign-off run r05)
       fired it before reset had acted, when the random band registers
       offered commands. The testbench checks every result, which an extra
       beat would corrupt. The synthesized netlist is unchanged.
   * - ``incomplete`` flags for each cluster's image in the stream input,
       samples dropped with ``ERRORS.IMAGE`` while one is set, ``STATUS``
       19:16
     - review case DR-18: a node image of the wrong length, or cut by a
       reset, left a mixed image that was walked without any sign
   * - walk limit in each lane, the mark in the holding registers, the
       ``walk_error`` result bit and ``ERRORS.WALK``
     - review case DR-18: a loop in a mixed image hung the engine, and the
       repairing image then waited for an idle engine that never came
   * - two plain flops behind each reset synchronizer
     - review case DR-19: the synchronizer's asynchronous assertion reached
       ``s_axis_tready`` and synchronous resets between clock edges
   * - the range check of a node image made at the header, ahead of
       ``tlast`` on the header and of the payload's length
     - a failing testbench run: an image out of range with a short or long
       payload, or with ``tlast`` on its header, set ``LENGTH`` where the
       order of the packet checks gives ``RANGE``
   * - the register port front end marks an answered request in a flop
       without reset and serves a raised request after a ``ck_reg`` reset
       only while that mark is clear
     - a report from the block's ports: a write to ``ERRORS`` that had been
       answered was served again after a ``ck_reg`` reset under the still
       raised request, and cleared an error set after the completed clear
   * - ``s_axis_tready`` held at 0 only by a full input buffer, so that a
       full engine or result queue holds back a sample header alone
     - a report from the block's ports: with 128 results waiting and no
       sample in the engine, a node image header waited until a result left

Spare cells
-----------

Both levels keep groups of spare gates in their base, so that a late fix can
be made by rewiring them in metal alone. A group holds the gates that
control-logic fixes usually need, with its own tie cells. Every input named
``A`` (``A``, ``A1``, ``A2``) is tied high and every other input low, so
that each gate's output rests at a known level and both tie cells are
loaded. The outputs stay open.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - width
   * - inverter, buffers
     - ``INVx1``, ``BUFx2``, ``BUFx4``
     - 0.81 um
   * - two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1.30 um
   * - gate with an override
     - ``AO21x1``, ``OA21x2``, ``AOI21x1``, ``OAI21x1``
     - 1.57 um
   * - two pairs with an override
     - ``AO22x1``, ``OA22x2``
     - 1.03 um
   * - parity
     - ``XOR2x1``
     - 0.65 um
   * - hold delay
     - ``HB1xp67``
     - 0.22 um
   * - ties
     - ``TIEHIx1``, ``TIELOx1``
     - 0.32 um

A group is 5.89 um of row, 1.59 um2. Of the two-pair gates, the group takes
the non-inverting pair, because a fix that masks or overrides a signal
(``x & y | z & w`` and its dual) then needs no extra inverter. All cells are
LVT, the flavour of the level's own logic.

Every spare cell and tie cell is named ``spare_g<group>_<function>`` from the
top of the level's hierarchy, is dont_touch and is on no scan chain. The
prefix is anchored at the start of the name, because the top has live
registers named ``u_stream_in.spare_valid`` and ``spare_data``. The
unloaded-cell check of every layout stage exempts exactly these cells, and
fails on any other cell that drives nothing.

Placement rule
~~~~~~~~~~~~~~

The groups are placed after global placement and before detailed placement,
by two rules:

* one group at each point of a 24 um grid over the standard-cell area, where
  the group clears the macros by 2 um and stays out of placement blockages
  and of the cluster's lane request strip (a group may join one of the top's
  fences as a member)
* one more group for every N cells of the control logic, at the centres of
  a partition of those cells into groups of about N (Lloyd's iterations on
  their places after global placement), so that the groups follow the
  control logic in proportion to its size

.. list-table::
   :header-rows: 1

   * - level
     - control logic
     - N
     - groups
     - spare area
   * - ``tte_cluster``
     - bank arbiters, the lanes' request and thread-picker registers (652
       cells)
     - 20
     - 7 on the grid, 33 at the control logic
     - 63.6 um2, 2.1% of the cell area
   * - ``lazulite_tte``
     - dispatcher, node loader, result path, register block, band stages
       (3,307 cells)
     - 100
     - 11 on the grid, 33 at the control logic
     - 69.9 um2, 1.8% of the cell area

Once the placement is legalized, every spare is fixed where it stands, so
that the repairs and legalizations of the later stages cannot push it off
the place that the trial mapping uses (DR-36).

In the cluster the control logic covers about 40 by 35 um, so its 33 groups
stand about one in 40 um2 there, against one in 576 um2 elsewhere. The
start utilization of both levels is measured without the spares, as before,
and the floorplan check reports it with them beside: 47.0% against 46.0% in
the cluster and 45.8% against 45.0% in the top region. The plan is generic: it rests on
where the control logic lies, not on the cells of any one fix.

No spare flops
~~~~~~~~~~~~~~

Release 1.2 has no spare flip-flop, for these reasons:

* a dont_touch spare flop stops the clock tree builder
* a clocked spare flop is a tree sink, which the scan restitch puts on a
  chain, so it is no longer free
* an unclocked scan flop fails the floorplan's scan check
* the equivalence tool refuses a register that nothing reads, so the placed
  and tree-stage proofs would fail
* using one later adds a clock sink, which the frozen clock tree of a
  metal-only ECO forbids

A fix that needs state therefore still needs new base layers. This is listed
as open.

C0 reserve for a mask built from spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B-stepping mask (see B stepping) puts three gate levels into C0, and
built from spares it keeps the levels of the mask built from new cells in
release 1.1: an ``AO22`` and a ``NOR2`` give ``idle`` where the new cells
had an ``AOI22`` and an ``AND2`` (50 ps against 51 ps at SS at a light
load), and an ``OA21`` or ``OA22`` masks each request as the ``OA21`` did.
The mask of release 1.1 took 112.0 ps of C0 at SS. What the spares add is
wire: the trial mapping holds every spare within D = 10 um (Manhattan) of its
slot, so each connection inside the mask gains up to 2D = 20 um, or 3.5 fF at
0.173 fF/um.

.. list-table::
   :header-rows: 1

   * - net
     - wire added
     - drive at SS
     - delay added
   * - ``AO22`` to ``NOR2``
     - 20 um, 3.5 fF
     - ``AO22x1``, 5.3 ps/fF
     - 18 ps
   * - ``NOR2`` to the four masks
     - 80 um, 13.8 fF
     - ``NOR2x1``, 4.9 ps/fF
     - 68 ps
   * - mask to the arbiter's pins
     - 10 um, 1.7 fF
     - ``OA21x2``, 2.7 ps/fF
     - 5 ps

The mask built from spares may therefore take up to 112 + 91 = 203 ps. The
cluster keeps a C0 reserve of 210 ps at SS, on both C0 paths, at every
layout stage from placement on, and the routed cluster is checked for it
with its extracted wires (make c0-reserve). The B stepping spends the
reserve and need only keep its C0 setup slack.

Trial mapping
~~~~~~~~~~~~~

Before a base is released, the B-stepping mask is mapped onto its placed
spares as a trial (make spare-trial). The mask's 60 gate slots are assigned
to free spares that can serve them so that the worst distance from a slot's
pins is least, and the least total distance is then taken within that bound.
The trial wires the mask in its own session, times C0 at SS on placement
estimates and fails where a spare lies beyond 10 um of its slot or the mask
takes more than the reserve. Its map is what the B stepping then wires.

B stepping
----------

After netlist freeze, each bank arbiter of the B stepping masks root requests
while a mid-walk request for its bank is waiting. Threads in mid-walk then
finish sooner, which shortens the tail of each sample. Both steppings are
delivered.

The root bit that every request already carries for the record select is the
flag. The change is therefore wires from each lane's request register to the
eight arbiters and a mask of gates, with no flop. The base design keeps the
bit because the record select reads it, and synthesis cannot remove it
(DR-3). The mask sits in C0 ahead of the arbiter, so the base C0 paths, to the
SRAM pins and through the grant back to the lane, keep a reserve at SS (see
Lane-to-bank paths and Spare cells).

From release 1.2 on, the change is a metal-only ECO on the routed cluster
database: it wires spare cells that the base holds (see Spare cells) and
adds, removes, moves or resizes no cell. Macros, power grid, clock tree, pins,
every cell's place and the fill stay frozen, so the B stepping shares every
base layer of the A stepping and needs new masks for metal and via layers
only. The base RTL and scripts stay as they are, and the base database can
still be rebuilt from them. The ECO is proved equivalent to the changed RTL
and signed off again at the same limits.

Release 1.5 lays out the top again on all layers, in both steppings and the
1 GHz grade, for the two changes of the top's RTL listed under RTL freeze.
The clusters and the B stepping's metal-only ECO are unchanged.

Release 1.1 was a new freeze of the base, whose layout stitches the scan
chains again by clock-tree leaf (see Scan), and its B stepping added 60 new
cells on all layers. Release 1.2 is again a new freeze, with spare cells in
both levels, and the B stepping 1.2 is the metal-only ECO of the routed 1.2
base. Its frozen-parts check compares it with that base. Releases 1.1 and 1.0
can still be built from their own commits.

As built
~~~~~~~~

The changed RTL is the base RTL with the B-stepping patch applied. Each lane
brings its root register out beside its request, and each arbiter serves
``request & ~(root & waiting)``, where ``waiting`` is 1 while any lane asks
the bank for a mid-walk read. An assertion in the arbiter checks in every
testbench run that no root request is served while a mid-walk request waits.

Synthesis keeps every bank arbiter whole, with the ports of its RTL, so that
its request inputs stay named nets in the routed database. The mask is
described as 60 gate slots, each with the spare functions that can serve it:
a ``BUFx4`` for each lane's inverted root bit, and for each bank two ``AO22``
(a mid-walk request from lanes 0 or 1, and from lanes 2 or 3), a ``NOR2``
that gives ``idle`` and four masks that give ``request & (~root | idle)`` to
the arbiter's pins, each an ``OA21`` or an ``OA22`` whose second B input
stays on its low tie. The trial mapping assigns the slots to spares (16
``AO22``, 16 ``OA21``, 16 ``OA22``, 8 ``NOR2`` and 4 ``BUFx4``), with the
worst spare 8.8 um from its slot.

The ECO lifts dont_touch on the 60 spares and on the 40 tie nets that it
uses, rewires them and sets the flag back. A drained group's tie cells stay in
place. The 136 nets whose pins changed lose their wiring and are routed again
on M2 to M4 in a session of their own, read from the DEF, where every other
net is held as special wiring, clock nets first, so that the router can move
none of them. A held signal net that stands in the way of a new pin is
released and routed again with them, and a clock net never is. Every new via
onto a cell's M1 pin must keep its M1 enclosure inside the pin, because an
overhang changes the M1 mask: an overhanging via's cut is blocked and its net
routed again, and where the blocks leave the pin with no access, the held
signal nets with M2 wiring within 0.3 um are released. In B 1.3 that took one
spare's output and released 15 nets, so 151 nets were routed. Their wiring is
then spliced into the patched layout. No clock wire moves, and the clock
arrival at every sink at FF is within 0.27 ps of the base's.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - base 1.3
     - B 1.3
     - B 1.2
   * - C0, request register to the bank pins
     - 539.5 ps
     - 396.5 ps
     - 404.1 ps
   * - C0, request register through the grant into the lane
     - 312.7 ps
     - 172.5 ps
     - 231.8 ps
   * - C0 slack taken by the mask
     -
     - 143.0 and 140.2 ps
     - 157.4 and 122.3 ps
   * - cells added or moved
     -
     - none (60 spares wired)
     - none (60 spares wired)

The mask built from spares takes at most 143.0 ps of C0, within the 210 ps
reserve, with its gates up to 8.8 um from their slots. The figures are from
the routed clusters of release 1.3 (run r13) with their extracted
wires. The netlist after the ECO is proved equal to the changed RTL. A check
of its own compares macros, supply wires, pins, outline and every cell's
place with the base, and allows no cell to be added, moved, resized or
removed.

The B stepping's GDS differs from the base's on M2 to M6 and V1 to V5 only
(the mask list in its hand-off). New wires are drawn on M2 to M4, and M5, M6,
V4 and V5 change only where the old wiring of four changed nets is taken out
(seven in B 1.2).

1 GHz speed grade
-----------------

The 1 GHz speed grade is the B stepping's function at a shorter ``ck_core``
period: the base RTL with the B patch, implemented as a full-layer base with
``ck_core`` at 1.0 ns, in the same slot of the chip and with the same ports,
modes, die and pins. Everything else is as for the 800 MHz steppings: setup at
SS and hold at SS and FF, 35 ps setup and 10 ps hold uncertainty on
``ck_core``, 300 ps setup uncertainty on ``ck_reg`` at 100 MHz, 5% OCV, scan
shift at 100 MHz, stream budgets of 500 ps in and 550 ps out and the register
port at 4 ns each way on ``ck_reg``. Its levels are ``tte_cluster_1g`` and
``lazulite_tte_1g``, and it has its own constraints, settings and sign-off
configurations. The 800 MHz steppings read none of them (DR-38).

Its RTL is the base RTL, then the B patch, then a patch of the grade's own
where a timing report calls for one. The trial at 1.0 ns called for none
(run r14), so the node loop keeps its four cycles and the throughput its
figure. The B mask is synthesized with the arbiters, so the grade holds no
C0 reserve for a mask built from spares (DR-39).

Budgets
~~~~~~~

Every budget of the 800 MHz steppings that follows from the period is
derived again for 1.0 ns (DR-41). The rest stand as they are.

.. list-table::
   :header-rows: 1

   * - budget
     - 800 MHz
     - 1 GHz grade
   * - boundary path: top, cluster, kept, spare
     - 600, 300, 300, 50 ps
     - 450, 250, 250, 50 ps
   * - cluster port delay outside, func and shift
     - 950 ps
     - 750 ps
   * - cluster scan ports in shift mode
     - 2,000 ps
     - 2,000 ps
   * - clock check, boundary pair (kept part)
     - 300 ps
     - 250 ps
   * - clock check, skew inside a level
     - 265 ps
     - 215 ps
   * - lane-to-bank path (floorplan check)
     - 110 um
     - 100 um
   * - C0 setup reserve
     - 210 ps
     - none (setup slack only)
   * - crossing and reset bound (``set_max_delay``)
     - 1,250 ps
     - 1,000 ps

*Boundary split.* A boundary path runs from a register in one level to a
register in the other. The kept part covers the 35 ps setup uncertainty, the
5% OCV on the two trees below their common point (about 30 ps at the grade's
latencies) and the difference between the cluster's registers and the band's.
Release 1.3 used at most 87.7 ps of its 300, so 250 still leaves about 160 ps.
In the trial the cluster's inputs used 98 ps of their 250 and its outputs
116 ps, and the band stages met with more than 660 ps to spare at ideal
clocks. The cluster's ports therefore get 750 ps outside in both modes, and
the clock check holds each boundary to 250 ps and each level's skew to 250 ps
less the uncertainty.

*Lane-to-bank paths.* C0 crosses the channel with the most logic. At SS,
1,000 ps less 35 ps of uncertainty, 63 ps of register launch, 50 ps of SRAM
address setup and about 420 ps of mask, arbiter and address mux leaves about
430 ps, and 410 ps after 5% OCV. With half of it kept for the clock tree, the
hold buffers on the SRAM inputs and detours, a path may spend about 205 ps
on wire and repeaters, which at up to 1.9 ps/um allows 108 um. The floorplan
check holds every lane-to-bank path to 100 um, about 10 um over the grade's
longest (90.2 um at placement), so that a lane or a bank that drifts outward
is caught before the loop runs short.

*C0 with the mask in the RTL.* The trial's worst C0 paths at placement, SS,
ideal clocks:

.. list-table::
   :header-rows: 1

   * - part
     - request to the bank pins
     - request through the grant into a lane
   * - request register, clock to output
     - 63.0 ps
     - 60.9 ps
   * - B mask and its wire to the arbiter
     - 101.7 ps
     - 70.2 ps
   * - arbiter and grant
     - 336.2 ps
     - 321.6 ps
   * - address mux and wire to the pin, or grant return into the lane
     - 74.3 ps
     - 303.7 ps
   * - setup (SRAM or register)
     - 50.0 ps
     - 44.1 ps
   * - uncertainty
     - 35 ps
     - 35 ps
   * - slack
     - 326.4 ps
     - 164.5 ps

The grade's C0 check asks only for setup slack at SS on the routed cluster.

Threshold voltage plan
~~~~~~~~~~~~~~~~~~~~~~

The plan of the 800 MHz steppings carries over: LVT registers, SLVT clock
trees and boundary delay buffers, and SLVT logic where synthesis or repair
takes it. The repair stops at the 20 ps setup margin, so SLVT goes only where
a path needs it.

Floorplan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.3's die at both levels (DR-37). Its settings fix the
cluster's core at 89.424 x 103.68 um, where the steppings' floorplan script
sizes it from the synthesized cells, and the top region at 96.282 um, which
the steppings' top keeps as well.
The grade's cells then start at 46.2% of the cluster's core left after the
banks (46 +/- 1) and 45.0% of the top region (45 +/- 1, at most 50).

The grade's cluster grid is the cluster's own and drops 0.56% at the grade's
power. The top draws about a quarter more current than at 800 MHz, where its
grid dropped 1.82% of the 2% allowed, so the grade's top has its M8 and M9
straps at 10.8 um instead of 21.6 um. They carry no signals, and the M9
straps stay at the 800 MHz positions with one more between each pair, so a
grid that reaches the 800 MHz straps reaches a subset of the grade's.

Clock trees and hold
~~~~~~~~~~~~~~~~~~~~

The top balances each cluster's ``ck_core`` pin at FF as the 800 MHz
steppings do, but to targets of its own. Each pin's target is the routed
mean that is wanted (5 ps) plus that pin's own difference between the
estimate and its routed mean, measured on the grade's routed top of release
1.4 and written to the grade's settings by ``make
grade-1g-boundary-targets``. The hold
uncertainty (10 ps), the 5% OCV and the 5 ps repair margin are those of the
800 MHz steppings.

As built
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure at 1.0 ns
     - cluster
     - top
   * - setup at SS
     - +36.0 ps
     - +61.0 ps (+24.5 ps flat across the hierarchy)
   * - hold at FF
     - +3.5 ps
     - +2.5 ps (+6.1 ps flat)
   * - C0, to the bank pins and through the grant
     - +240.1, +142.7 ps
     -
   * - cluster pins' mean pair difference at FF
     -
     - +7.1 to +14.7 ps (aimed at +5 ps)
   * - static IR drop, VDD and VSS
     - 0.55%, 0.56%
     - 1.04%, 1.21%
   * - SLVT share
     - 1.11%
     - 1.07% of the whole block
   * - power on the workload at TT
     - 43.9 mW
     - 205.1 mW for the block
   * - cycles per sample at 4 lanes
     -
     - 74.88

The figures are from the grade's sign-off runs (run r15). Its flat SS
setup slack lets the layouts run to about 1.02 GHz at SS.
