r15: release 1.5, two mends of the top's RTL
============================================

Two faults of the top's RTL were reported from the block's ports, in both
800 MHz steppings and in the 1 GHz grade, which all run the same top RTL.
The clusters are not involved. This run mends both, lays the top out again
in every configuration that holds it, proves each netlist equal to its RTL,
and signs all six configurations off again at the same limits.

The faults and their mends
--------------------------

**An answered register request served again.** The register front end
returns to ``IDLE`` on a ``ck_reg`` reset, and ``IDLE`` served any raised
request once the synchronizers had settled. Nothing that survived the reset
recorded that the raised request had already been answered. With
``reg_req`` held after ``reg_ack``, a reset pulse of any width from 4 ps to
two cycles gave a second ``reg_ack``, and a write of 1 to ``ERRORS`` was
performed again, clearing an error that had been set after the first clear.
The front end now keeps a mark in a flop without reset, set while ``reg_ack``
is 1 and cleared whenever ``reg_req`` is 0, and ``IDLE`` serves only while it
is clear. The clear takes priority over the set, so the mark is gone before
``reg_ack`` falls, and a controller that raises its next request as soon as
it sees ``reg_ack`` at 0 is served. After power-up the mark is unknown until
``reg_req`` has been 0 at an edge, which the integration notes now ask for.

**A node image header held back by a full result queue.** The stream input
registered ``s_axis_tready`` as ``~spare_next & ~(expect_next &
engine_full)``, and ``engine_full`` includes ``results_full``. So every
header waited at the port while the queue was full, and the decision by type
at the header (room for a sample, an empty engine for a node image, nothing
for a bad header) was never reached. A path from ``s_axis_tdata`` to
``s_axis_tready`` cannot be timed within the stream budgets, so the port
cannot tell the types apart. The port now closes only on a full skid buffer:
a header of any type and at most one beat behind it are taken, and a sample
header then waits in the buffer for room in the engine and the queue, as a
node image header behind samples already did.

Tests
-----

Each new check was run against the previous RTL, where it fails, and against
the mended RTL, where it passes, in the top-level testbench and in the unit
benches:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - previous RTL
   * - ``test=reset_reg``
     - an answered read of ``ID`` under a reset: no second ``reg_ack`` in 40
       edges, then a new request is served
     - ``reg_ack is 1 8 ck_reg edges after rst_reg_n rose``
   * - ``test=reset_reg``
     - the reported case, with 4 ps and 2.1-cycle pulses: ``ERRORS`` reads
       ``0x1`` and ``DROPPED`` counts both packets
     - ``0x124 reads 00000000, expected 00000001``
   * - ``test=reset_reg``
     - a write still waiting for its answer under the same pulses is served
       once after the release
     - passes, as it must
   * - ``test=backpressure``
     - with 128 results waiting, a 100-word node image, a garbage and a
       restoring image, a bad marker, a bad type and an image out of range
       are all taken within 5,000 cycles
     - ``0 of 101 beats taken in 5000 cycles with 128 results waiting``
   * - ``test=backpressure``
     - a sample header takes at most one beat behind it, keeps
       ``STATUS`` at ``0x00000002`` and waits until one result leaves; the
       samples afterwards run on the image written at the full queue
     - passes
   * - unit benches ``top_reset_seq_tb``, ``top_stream_in_tb``
     - the same rules at the units
     - both fail

Sixteen hand-made mutants of the mended lines (the mark never set, cleared
by the reset, cleared by the registered request, the guard removed from
either branch, the ready term with ``results_full`` or ``engine_full`` put
back, and more) were each caught by the new checks, nine of which the
previous testbench missed. The sign-off command's mutant check draws its
own: at the top 28 of 30 caught (93.3%, bar 85%) and 18 of 20 control mutants
(90%, bar 70%), and in the cluster 29 of 30 and 18 of 20. Its survivors are
those that the README lists already: a clock gate's scan enable, a
compare-stage valid bit's reset value, the walk-error class test and a bank
arbiter's round at the top, and a clock gate's scan enable, the picker's
ready term and a bank's RAM enable in the cluster.

Layout
------

The clusters are unchanged, and their layouts rebuild byte for byte: the
final DEF and database of the base cluster, the B stepping's ECO and the
grade's cluster match those built at the start of this run from commit
85c66da, the last commit of release 1.4, and so do all 15 files of the base
cluster's hand-off folder. Only the top is laid out again, once for both
800 MHz steppings (the B stepping's top is the base's) and once for the
grade. Three causes came up on the way, each found on the sign-off
command's own report and mended in the flow:

.. list-table::
   :header-rows: 1

   * - build
     - finding
     - cause
     - fix
   * - first top, 800 MHz
     - ``electrical`` fails: 18 pins over the 0.32 ns slew limit at SS,
       worst ``rebuffer41/A`` 0.387 ns, all behind the first ``scan_en``
       buffer
     - setup repair at global route sizes every cell for slack and area,
       and with ``scan_en`` held at 0 by the functional constraints it
       sized that buffer from BUFx12f down to BUFx2, which then drove 17
       BUFx12f
     - the top runs the electrical repair once more with the case analysis
       on ``scan_en`` lifted (worst slew then 0.276 ns); the cluster leaves
       the step off and rebuilds unchanged
   * - second top, 800 MHz
     - die 515.808 um wide, one site pair narrower than release 1.3's
       515.916 um
     - the floorplan sized the top region from the synthesized cells, which
       the mends changed
     - the top keeps the released region of 96.282 um, as the grade does;
       its die and the PINS section of its DEF are then identical to
       release 1.4's rebuilt from 85c66da
   * - third top, 800 MHz
     - ``slack`` fails: hold -2.7 ps at FF on nine paths from
       ``u_cluster0/res_sum`` to ``u_band0``, where the flow read at least
       +5.0 ps
     - with one target for every pin, aimed 7 ps late on the placement
       estimate, clusters 0 and 1 landed routed at -6.9 and -8.5 ps, their
       estimate 14.0 and 13.3 ps off the routed wires
     - each pin gets its own target, measured on that build's routed wires
       as the grade's are (``make boundary-targets``, aim 7 ps)

The fourth top's pins landed at +13.1, +10.3, +6.5 and +6.5 ps at FF, the
first two above their aim by the resolution of one delay buffer. The clock
check's boundary pairs:

.. list-table::
   :header-rows: 1

   * - boundary
     - pairs
     - mean, FF (ps)
     - widest, FF (ps)
     - mean, SS (ps)
     - used of 300 ps
   * - u_band0-u_cluster0
     - 123
     - +13.1
     - +18.1
     - +27.9
     - 90.5
   * - u_band1-u_cluster1
     - 123
     - +10.3
     - +22.8
     - +21.1
     - 96.2
   * - u_band2-u_cluster2
     - 123
     - +6.5
     - +14.9
     - +15.1
     - 75.5
   * - u_band3-u_cluster3
     - 123
     - +6.5
     - +8.5
     - -6.2
     - 62.0

The grade's top took the first fix and its own targets of release 1.4, and
was laid out once. Its sign-off setup slack is +61.0 ps at SS, against
+140.6 ps in release 1.4, on the same class of path: ``s_axis_tvalid`` to
``u_stream_in.spare_data[43]``, whose last 82 ps are two hold delay cells
on the register's D pin, which the ``s_axis_tdata`` input beside it needs
at FF. The path met, so the layout stands.

The new layouts move recorded figures beyond the sign-off command's 2%: the
base top's wire length (258,930 against 247,399 um) and the grade top's
setup slack (+61.0 against +140.6 ps at 1.0 ns). A release run started at
commit 1c704b2 stopped on that record check after every other check of the
base top had passed, and was dropped. The rows of the three tops were then
renewed: ``lazulite_tte_1g`` by a whole ``--record`` run, which ended in
``SIGNOFF PASS``, and ``lazulite_tte`` and ``lazulite_tte_b`` by
``--record`` runs of the groups that carry recorded figures (bench, size,
placement, routing, slack, constrained, exceptions, goals). Their power rows
were not renewed and stand from release 1.3, since the top's power check
reads the cluster's sign-off report, which those runs did not have. The
cluster rows stand, since the cluster layouts are unchanged. The synthesized,
placed, tree-stage and final netlists of the 800 MHz top were proved equal
to the RTL on the fourth top before the release run.

Release run
-----------

Commit d0d8bf0 was checked out twice, outside the project's folder. One
checkout ran ``make signoff`` and then ``make b-stepping-signoff``, the other
``make grade-1g-signoff``, at the same time, with a wrapper of the sign-off
command that let one top-level run and one cluster run go at a time. Every
run judged at the release bars (``--release``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup SS / hold FF (ps)
   * - tte_cluster
     - ``SIGNOFF PASS tte_cluster: 28 passed``
     - +88.3 / +5.1 at 1.25 ns
   * - lazulite_tte
     - ``SIGNOFF PASS lazulite_tte: 29 passed``
     - +423.9 / +1.4
   * - tte_cluster_b
     - ``SIGNOFF PASS tte_cluster_b: 29 passed``
     - +88.3 / +5.1
   * - lazulite_tte_b
     - ``SIGNOFF PASS lazulite_tte_b: 30 passed``
     - +423.9 / +1.4
   * - tte_cluster_1g
     - ``SIGNOFF PASS tte_cluster_1g: 28 passed``
     - +36.0 / +3.5 at 1.0 ns
   * - lazulite_tte_1g
     - ``SIGNOFF PASS lazulite_tte_1g: 29 passed``
     - +61.0 / +2.5

The ``lock`` group was not applicable in these checkouts (``there is no
../shared/lock``); a lock-only run of each configuration inside the
project's folder passed. ``make signoff`` stopped at the floorplan check,
after both sign-off runs, the scan, reset and threshold checks, flat timing,
the clock check and the C0 check had passed:

::

  check_floorplan: FAIL scan chains: 3 chains of [0, 3104, 90] flops, 6298 scan flops;
  chains of one clock differ by over 2%; broken: scan_in[0]; 3104 off every chain

Placement's repair had driven ``u_cluster0/scan_in[0]`` through an
``INVx1`` and a ``CKINVDCx20``, and the check's chain tracer passed signals
only through cells named ``BUF``, ``INV`` and ``HB``. The chain is whole:
the scan shift simulation of the final netlist traces its 13,308 cells and
shifts them with no wrong bit. Commit 1847c9d lets the tracer pass ``CKINV``
cells. The same checkout, moved to it, ran the floorplan check, the hold
census and both input hold gap checks, the rest of ``make signoff``, which
passed; its bad inputs still fail. ``make b-stepping-signoff`` does not run that check, and the grade's
build passed it with the old tracer.

``make b-stepping-signoff`` then built the B stepping, wrote its hand-off
and signed its cluster off, but the sign-off command refused the B top's
out folder (``SIGNOFF ERROR: build/b_stepping/signoff/lazulite_tte holds
files that signoff did not write``). A sign-off run of the abandoned attempt
at 1c704b2, whose checkout had been removed and cloned again at the same
path, had written its report there as it ended. The folder was moved aside,
and the same checkout, at 1847c9d by then, ran the B top's sign-off at the
release bars and ``make b-stepping-checks``, the rest of the target. The grade's checkout ended ``make
grade-1g-signoff`` with every own check passed and its synthesized, placed,
tree-stage and final netlists proved equal to the grade's RTL, in 87 minutes.

The grade's census has 235 hold delay cells in the top (218 in release 1.4):
185 at the stream inputs, 21 at the register port and 25 on cluster-to-band
paths, which release 1.4's grade did not need and for which the 800 MHz
steppings' census bar is 0. Those 25 end points stood at +2.0 ps before
repair at worst, under the 5 ps margin. The census reports; it holds no
level to a bar, and the grade was not compared with the 800 MHz bars.

Continuous integration then found two faults of the project's own checks on
the placed top, which the release run, judging final netlists, had not met.
The case that hangs an unloaded cell named like a spare beside
``u_stream_in.spare_valid`` placed it unflipped in a flipped row, so the
grid's connectivity check stopped it before the unloaded-cell check; it now
copies the register's orientation (e13891c). The shared netlist tracer of
the chain description and the scan shift check stopped at the same
``CKINVDCx20`` in the placed netlist; it now passes ``CKINV`` cells with the
inversion counted (3e0b7c6). The final netlists' chain descriptions are
unchanged, since their chains hold no clock inverter: their bodies match
the hand-off's line for line.

Lines of the three tops' release reports (``report.json``, items of the
slack, ir, electrical and record groups):

::

  lazulite_tte: verdict PASS
    slack setup/func/SS pass: 0.42389 ns (at least 0), u_reg_core.results[0]$_DFFE_PP_/QN to u_reg_core.results[31]$_DFFE_PP_/D
    slack hold/func/FF pass: 0.001415 ns (at least 0), u_result_path.pair[15]$_DFF_P_/QN to u_result_path.g_fifo[2].u_fifo.sums[14][2]$_DFFE_PP_/SI
    ir drop/VDD pass: 1.6613 % (at most 2), 11.6 mV at u_cluster1 (259.224, 67.764)
    ir drop/VSS pass: 1.8163 % (at most 2), 12.7 mV at u_cluster3 (466.872, 67.38)
    electrical slew/func/SS pass: 0 pins over; worst u_reg_front.request_wdata[9]$_DFF_P_/D 0.2505 ns (at most 0.32)
    record setup_slack_ns pass: 0.42389, recorded as 0.42389 (within 0.025)
    record wire_length_um pass: 2.5893e+05, recorded as 2.5893e+05 (within 5.18e+03)
  lazulite_tte_b: verdict PASS
    slack setup/func/SS pass: 0.42389 ns (at least 0), u_reg_core.results[0]$_DFFE_PP_/QN to u_reg_core.results[31]$_DFFE_PP_/D
    slack hold/func/FF pass: 0.001415 ns (at least 0), u_result_path.pair[15]$_DFF_P_/QN to u_result_path.g_fifo[2].u_fifo.sums[14][2]$_DFFE_PP_/SI
    ir drop/VDD pass: 1.6616 % (at most 2), 11.6 mV at u_cluster1 (259.224, 67.764)
    ir drop/VSS pass: 1.8167 % (at most 2), 12.7 mV at u_cluster3 (466.872, 67.38)
    electrical slew/func/SS pass: 0 pins over; worst u_reg_front.request_wdata[9]$_DFF_P_/D 0.2505 ns (at most 0.32)
    record setup_slack_ns pass: 0.42389, recorded as 0.42389 (within 0.025)
    record wire_length_um pass: 2.5893e+05, recorded as 2.5893e+05 (within 5.18e+03)
  lazulite_tte_1g: verdict PASS
    slack setup/func/SS pass: 0.060955 ns (at least 0), s_axis_tvalid to u_stream_in.spare_data[43]$_DFFE_PP_/D
    slack hold/func/FF pass: 0.002525 ns (at least 0), u_cluster1/res_sum[27] to u_band1.res_sum_out[27]$_DFF_P_/D
    ir drop/VDD pass: 1.0369 % (at most 2), 7.26 mV at u_result_queue.u_ram.u_macro (10.52, 12.96)
    ir drop/VSS pass: 1.2104 % (at most 2), 8.47 mV at u_cluster3 (466.872, 67.38)
    electrical slew/func/SS pass: 0 pins over; worst u_tag_fifo.tags[126][0]$_DFFE_PP_/SE 0.2826 ns (at most 0.32)
    record setup_slack_ns pass: 0.060955, recorded as 0.060955 (within 0.02)
    record wire_length_um pass: 2.5305e+05, recorded as 2.5305e+05 (within 5.06e+03)


Before and after
----------------

The release 1.4 figures are run r13's for the 800 MHz top and run r14's
for the grade's top. Power is the sign-off command's, on the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - 800 MHz top, 1.4
     - 800 MHz top, 1.5
     - grade's top, 1.4
     - grade's top, 1.5
   * - cells in the final netlist
     - 24,064
     - 24,097
     - 24,525
     - 24,337
   * - cell area (um2)
     - 3,964.4
     - 3,971.6
     - 3,985.6
     - 3,971.3
   * - setup at SS, top and flat (ps)
     - +361.8, +81.0
     - +423.9, +81.0
     - +140.6, +44.1
     - +61.0, +24.5
   * - hold at FF, top and flat (ps)
     - +3.1, +5.0
     - +1.4, +0.4
     - +3.4, +5.1
     - +2.5, +6.1
   * - hold delay cells in the top
     - 167
     - 117
     - 218
     - 235
   * - wire length (um)
     - 247,399
     - 258,930
     - 256,341
     - 253,054
   * - static IR drop, VDD and VSS
     - 1.66%, 1.82%
     - 1.66%, 1.82%
     - 1.04%, 1.21%
     - 1.04%, 1.21%
   * - power of the whole block
     - 165.33 mW
     - 165.33 mW
     - 205.1 mW
     - 205.1 mW
   * - SLVT share of the whole block
     - 1.44%
     - 1.54%
     - 1.18%
     - 1.07%
   * - skew inside a level, most (ps)
     - 65.6
     - 73.0
     - 56.1
     - 59.1
   * - boundary arrival used, most (ps)
     - 87.7
     - 96.2
     - 93.3
     - 110.4

The workload's sustained rate is unchanged (74.37 and 74.88 cycles per
sample), and its latency moves by a fraction of a cycle (mean 5642.52 to
5642.82 cycles at the base): a sample header that waits at a full engine now
sits in the input buffer with one beat behind it, instead of at the port.

What was not checked
--------------------

- The sign-off record's power rows of the 800 MHz tops were not renewed and
  stand from release 1.3. The release run compared them within 2%
  (165.33 mW measured).
- ``make signoff`` was not run whole at 1847c9d; the checks after the
  floorplan check ran in the release checkout once the tracer was mended.
- The grade's pin targets were not measured again on its new top; its pins
  came out later than aimed (+7.1 to +14.7 ps at FF for +5 ps).
- The 800 MHz pins' targets come from one earlier build of this run, and the
  pins landed up to 6.1 ps above their aim.
- Why both tops' trees took BUFx8 for most buffers was not traced.
- The reset check starts with ``reg_req`` at 0, so the answered mark's
  unknown power-up state is not simulated under a request held through the
  power-up reset.
- The new checks run at the fixed seeds and clock phases of their runs.
