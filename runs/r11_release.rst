r11: release 1.1, scan chains stitched again by clock leaf
===========================================================

Release 1.0 (run r10) spent 15% of each cluster's cells on hold repair: 2,860
hold delay cells (``HB1`` to ``HB4``) in 18,949 cells, of which 2,439 ended at
a scan flop's scan input. Release 1.1 removes them at their cause and hands
off both steppings again. The RTL is unchanged.

Cause
-----

A new report, ``make scan-hold-report-LEVEL`` (``HOLD_REPORT_STAGE`` picks
the stage), sorts every hold delay cell by the end points behind it, passing
through buffers and other hold cells, and breaks down the worst hold path of
each scan input that such cells feed. It was run on release 1.0 rebuilt from
its own commit, in both modes at SS and FF. The cluster's final netlist at
FF in ``func``::

    hold_cells 2860
    end_point "scan input"        2439
    end_point "flop data input"    164
    end_point "logic"              151
    end_point "macro or block pin"   101
    end_point "mixed"                5
    scan_inputs_behind_hold_cells 1979
    scan_inputs_on_the_same_leaf_as_their_launch 0 of 1979
    skew                       min   10.08 median   17.36 mean   17.50 max   25.07 ps
    clock_to_q                 min    0.00 median   30.68 mean   31.88 max   49.65 ps
    hold_time                  min    5.89 median    7.38 mean    7.38 max    9.28 ps
    slack_without_hold_cells   min  -36.00 median    1.97 mean    2.05 max   17.62 ps

and a sample of its scan inputs (capture pin, launch leaf, capture leaf,
capture minus launch clock arrival, clock-to-QN, library hold time, hold
cells and their delay, slack, slack less their delay, in ps; the registers'
name suffixes are left out)::

    g_bank[0].u_arbiter/after_last[0]/SI  clkbuf_leaf_3__05693_   clkbuf_leaf_24_ck_core  19.63 31.79 7.43 2 22.86 21.68 -1.18
    g_lane[0].u_lane.features[191]/SI     clkbuf_leaf_2__05699_   clkbuf_leaf_2__05695_   17.83 30.76 7.32 1 15.26 15.06 -0.20
    g_lane[0].u_lane.next_tree[6]/SI      clkbuf_leaf_18_ck_core  clkbuf_leaf_6__05694_   18.73 30.34 8.04 1 12.84 10.50 -2.34
    g_lane[1].u_lane.c3_pair[20]/SI       clkbuf_leaf_4__05691_   clkbuf_leaf_0__05693_   21.37 31.04 7.53 3 32.96 29.19 -3.77
    g_lane[1].u_lane.features[171]/SI     clkbuf_leaf_0__05697_   clkbuf_leaf_0__05698_   17.14 29.71 7.28 1 12.49 15.27  2.78
    g_lane[2].u_lane.c1_bank[7]/SI        clkbuf_leaf_1__05694_   clkbuf_leaf_3__05692_   16.06 34.11 7.91 1 14.13 18.37  4.24

Every scan input behind a hold cell is launched from a flop on another leaf,
and its clock arrives 10 to 25 ps later than the launching flop's. With a
clock-to-QN of about 31 ps, a library hold time of about 7 ps and the 10 ps
hold uncertainty, such a shift path keeps about 2 ps of slack, under the
5 ps margin that the repair keeps, so it gets one hold cell of 12 to 15 ps.
The last column subtracts the hold cells' own delay from the slack and
leaves their wires in, so it is an estimate.

FF drives the repair. At SS the same paths keep a median of 19.4 ps without
their hold cells, above the margin. The two modes give the same figures,
because a scan input's hold check is a check of the flop's library view that
no condition on ``scan_en`` switches off, and both modes clock it from the
same edge with the same uncertainty. The flow repairs with the ``func``
constraints, so ``func`` at FF placed every cell, and the ``shift`` mode
would have needed the same ones.

The top's final netlist held 2,136 hold cells: 623 at scan inputs (540
inputs), 657 at flop data inputs, 509 in logic, 299 at macro or block pins,
9 at output ports and 39 mixed. Its scan inputs behind hold cells show the
same pattern, with a median of 32.5 ps between the leaves, so the top was
stitched again too.

Fix
---

The clock-tree stage now stitches each clock's chains again right after the
tree is built and before any repair (``flow/lib/scan_restitch.tcl``). Each
flop's leaf is the driver of its clock pin. The leaves are taken latest
first, so that a step between leaves goes to a clock that arrives no later.
Leaves that arrive within 3 ps of the first leaf of a window are visited by
location, and so are the flops of each leaf. The order is then cut into the
clock's chains in equal parts, so chain membership by clock and the balance
of lengths stay. Each chain starts at the flop nearest its entry and ends on
the flop nearest its scan output port among those with a synchronous reset
that is no synchronizer's first stage. The first stitch, by location after
the first placement, stays, so that placement sees the scan nets.

The first attempt had two faults. The placement stage's repair had moved a
functional load onto the net that the old scan output buffer drives, which
carries the old last flop's value, so driving that buffer from the new last
flop broke lane 0's bank-3 requests.
The B stepping's equivalence proof and the sign-off command's equivalence
check both failed on it. Each restitched chain now reaches its scan output
port through a new buffer, and the old drivers stay wherever a load remains.
The tree stage's netlist is now proved equal to the RTL in ``make check``.
At the top, the same repair had put four inverters between cluster 3's scan
output and the first top flop, where the restitch stopped with an error. It
now follows inverters as well as buffers from a chain's entry.

Every stage now fails on a cell whose outputs drive nothing, and
``tests/flow_cases/unloaded_hold_cell.tcl`` shows the check failing::

    check: 3_2_place cell without a load, case_unloaded_hold (HB1xp67_ASAP7_75t_L)
    Error: check_case.tcl, 18 1 of 16081 cells drive no load after 3_2_place

On its first run the check also found a tie cell that the 1.0 stitch left in
each cluster with no load, which the first stitch now removes.

The restitch reports, for the base::

    scan restitch: scan_in[0] to scan_out[0] on ck_core, 2551 flops, 0 blocks, 55 leaf crossings, 4828 um between flops, longest step 55.9 um
    scan restitch: scan_in[1] to scan_out[1] on ck_core, 2551 flops, 0 blocks, 58 leaf crossings, 4591 um between flops, longest step 115.9 um
    scan restitch: ck_core has 111 leaves in 3 windows of 3.0 ps
    scan restitch: 6 buffers, inverters and tie cells of the old chains removed
    ...
    scan restitch: scan_in[0] to scan_out[0] on ck_core, 3104 flops, 4 blocks, 71 leaf crossings, 6000 um between flops, longest step 294.5 um
    scan restitch: scan_in[1] to scan_out[1] on ck_core, 3105 flops, 4 blocks, 70 leaf crossings, 6935 um between flops, longest step 489.8 um
    scan restitch: ck_core has 138 leaves in 10 windows of 3.0 ps
    scan restitch: scan_in[2] to scan_out[2] on ck_reg, 89 flops, 0 blocks, 5 leaf crossings, 407 um between flops, longest step 74.7 um
    scan restitch: 240 buffers, inverters and tie cells of the old chains removed

Each hand-off folder now holds a chain description, ``LEVEL.scan``, written
from the final netlist by ``scripts/scan_chains.py``. The scan shift check
reads it, holds its own trace of the netlist against it cell by cell, and
takes the expected length and inversion from it. Five bad inputs in
``tests/scan_chains`` fail as expected. The description shows each
``ck_core`` chain running through clusters 0 to 3 and then the top's flops,
which the 1.0 specification and integration notes gave the other way round.
Both are corrected.

Result
------

Hold cells by end point in the final netlists, at FF in ``func``:

.. list-table::
   :header-rows: 1

   * - end point
     - cluster r10
     - cluster r11
     - top r10
     - top r11
   * - scan input
     - 2,439
     - 87
     - 623
     - 28
   * - flop data input
     - 164
     - 518
     - 657
     - 383
   * - logic
     - 151
     - 114
     - 509
     - 246
   * - macro or block pin
     - 101
     - 70
     - 299
     - 106
   * - output port
     - 0
     - 0
     - 9
     - 27
   * - mixed
     - 5
     - 13
     - 39
     - 25
   * - all
     - 2,860
     - 802
     - 2,136
     - 815

The cluster's scan inputs keep 87 hold cells, 3.6% of r10's 2,439 and well
under the target of 487. They sit at the steps between leaves whose clocks
differ most. The cells at flop data inputs rose from 164 to 518. Those
paths are functional, and their count moves with the placement: a build of
the same flow with the tie cell removed but without the restitch, which
shifts the placement slightly, had 367 of them (and 2,858 at scan inputs).

The top's stream inputs needed one more change. The first whole sign-off
run of the restitched top failed hold at FF on two of them::

    fail hold/func/FF: -0.001027 ns (at least 0), s_axis_tvalid to u_stream_in.main_valid$_DFFE_PP_/D; 2 of 13559 endpoints miss, by 0.001323 ns in all

The layout tool timed the same path at +4.6 ps. Its clock arrivals at FF
come out lower than the sign-off timer's (241.8 against 251.1 ps at the
capture flop), and an input is timed against a reference pin on another
branch of the tree, so the gap does not cancel as it does between
registers. The last hold repair, on the routed wires, now asks the top's
stream inputs for 10 ps more margin (``PORT_HOLD_MARGIN``). That cost 169
cells, and the sign-off timer then gave the top +7.8 ps of hold. Applying the
margin from the clock-tree stage on cost 403 cells and was taken back.

Cells, area and power, from the sign-off runs of r10 and r11 (power on the
workload at TT; the top's own figure leaves the clusters out):

.. list-table::
   :header-rows: 1

   * - figure
     - cluster r10
     - cluster r11
     - top r10
     - top r11
   * - cells in the final netlist
     - 18,949
     - 16,810
     - 25,338
     - 23,799
   * - cell area
     - 3,218.1 um2
     - 3,090.0 um2
     - 3,991.6 um2
     - 3,914.9 um2
   * - hold delay cells
     - 2,860
     - 802
     - 2,136
     - 815
   * - leakage at TT
     - 1.066 mW
     - 1.065 mW
     - 0.423 mW
     - 0.424 mW
   * - power on the workload at TT
     - 35.45 mW
     - 35.40 mW
     - 23.69 mW own, 165.49 mW in all
     - 23.70 mW own, 165.29 mW in all

The whole block falls from 101,134 to 91,039 cells (10.0%). Power hardly
moves: the hold cells are small LVT cells, which leak about 0.5 nW each at TT
and load their nets lightly. The block's power is mostly the SRAM macros'
(156 of 165 mW).

Every target of the specification, with r10's value beside r11's (hold and
setup slack by the sign-off timer, with the specification's uncertainty and
5% OCV; flat figures by the project's flat timing):

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r10
     - r11
   * - ``ck_core`` setup at SS, cluster, top, flat
     - not negative
     - +83.5, +351.5, +100.6 ps
     - +86.4, +390.8, +99.3 ps
   * - hold at SS and FF, cluster, top, flat (worst, at FF)
     - not negative
     - +5.8, +6.6, +5.9 ps
     - +8.8, +7.8, +6.9 ps
   * - C0 setup at SS, to the bank pins and through the grant
     - at least 100 ps
     - 547.5, 335.0 ps
     - 561.6, 345.5 ps
   * - clock skew inside a level
     - at most 265 ps
     - at most 68.1 ps
     - at most 71.4 ps
   * - boundary clock arrival, with uncertainty and OCV
     - at most 300 ps
     - at most 77.4 ps
     - at most 79.8 ps
   * - static IR drop, cluster, top
     - 1%, 2%
     - 0.45%, 1.82%
     - 0.45%, 1.82%
   * - SLVT share, cluster, whole block
     - at most 32%
     - 1.42%, 1.35%
     - 1.65%, 1.61%
   * - channels between clusters
     - at most 12 um
     - 10.08 um
     - 10.08 um
   * - cluster starting utilization
     - 46%
     - 46.0%
     - 46.0%
   * - outline, cluster and top
     - 10,130 and 64,650 um2
     - 10,124.4 and 64,634 um2
     - 10,124.4 and 64,634 um2
   * - sustained rate, base and B stepping
     - at most 80 cycles per sample
     - 74.37, 74.88
     - 74.37, 74.88

The SLVT share rose because the hold cells that went were LVT. The top's
skew and boundary figures moved with its clock tree, which the new cluster
views changed a little.

The B stepping 1.1 is the ECO of r08 applied to the 1.1 base. It added 60
cells and moved 20 (80 of the 300 allowed), its frozen-parts check passed
against the 1.1 base, and its netlist was proved equal to the changed RTL.
Its mask took 108.6 ps from the request-to-bank path and 112.0 ps from the
grant return, more than the 100 ps reserve, and left 453.0 and 233.5 ps.

Release run
-----------

A clean checkout of commit ec708ed then ran ``make signoff`` and ``make
b-stepping-signoff`` at the release bars. ``make signoff`` took 51 minutes
and ended::

    SIGNOFF PASS tte_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and every own check passed

``make b-stepping-signoff`` then took 54 minutes and ended::

    SIGNOFF PASS tte_cluster_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lazulite_tte_b: 31 passed; not applicable: antenna, rebuilt, faults
    eco: B stepping signed off

The top-level testbench alone caught 29 of the cluster's 30 drawn mutants,
28 of the top's, 28 of the B cluster's and 27 of the B top's, and 18 of 20
in control logic at every level, with the same survivors as in r10. The
record check passed at every level, and every own check passed on both
steppings' final netlists, the B stepping's frozen-parts check against the
1.1 base among them. The final DEFs of both levels have the same checksums
as the builds measured above. The B top's power, which needs the B
cluster's own whole run, was recorded afterwards from this run (165.31 mW).

Release 1.0 stays buildable from its own commit: a checkout of e4e2d5e
(release 1.0 with its documents) rebuilt both levels to the 1.0 databases,
2,860 hold cells and 18,949 cells in the cluster, on which the cause above
was measured.

What went unchecked
-------------------

- The hold report times paths in the layout tool, not in the sign-off
  timer, and its slack without hold cells subtracts their delay and leaves
  their wires in, so it is an estimate.
- The chain description and the scan shift check read the netlist with the
  same parser and tracer. The simulation checks each chain's length and
  inversion on its own, but the order of cells only by that trace.
- The restitch orders leaves by their mean arrival at SS in the tree
  stage's estimate, not by the hold slack of each step, and it does not
  shorten the longest steps between leaves (up to 116 um in the cluster and
  490 um at the top). 69 steps in the cluster still need a hold cell.
- The cells at flop data inputs rose in the cluster (164 to 518) and fell at
  the top (657 to 383). Both are functional paths, whose count moves with
  the placement. They were not worked on.
- The stream inputs' extra hold margin covers the gap between the layout
  tool's and the sign-off timer's clock arrivals at FF that the failing path
  showed (about 6 ps on that path). Its size is a margin, not a derived
  bound.
- ``make check`` proves the clock-tree stage's netlist equal to the RTL for
  the cluster only. The top's passed ``make equiv-cts-lazulite_tte`` on the
  build of this run, and the sign-off command proves both levels' final
  netlists.
- The B-stepping mask now takes up to 112.0 ps of C0 slack, more than the
  100 ps reserve that the base keeps, so the reserve alone would no longer
  guarantee that the B stepping closes.
- Power falls by only 0.2 mW in the whole block, well inside the
  uncertainty of the SRAM figures on which most of it rests.
