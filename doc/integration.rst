Lazulite-TTE integration notes
==============================

Lazulite-TTE is a hard block of 515.916 x 125.28 um in ASAP7. It is placed as
a strip between the audio DSP to the north and the application cores to the
south, with its long edges facing them. Every signal, clock and scan pin is on
the west edge, and the block obstructs every metal layer up to M9, so you
cannot route over it. The figures in these notes are read from the hand-off
views of release 1.5 (run r15), whose clusters' views are those of release
1.4, unchanged. Both steppings give the same figures unless a section says
otherwise.

The ports, packets, registers and reset behaviour are given in Lazulite-TTE
interface. The design, its targets and the derivation of its sizes are in
Lazulite-TTE specification.

Placing the block
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 515.916 x 125.28 um (64,634 um2), LEF class ``BLOCK``, origin at the
       south-west corner
   * - signal pins
     - 224, all on the west edge on M4, 0.024 um wide and 0.084 um deep, at
       a step of 0.384 um from y = 31.548 to 120.636 um
   * - pin order, south to north
     - ``m_axis_*``, ``scan_out``, ``scan_in``, ``scan_mode``, ``scan_en``,
       ``rst_core_n``, ``ck_core``, ``ck_reg``, ``rst_reg_n``, ``reg_*``,
       ``s_axis_*``
   * - routing layers used
     - signals on M2 to M7, and the power grid from the M1 and M2 rails up
       to straps on M9
   * - obstructions
     - the whole outline on M1 to M9
   * - layers free above the block
     - none of the routing layers. Only the pad layer above M9 is free.
   * - halo
     - none in the LEF. Keep your standard cells 3.0 um from the block's
       west edge and 1.08 um (four rows) from its north and south edges,
       which is the halo that the block keeps around its own macros.

The clock pins sit between gaps of about 2 um, with ``ck_core`` at
y = 62.652 um and ``ck_reg`` at y = 64.572 um. The results leave from the
south part of the edge (y = 31.5 to 56 um) and the samples arrive at its
north part (y = 96.4 to 120.6 um).

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its power pins are
the top straps of its grid, on M9.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - first centre
   * - ``VDD``
     - M9, vertical
     - 24
     - 1.6 um
     - 21.6 um
     - x = 8.96 um
   * - ``VSS``
     - M9, vertical
     - 24
     - 1.6 um
     - 21.6 um
     - x = 6.16 um

Each ``VSS`` strap lies 2.8 um west of its ``VDD`` strap, and all straps run
from y = 2.151 to 123.129 um. Connect your bumps or your top grid to every
strap from the pad layer. The block's static IR drop (0.45% in each
cluster and 1.82% in the top's grid, run r15) was measured with every M9
strap as a source, so the drop in your grid up to the straps comes on top and
must be budgeted by the SoC within the 3% of each rail.

Power on the testbench's workload is 165.3 mW at TT (run r15). Most of it is
the SRAM macros' power, taken from their views and the specification's fixed
figures (1.5 mW for each 128x64 and 3 mW for each 64x256 macro), which are
not characterized.

Clocks and resets
-----------------

You supply two clocks and two resets.

.. list-table::
   :header-rows: 1

   * - pin
     - what to supply
   * - ``ck_core``
     - 800 MHz in functional mode, 100 MHz in scan shift
   * - ``ck_reg``
     - 100 MHz, the register port's clock, asynchronous to ``ck_core``
   * - ``rst_core_n``
     - asynchronous, active low, any length
   * - ``rst_reg_n``
     - asynchronous, active low, any length

The block's clock trees start at the clock pins. The Liberty views give their
insertion delay as the clock-tree-path groups of each clock pin, so your clock
tree can balance to it.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay, rise (min to max)
     - clock to output
     - largest hold at a functional input
   * - ``ck_core``
     - SS
     - 285.2 to 399.4 ps
     - 407.4 to 515.5 ps
     - 284.7 ps (``s_axis_tvalid``)
   * - ``ck_core``
     - TT
     - 227.1 to 314.5 ps
     - 315.1 to 387.6 ps
     - 231.6 ps (``s_axis_tvalid``)
   * - ``ck_core``
     - FF
     - 196.0 to 268.9 ps
     - 264.3 to 318.7 ps
     - 202.7 ps (``s_axis_tvalid``)
   * - ``ck_reg``
     - SS
     - 72.3 to 80.4 ps
     - 181.5 to 288.3 ps
     - 56.5 ps (``reg_addr[8]``)

Clock to output and hold are the Liberty figures at the smallest slew and
load. The last column leaves out the scan inputs, of which only ``scan_en``
can need more hold (see Timing constraints). The hold needs at the stream
inputs are large because the block's ``ck_core`` tree is long and its input
paths are short. Balance your ``ck_core`` to the block's insertion delay, or
give those inputs the hold delay yourself. They are about 22 ps larger than
in release 1.4 (262.2 ps at SS), because the top's new ``ck_core`` tree is
longer. The block's input paths carry hold delay cells only up to its own
5 ps margin against the port budgets, which count from the registers' mean
clock arrival.

The two resets are independent, and you can assert and release them in any
order. Only the reset synchronizers reset without a clock, and every other
flop, the clusters included, resets on edges of its clock. You may stop
``ck_reg`` while no register access is open, and ``ck_core`` while the engine
is idle (``STATUS.busy`` is 0) and no access to a ``ck_core`` register is
open, but neither during a reset of its own domain. A ``ck_core`` reset lasts
until ``s_axis_tready`` rises. ``rst_core_n`` and ``rst_reg_n`` are timed only
by a maximum delay of one ``ck_core`` period to their synchronizers, with no
hold check.

The register port's record of an answered request has no reset. What
``reg_req`` must do during the first ``ck_reg`` reset after power-up or scan
test is given in Lazulite-TTE interface, Resets, row ``rst_reg_n``.

Cluster clock pins and hold delay cells
---------------------------------------

Each ``tte_cluster`` copy's own tree reaches the registers behind its ports
sooner than its latest sinks, the banks among them, and its Liberty views give
the latter as the clock-tree figure of ``ck_core``:

.. list-table::
   :header-rows: 1

   * - corner
     - ``ck_core`` pin to the port registers, mean (range)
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

The top's tree therefore delays each cluster pin with SLVT buffers at the
pin (``u_clusterN_clock_delay*``, dont_touch) until the cluster's port
registers and the band registers beside it meet at FF. If you time the
block flat, or rebuild the top, keep those buffers.

Hold delay cells (``HB1xp67`` to ``HB4xp67``) go only where an end point
misses the 5 ps repair margin, at SS or FF:

.. list-table::
   :header-rows: 1

   * - level
     - where
     - cells
   * - each cluster
     - command port inputs, result port, scan inputs, bank SRAM inputs
     - 102
   * - top
     - stream and register-port inputs, SRAM inputs, scan inputs
     - 117

Most serve the block's inputs, whose hold budgets count from the
registers' mean clock arrival. Each group of spare gates also holds one free
``HB1xp67``, which serves no end point.

Timing constraints
------------------

The hand-off constraints of each mode are the block's own, with every port
delay resolved to a number. Each port delay is given against a reference pin,
a register clock pin inside the block whose arrival is the mean arrival of
the clock's registers. The stream ports take 500 ps of input delay and 550 ps
of output delay on ``ck_core``, and the register port 4 ns each way on
``ck_reg``. The port drivers (``BUFx2_ASAP7_75t_L``) and a load of 10 fF on
each output are those of the block's sign-off.

The constraints load in a fresh OpenSTA session with the kit's slow views, the
SRAM views and the block's netlist, with no error or warning. Note that the
kit's sequential Liberty files put a ``when`` condition on the falling arc of
each ``ICG`` clock gate. With it, OpenSTA passes no rising edge through a
clock gate that is held open, so in scan shift every register behind a gate
goes untimed without a warning. Remove that condition in your run-time copy
of the view, as the block's own checks do.

``scan_en`` has a setup arc longer than the ``ck_core`` period (1,446.3 ps at
SS), and at SS it also needs the most hold of any input on ``ck_core``
(363.7 ps), and none on ``ck_reg``. Both modes' constraints hold it
constant, at 0 in ``func`` and at 1 in ``shift``. Hold it at 0 in functional
timing, and meet its arcs in your own scan timing where it changes between
shift and capture.

Streams and register port
-------------------------

Samples and node images arrive on ``s_axis`` and results leave on
``m_axis``. Both are 64-bit AXI4-Stream on ``ck_core``, without ``tkeep`` or
``tuser``. You must load every cluster with a whole node image before the
first sample, because node memory is not cleared by a reset and its contents
after power-up are unknown. The ``incomplete`` flags are unknown after
power-up as well, so ``STATUS`` 19:16 does not show which clusters still need
an image, and a sample sent before every cluster is loaded may be walked on
unknown node memory instead of being dropped. A node image that is cut off or
has the wrong length sets its cluster's flag, and samples are then dropped
with ``ERRORS.IMAGE`` until you send it again whole (see Lazulite-TTE
interface, Node image state).

The register port is a four-phase request/acknowledge handshake on
``ck_reg``, meant for the always-on controller. The controller raises
``reg_req`` with the address and data stable, and the block answers with
``reg_ack`` and either read data or ``reg_err``. The ``ck_reg`` registers
(``ID`` and ``RESET_STATUS``) answer while the engine is in reset, so the
controller can read ``RESET_STATUS`` to see when the engine is ready. ``ID``
also gives the lane count, which sets the throughput. The full protocol, the
register map and the error cases are in Lazulite-TTE interface, Registers.

Scan
----

Tie ``scan_en`` and ``scan_mode`` to 0 in functional mode. In scan shift both
are 1 and both clocks run at 100 MHz. Every stage of a chain inverts the data
that it shifts (see Lazulite-TTE specification, Scan).

Each ``ck_core`` chain of the top runs from its ``scan_in`` pin through the
same chain of clusters 0, 1, 2 and 3 in turn, and then through the top's own
flops to ``scan_out``. The integration notes of release 1.0 gave the top's
flops first, which was wrong.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - from input to output
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``ck_core``
     - 13,308 (2,551 in each cluster's chain 0, then 3,104 in the top)
     - not inverted
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``ck_core``
     - 13,308 (2,551 in each cluster's chain 1, then 3,104 in the top)
     - not inverted
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``ck_reg``
     - 90, all in the top
     - not inverted

The four reset synchronizer flops have asynchronous resets, which no ASAP7
scan flop has, so they are on no chain.

``LEVEL.scan`` in each hand-off folder lists every chain cell by cell in shift
order, so that you can map test patterns to cells. For each cell it gives the
instance, its cell type and whether the cell holds the complement of the bit
shifted in. At the top, lines mark where a chain enters and leaves each
cluster instance. The header of the file explains its fields.

Steppings
---------

Release 1.5 delivers both 800 MHz steppings and the 1 GHz speed grade of
the B stepping (see 1 GHz speed grade below), and its views replace those of
release 1.4. It corrects two faults of the top's RTL. A register request
that had been answered was served again after a ``ck_reg`` reset, and a node
image header waited at the port while the result queue was full (see the
Registers and the Samples and results sections of Lazulite-TTE interface).
The top is laid out again on all layers, on the same die and pins and with
the same LEF. The clusters are unchanged. Do not mix views of the releases.

The B stepping changes the bank arbitration inside each cluster (see
Lazulite-TTE specification, B stepping) and nothing at the top. Since
release 1.2 it is a metal-only ECO of the A stepping: it wires 60 of each cluster's
spare cells and adds, removes, moves or resizes no cell. The two steppings
therefore share every base layer, and the B stepping needs new masks for the
metal and via layers that ``LEVEL.masks`` in its hand-off lists (M2 to M6
and V1 to V5).

.. list-table::
   :header-rows: 1

   * - view
     - B stepping against the base
   * - LEF: outline, pins, obstructions, power straps
     - the same (the cluster's LEF lists its supply pins in another order)
   * - Liberty
     - within 0.16 ps in the cluster's arcs (the clock-tree path of
       ``ck_core`` at FF) and 0.14 ps in the top's (the setup of
       ``scan_in[1]`` at SS)
   * - top netlist, DEF and parasitics
     - identical, with the B stepping's clusters inside
   * - cluster netlist and DEF
     - the same cells in the same places, with 60 spare cells wired and 151
       nets routed again
   * - GDS
     - differs on M2 to M6 and V1 to V5, in the clusters only
   * - constraints
     - the cluster's ``ck_core`` reference pin differs, and nothing else.
       The top's are identical.
   * - scan chain description
     - the same chains, cell by cell, at both levels. Only the cluster
       netlist's checksum in the header differs.
   * - spare list
     - 60 of the cluster's spares are used

The SoC floorplan and grid therefore do not change between the steppings.
Software cannot tell them apart: ``ID`` reads the same value in both, and no
register holds the stepping. If your SoC must report it, record it in the
SoC's own revision or chip ID register, set for the GDS that you integrate.
Both steppings run the same software.

1 GHz speed grade
-----------------

Release 1.4 adds a speed grade of the B stepping that runs ``ck_core`` at
1 GHz (1.0 ns) in ``func``. It has the B stepping's function, ports, pins,
outline, modes and scan chains, and it fits the same slot of your floorplan.
Its layout is its own, built on all layers, so its views replace neither
stepping's. Take its hand-off folder, ``build/grade_1g/handoff/``, whole.

Everything else stays as for the 800 MHz steppings: the stream ports take
500 ps of input delay and 550 ps of output delay on ``ck_core``, the register
port 4 ns each way on ``ck_reg`` at 100 MHz, and scan shifts at 100 MHz. The
register handshake and the reset inputs are bounded at one ``ck_core`` period,
1,000 ps, in both modes (see Clocks and resets).

Cluster clock pins
~~~~~~~~~~~~~~~~~~

The grade's clusters reach the registers behind their ports as follows. The
top balances each cluster pin with SLVT delay buffers at FF, to targets
measured on the grade's routed wires of release 1.4 (see Lazulite-TTE
specification, 1 GHz speed grade).

.. list-table::
   :header-rows: 1

   * - corner
     - ``ck_core`` pin to the port registers, mean (range)
     - the view's latest clock-tree path, rise, over its input slews
   * - SS
     - 131.7 ps (129.1 to 140.7)
     - 147.5 to 170.7 ps
   * - TT
     - 101.5 ps (99.1 to 111.5)
     - 114.3 to 130.4 ps
   * - FF
     - 85.6 ps (82.9 to 96.9)
     - 99.7 to 111.9 ps

If you time the block flat, or rebuild the top, keep the delay buffers at
the cluster pins (``u_clusterN_clock_delay*``, dont_touch), as in the
800 MHz steppings.

Port timing
~~~~~~~~~~~

The constraints and budgets at the ports are those of the 800 MHz steppings
with the shorter period. The views' arcs differ, since the top's tree
reaches its registers about 24 ps later at FF (mean 262.8 ps against
239.0 ps) and the grade's repair ends on other paths. The largest figures of
the slow view, over its input slews and loads:

.. list-table::
   :header-rows: 1

   * - arc at SS
     - 800 MHz
     - 1 GHz grade
   * - hold of the stream inputs (``s_axis_*``)
     - 309.7 ps
     - 316.7 ps
   * - hold of the register-port inputs (``reg_*``)
     - 70.4 ps
     - 52.5 ps
   * - clock to ``m_axis_tdata``
     - 623.4 ps
     - 777.2 ps
   * - clock to ``reg_rdata``
     - 451.1 ps
     - 564.8 ps
   * - setup of ``scan_en`` on ``ck_core``
     - 1,476.5 ps
     - 928.0 ps

The port budgets count from the registers' mean clock arrival, as before, so
a source that meets 500 ps of input delay and a sink that takes 550 ps of
output delay at 1.0 ns meet the grade. ``scan_en`` is held constant in both
modes, as for the 800 MHz steppings.

Power and grid
~~~~~~~~~~~~~~

Power on the testbench's workload is 205.1 mW at TT (165.3 mW at
800 MHz), 43.9 mW of it in each cluster. The grid analysis takes
1.875 mW for each 128x64 macro and 3.75 mW for each 64x256 macro, the 800 MHz
figures scaled with the access rate. These are estimates.

The grade's top has twice the M9 straps of the 800 MHz steppings: 47 of each
net, 1.6 um wide at 10.8 um pitch, from x = 8.96 um (``VDD``) and
x = 6.16 um (``VSS``), from y = 2.151 to 123.129 um. Every other strap lies
where an 800 MHz strap lies, so a grid that reaches the 800 MHz straps
reaches a subset of the grade's. The static IR drop, with every M9 strap as
a source, is 1.04% (VDD) and 1.21% (VSS) in the top's grid and 0.56% in each cluster. Connect your
bumps or grid to every strap. With only the 800 MHz positions connected, the
top's drop was not measured.

Spare cells
-----------

Each level holds groups of spare gates for later fixes in metal only (see
Lazulite-TTE specification, Spare cells): 40 groups in each cluster and 44 in
the top. ``LEVEL.spares`` in each hand-off folder lists every spare cell with
its cell type, place, group and whether it is free or used. Each group has
its own tie cells, which hold the free gates' inputs. The list has no flip-
flop, so a fix that needs state still needs new base layers.

A metal-only fix takes free spares near the logic that it changes, then:

1. Lift dont_touch on those spares and on the tie nets that they leave, move
   their inputs from the ties onto the fix's nets, connect their outputs, and
   set dont_touch back. Leave every cell, the fill and a drained group's tie
   cells in place.
2. Take out the wiring of every net whose pins changed, and route those nets
   again with every other wire held, so that no clock or neighbour wire
   moves. The B stepping does this in a session from the DEF where the held
   nets are special wiring. Keep each new via onto a cell's M1 pin inside
   the pin, or the M1 mask changes. Where no access point allows that, the
   B stepping releases the signal nets beside the pin and routes them again
   with its own, and it never releases a clock net.
3. Compare the GDS layer by layer with the base, as the B stepping's mask
   list does: only metal and via layers may differ.
4. Compare each clock sink's arrival with the base, and sign the level off
   again, since the timing of the changed nets and their neighbours moves.

Hand-off views
--------------

``make views`` writes the base's views into ``build/handoff/``, ``make
b-stepping`` writes the B stepping's into ``build/b_stepping/handoff/``, and
``make grade-1g-views`` writes the 1 GHz grade's into
``build/grade_1g/handoff/``. Each
level's folder (``lazulite_tte`` and ``tte_cluster``) holds the same files,
with their checksums in ``SHA256SUMS``. You integrate the top, and the
cluster's folder is there for flat timing and debug.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the merged layout. The SRAM macros are abstracts with no layout inside
       (see Estimates).
   * - ``LEVEL.def``
     - the routed layout in DEF
   * - ``LEVEL.odb``
     - the routed database, in the layout tool's own format, which only the
       same tool reads (see the tools' README). The DEF is its portable copy.
   * - ``LEVEL.lef``
     - abstract with outline, pins, obstructions and power straps
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C), each written in a session with its corner alone
   * - ``LEVEL.v``
     - routed gate-level Verilog, with fill and tap cells
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics of the routed layout. ASAP7 has one set of RC rules, so the
       three are the same.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the resolved constraints of each mode
   * - ``LEVEL.scan``
     - the scan chains in shift order, cell by cell, generated from
       ``LEVEL.v`` (see Scan)
   * - ``LEVEL.spares``
     - the spare cells, free and used, generated from ``LEVEL.def`` (see
       Spare cells)
   * - ``LEVEL.masks``
     - B stepping only: the layers whose masks differ from the base, with
       their shape counts, generated from both GDS files

Estimates
---------

The following figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - why it is an estimate
   * - SRAM timing in every Liberty corner
     - the SRAM models are typical only (0.7 V, 25 C), and the block's
       constraints derate them by 10% instead of 5%
   * - SRAM power and the IR drop that rests on it
     - fixed figures for each macro, not characterized
   * - SRAM layout
     - the kit's SRAM macros are abstracts, so the GDS has no layout inside
       them
