Lazulite-TTE integration notes
==============================

Lazulite-TTE is a hard block of about 515 x 124 um in ASAP7. It is placed as a
strip between the audio DSP to the north and the application cores to the
south, with its long edges facing them. Every signal pin, clock and scan port
is on the west edge, and the north, south and east edges carry no signal pins.
The block uses every metal layer up to M9, so you cannot route over it.

The ports, packets, registers and reset behaviour are given in Lazulite-TTE
interface. The design, its targets and the derivation of its sizes are in
Lazulite-TTE specification.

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

The two resets are independent, and you can assert and release them in any
order. Keep ``ck_core`` running through a ``ck_core`` reset and after it,
until ``s_axis_tready`` rises. Only the reset synchronizers reset without a
clock, and every other flop, the clusters included, resets on ``ck_core``
edges. In the same way ``ck_reg`` must run for the register port to leave its
reset.

The block's constraints assume the port delays listed in Lazulite-TTE
specification, Targets. Your timing to and from the west-edge pins must meet
them.

Streams and register port
-------------------------

Samples and node images arrive on ``s_axis`` and results leave on
``m_axis``. Both are 64-bit AXI4-Stream on ``ck_core``, without ``tkeep`` or
``tuser``. You must load every cluster with a whole node image before the
first sample, because node memory is not cleared by a reset and its contents
after power-up are unknown. Until each cluster has taken one, samples are
dropped with ``ERRORS.IMAGE``, and ``STATUS`` shows which clusters still wait
for an image. A node image that is cut off or has the wrong length leaves the
same state, and you must send it again.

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
are 1 and both clocks run at 100 MHz. ``scan_in[0]`` and ``scan_in[1]`` feed
chains on ``ck_core`` that run through all four clusters, and ``scan_in[2]``
feeds the ``ck_reg`` chain. Every stage of a chain inverts the data that it
shifts (see Lazulite-TTE specification, Scan). The chain lengths are set when
the chains are stitched after the first placement.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. Its grid runs from M1
and M2 rails up through straps on M5 to M9, and M8 and M9 carry power only.
You connect the SoC grid to the block's M9 straps.

The block holds its own static IR drop within 3% per rail, measured from its
M9 straps (1% inside each cluster and 2% in the top's grid). The drop in the
SoC grid up to those straps is outside that figure and must be budgeted by
the SoC.

.. list-table::
   :header-rows: 1

   * - load
     - figure
     - basis
   * - 35 SRAM macros
     - 55.5 mW
     - 1.5 mW for each 128x64 and 3 mW for each 64x256 macro
   * - standard cells
     - not estimated yet
     - activity of the testbench workload run on the routed netlist

Hand-off views
--------------

The project's Makefile builds the following views for the base design
(``make views``, into ``build/handoff``) and for the B stepping (``make
b-stepping``, into ``build/b_stepping/handoff``). Both steppings have the same
outline, pins and power grid, so the SoC floorplan does not change between
them.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of the block
   * - LEF
     - abstract with outline, pins, blockages and supply straps
   * - Liberty
     - timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
       0 C)
   * - netlist
     - routed gate-level Verilog
   * - SPEF
     - parasitics of the routed top and clusters
   * - SDC
     - the block's constraints for ``func`` and ``shift``

Estimates
---------

The following figures are estimates, and each is replaced by a measured one
when the step that measures it has run.

.. list-table::
   :header-rows: 1

   * - figure
     - why it is an estimate
   * - outline, about 515 x 124 um
     - sized from estimated cell counts, fixed at RTL freeze from the
       synthesized areas
   * - SRAM timing in every Liberty corner
     - the SRAM models are typical-only (0.7 V, 25 C)
   * - macro power and the IR drop that rests on it
     - fixed figures for each macro, not characterized
   * - standard-cell power
     - not yet measured
   * - latency (see Lazulite-TTE interface, Throughput)
     - from the cycle-level model, because the testbench workload run
       measures only the rate (see Lazulite-TTE specification, Measured
       throughput)
